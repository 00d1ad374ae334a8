// Read request sequencer

module rd_seq (
    input  logic             clk,
    input  logic             rst,
    input  logic             load,
    input  logic             load_copy,
    input  logic [1:0]       cfg_empty,
    input  logic [1:0][7:0]  cfg_tiles_m1,
    input  logic [1:0][7:0]  cfg_last_m1,
    input  logic [1:0][22:0] cfg_kbase,
    input  logic [1:0][22:0] cfg_vbase,
    input  logic             conv_done,
    input  logic             half_free,
    input  logic             half_free_parity,
    output logic [27:0]      req_data,
    output logic             req_valid,
    input  logic             req_ready
);

    // Ready from the port register
    logic ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= req_ready;
        end
    end

    // Steps in load order
    logic       copy;
    logic [1:0] pending;
    logic       start;
    logic       active;
    logic       key;
    logic       first_pass;
    logic [3:0] key_head;
    logic       key_parity;
    logic       key_first_tile;
    logic       key_last_tile;
    logic [7:0] key_size_m1;
    logic [7:0] token;
    logic [1:0] beat;
    logic [3:0] value_head;
    logic       value_parity;
    logic       value_first_tile;
    logic       value_last_tile;
    logic [7:0] value_size_m1;
    logic [2:0] groups_m1;
    logic [6:0] element;
    logic [2:0] group;
    logic       unit_last;
    logic       pass_last;
    logic       key_final;
    logic       value_final;
    logic       key_step;
    logic       value_step;
    logic       step_end;
    logic       issue;

    assign start = ~active & pending[copy] & ~cfg_empty[copy];

    pass_walker u_walker (
        .clk              (clk),
        .rst              (rst),
        .start            (start),
        .tiles_m1         (cfg_tiles_m1[copy]),
        .last_m1          (cfg_last_m1[copy]),
        .advance          (issue),
        .active           (active),
        .key              (key),
        .first_pass       (first_pass),
        .key_head         (key_head),
        .key_parity       (key_parity),
        .key_first_tile   (key_first_tile),
        .key_last_tile    (key_last_tile),
        .key_size_m1      (key_size_m1),
        .token            (token),
        .beat             (beat),
        .value_head       (value_head),
        .value_parity     (value_parity),
        .value_first_tile (value_first_tile),
        .value_last_tile  (value_last_tile),
        .value_size_m1    (value_size_m1),
        .groups_m1        (groups_m1),
        .element          (element),
        .group            (group),
        .unit_last        (unit_last),
        .pass_last        (pass_last),
        .key_final        (key_final),
        .value_final      (value_final),
        .key_step         (key_step),
        .value_step       (value_step),
        .step_end         (step_end)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            copy    <= 1'b0;
            pending <= 2'b00;
        end else begin
            if (load) begin
                pending[load_copy] <= 1'b1;
            end
            if ((~active & pending[copy] & cfg_empty[copy]) | step_end) begin
                pending[copy] <= 1'b0;
                copy          <= ~copy;
            end
        end
    end

    // Holds of the first value request of a pass
    logic       pass_start;
    logic [1:0] half_busy;
    logic [1:0] conv_credit;
    logic       no_hold;
    logic       hold_half;
    logic       hold_conv;

    assign pass_start = ~key & (element == 7'd0) & (group == 3'd0);
    assign hold_half  = pass_start & value_first_tile & half_busy[value_head[0]];
    assign hold_conv  = pass_start & ~no_hold & (conv_credit != 2'd1);
    assign issue      = active & ~hold_half & ~hold_conv & (~req_valid | ready);

    // Count conversions finished ahead of value passes begun. Requests can
    // lead the beats by up to 256, which spans at most two value passes, so
    // the count runs from -2 to 1 and two bits hold it with every code legal.
    always_ff @(posedge clk) begin
        if (rst) begin
            conv_credit <= 2'd0;
        end else begin
            conv_credit <= conv_credit + {1'b0, conv_done} - {1'b0, issue & pass_start};
        end
    end

    // Partial-output halves in use until read out
    always_ff @(posedge clk) begin
        if (rst) begin
            half_busy <= 2'b00;
        end else begin
            if (half_free) begin
                half_busy[half_free_parity] <= 1'b0;
            end
            if (issue & pass_start & value_first_tile) begin
                half_busy[value_head[0]] <= 1'b1;
            end
        end
    end

    // A long enough key pass covers the conversion of the tile before it
    always_ff @(posedge clk) begin
        if (rst) begin
            no_hold <= 1'b0;
        end else if (issue & pass_last) begin
            no_hold <= key & ~first_pass & (key_size_m1 >= 8'd13);
        end
    end

    // Tile base addresses
    logic [22:0] key_base;
    logic [22:0] value_base;

    always_ff @(posedge clk) begin
        if (start) begin
            key_base   <= cfg_kbase[copy];
            value_base <= cfg_vbase[copy];
        end else begin
            if (key_step) begin
                key_base <= key_base + 23'd1024;
            end
            if (value_step) begin
                value_base <= value_base + 23'd1024;
            end
        end
    end

    // Request register
    logic [4:0]  tag;
    logic [22:0] address;

    assign address = key ? key_base + {13'd0, token, beat} : value_base + {13'd0, element, group};

    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
            tag       <= 5'd0;
        end else if (issue) begin
            req_valid <= 1'b1;
            tag       <= tag + 5'd1;
        end else if (ready) begin
            req_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            req_data <= {tag, address};
        end
    end

endmodule
