// Pass and beat walker

module pass_walker (
    input  logic       clk,
    input  logic       rst,
    input  logic       start,
    input  logic [7:0] tiles_m1,
    input  logic [7:0] last_m1,
    input  logic       advance,
    output logic       active,
    output logic       key,
    output logic       first_pass,
    output logic [3:0] key_head,
    output logic       key_parity,
    output logic       key_first_tile,
    output logic       key_last_tile,
    output logic [7:0] key_size_m1,
    output logic [7:0] token,
    output logic [1:0] beat,
    output logic [3:0] value_head,
    output logic       value_parity,
    output logic       value_first_tile,
    output logic       value_last_tile,
    output logic [7:0] value_size_m1,
    output logic [2:0] groups_m1,
    output logic [6:0] element,
    output logic [2:0] group,
    output logic       unit_last,
    output logic       pass_last,
    output logic       key_final,
    output logic       value_final,
    output logic       key_step,
    output logic       value_step,
    output logic       step_end
);

    logic [7:0] key_tile;
    logic [7:0] value_tile;

    // Decode the current beat
    assign unit_last   = key ? (beat == 2'd3) : (group == groups_m1);
    assign pass_last   = unit_last & (key ? (token == key_size_m1) : (element == 7'd127));
    assign key_final   = (key_head == 4'd15) & key_last_tile;
    assign value_final = (value_head == 4'd15) & value_last_tile;
    assign key_first_tile   = key_tile == 8'd0;
    assign value_first_tile = value_tile == 8'd0;

    // Choose the next pass in the order K(0) K(1) V(0) K(2) ... V(T-2) V(T-1)
    logic end_pass;

    assign end_pass   = active & advance & pass_last;
    assign key_step   = end_pass & (key ? first_pass : ~key_final);
    assign value_step = end_pass & ~key;
    assign step_end   = end_pass & ~key & key_final & value_final;

    // Size the next tiles
    logic       key_wrap;
    logic       value_wrap;
    logic       key_next_last;
    logic       value_next_last;
    logic [7:0] value_next_size_m1;

    assign key_wrap           = key_last_tile;
    assign value_wrap         = value_last_tile;
    assign key_next_last      = key_wrap ? (tiles_m1 == 8'd0) : (key_tile + 8'd1 == tiles_m1);
    assign value_next_last    = value_wrap ? (tiles_m1 == 8'd0) : (value_tile + 8'd1 == tiles_m1);
    assign value_next_size_m1 = value_next_last ? last_m1 : 8'd255;

    function automatic logic [2:0] group_limit(input logic [7:0] size_m1);
        return (size_m1[7:5] == 3'd0) ? 3'd1 : size_m1[7:5];
    endfunction

    // Step state, where a start also takes effect with the last beat of a step
    always_ff @(posedge clk) begin
        if (rst) begin
            active     <= 1'b0;
            key        <= 1'b1;
            first_pass <= 1'b1;
        end else if (start) begin
            active     <= 1'b1;
            key        <= 1'b1;
            first_pass <= 1'b1;
        end else if (end_pass) begin
            first_pass <= 1'b0;
            if (key) begin
                key <= first_pass;
            end else if (~key_final) begin
                key <= 1'b1;
            end else if (value_final) begin
                active <= 1'b0;
            end
        end
    end

    // Beat counters
    always_ff @(posedge clk) begin
        if (rst | start | end_pass) begin
            token   <= 8'd0;
            beat    <= 2'd0;
            element <= 7'd0;
            group   <= 3'd0;
        end else if (active & advance) begin
            if (key) begin
                beat <= beat + 2'd1;
                if (unit_last) begin
                    token <= token + 8'd1;
                end
            end else begin
                group <= unit_last ? 3'd0 : group + 3'd1;
                if (unit_last) begin
                    element <= element + 7'd1;
                end
            end
        end
    end

    // Key tile
    always_ff @(posedge clk) begin
        if (rst | start) begin
            key_tile      <= 8'd0;
            key_head      <= 4'd0;
            key_parity    <= 1'b0;
            key_last_tile <= tiles_m1 == 8'd0;
            key_size_m1   <= (tiles_m1 == 8'd0) ? last_m1 : 8'd255;
        end else if (key_step) begin
            key_tile      <= key_wrap ? 8'd0 : key_tile + 8'd1;
            key_head      <= key_wrap ? key_head + 4'd1 : key_head;
            key_parity    <= ~key_parity;
            key_last_tile <= key_next_last;
            key_size_m1   <= key_next_last ? last_m1 : 8'd255;
        end
    end

    // Value tile
    always_ff @(posedge clk) begin
        if (rst | start) begin
            value_tile      <= 8'd0;
            value_head      <= 4'd0;
            value_parity    <= 1'b0;
            value_last_tile <= tiles_m1 == 8'd0;
            value_size_m1   <= (tiles_m1 == 8'd0) ? last_m1 : 8'd255;
            groups_m1       <= group_limit((tiles_m1 == 8'd0) ? last_m1 : 8'd255);
        end else if (value_step) begin
            value_tile      <= value_wrap ? 8'd0 : value_tile + 8'd1;
            value_head      <= value_wrap ? value_head + 4'd1 : value_head;
            value_parity    <= ~value_parity;
            value_last_tile <= value_next_last;
            value_size_m1   <= value_next_size_m1;
            groups_m1       <= group_limit(value_next_size_m1);
        end
    end

endmodule
