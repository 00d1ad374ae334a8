// Scores, running maximum and conversion to weights

module softmax (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,
    input  logic                    tree_valid,
    input  logic signed [35:0]      tree_sum,
    input  logic [13:0]             tree_info,
    input  logic [1:0][15:0]        cfg_scale,
    input  logic                    weight_read,
    input  logic                    weight_parity,
    input  logic                    conv_go,
    input  logic                    value_end,
    input  logic                    value_end_parity,
    input  logic [255:0]            tile_data,
    output logic                    score_write,
    output logic [5:0]              score_addr,
    output logic                    convert_read,
    output logic                    convert_write,
    output logic [5:0]              convert_addr,
    output logic [255:0]            write_data,
    output logic [1:0][5:0]         param_shift,
    output logic [1:0][23:0]        param_max,
    output logic [1:0][20:0]        param_wsum,
    output logic                    conv_done
);

    // Scale the dot product: partial products reduced to two rows in the
    // first cycle, added in the second. With every element at most 448 in
    // magnitude, |D| < 2^33, so 34 bits carry it and the product fits 50.
    localparam int PRODUCT_BITS = 50;
    localparam int ROWS         = 17;

    logic                          key_out;
    logic                          second;
    logic [13:0]                   held_info;
    logic [15:0]                   scale;
    logic [16:0]                   scale_negated;
    logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
    logic [PRODUCT_BITS-1:0]       sum_row;
    logic [PRODUCT_BITS-1:0]       carry_row;
    logic [PRODUCT_BITS-1:0]       sum_row_q;
    logic [PRODUCT_BITS-1:0]       carry_row_q;
    logic [PRODUCT_BITS-1:0]       product;

    assign key_out       = tree_valid & ~tree_info[13];
    assign scale         = cfg_scale[tree_info[12]];
    assign scale_negated = 17'd0 - {1'b0, scale};

    // One row for each scale bit times the low 33 bits of D, and one for
    // the sign bit of D, worth -2^33 * SCALE
    always_comb begin
        for (int k = 0; k < 16; k++) begin
            rows[k] = scale[k] ? (PRODUCT_BITS'(tree_sum[32:0]) << k) : '0;
        end
        rows[16] = tree_sum[33] ? (PRODUCT_BITS'(scale_negated) << 33) : '0;
    end

    // Reduce with carry-save adders
    always_comb begin
        logic [PRODUCT_BITS-1:0] level [ROWS];
        logic [PRODUCT_BITS-1:0] next [ROWS];
        int                      count;
        int                      groups;
        int                      out;

        for (int k = 0; k < ROWS; k++) begin
            level[k] = rows[k];
            next[k]  = '0;
        end
        count = ROWS;
        for (int step = 0; step < 6; step++) begin
            groups = count / 3;
            out    = 0;
            for (int g = 0; g < ROWS / 3; g++) begin
                if (g < groups) begin
                    next[out]     = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
                    next[out + 1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2])
                                  | (level[3*g+1] & level[3*g+2])) << 1;
                    out = out + 2;
                end
            end
            for (int k = 0; k < ROWS; k++) begin
                if ((k >= 3 * groups) && (k < count)) begin
                    next[out] = level[k];
                    out = out + 1;
                end
            end
            for (int k = 0; k < ROWS; k++) begin
                level[k] = next[k];
            end
            count = out;
        end
        sum_row   = level[0];
        carry_row = level[1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            second <= 1'b0;
        end else begin
            second <= key_out;
        end
    end

    always_ff @(posedge clk) begin
        if (key_out) begin
            held_info   <= tree_info;
            sum_row_q   <= sum_row;
            carry_row_q <= carry_row;
        end
    end

    assign product = sum_row_q + carry_row_q;

    // Score of the token in the second step
    logic signed [31:0] score;
    logic [2:0]         slot;
    logic [4:0]         word;
    logic               parity;
    logic               pass_end;
    logic               complete;

    assign score    = product[49:18];
    assign slot     = held_info[2:0];
    assign word     = held_info[7:3];
    assign parity   = held_info[8];
    assign pass_end = held_info[11];
    assign complete = second & ((slot == 3'd7) | pass_end);

    // Staging words: A is the score staging register, B the weight word
    // register, which is free whenever weight reads hold A back
    logic [7:0][31:0] stage_a;
    logic [7:0][31:0] stage_b;
    logic             a_pending;
    logic             b_pending;
    logic [5:0]       a_addr;
    logic [5:0]       b_addr;
    logic             write_a;
    logic             write_b;
    logic             use_b;
    logic             current_b;

    assign write_a     = ~weight_read & a_pending;
    assign write_b     = ~weight_read & ~a_pending & b_pending;
    assign use_b       = (slot == 3'd0) ? (a_pending & ~write_a) : current_b;
    assign score_write = write_a | write_b;
    assign score_addr  = write_a ? a_addr : b_addr;
    assign write_data  = write_a ? stage_a : stage_b;

    always_ff @(posedge clk) begin
        if (rst) begin
            a_pending <= 1'b0;
            b_pending <= 1'b0;
            current_b <= 1'b0;
        end else begin
            if (write_a) begin
                a_pending <= 1'b0;
            end
            if (write_b) begin
                b_pending <= 1'b0;
            end
            if (second) begin
                current_b <= use_b;
            end
            if (complete & ~use_b) begin
                a_pending <= 1'b1;
            end
            if (complete & use_b) begin
                b_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (complete & ~use_b) begin
            a_addr <= {parity, word};
        end
        if (complete & use_b) begin
            b_addr <= {parity, word};
        end
    end

    for (genvar k = 0; k < 8; k++) begin : stage_a_slot
        logic        slot_clk;
        logic [31:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (second & ~use_b & (slot == 3'(k))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry <= score;
        end

        assign stage_a[k] = entry;
    end

    // Tile maximum over the tokens of the pass
    logic               score_valid;
    logic [13:0]        score_info;
    logic signed [31:0] score_q;
    logic signed [31:0] tile_max;

    always_ff @(posedge clk) begin
        if (rst) begin
            score_valid <= 1'b0;
        end else begin
            score_valid <= second;
        end
    end

    always_ff @(posedge clk) begin
        if (second) begin
            score_info <= held_info;
            score_q    <= score;
        end
        if (score_valid) begin
            if ((score_info[7:0] == 8'd0) | (score_q > tile_max)) begin
                tile_max <= score_q;
            end
        end
    end

    logic [1:0][24:0] param_bound;

    // Ceiling of the tile maximum, and the lowest integer score part that
    // still gives a weight, 16 below it
    logic               peak_valid;
    logic               peak_parity;
    logic               peak_first;
    logic signed [23:0] peak;
    logic signed [24:0] peak_bound;
    logic signed [32:0] rounded;
    logic signed [32:0] rounded_bound;
    logic signed [23:0] running;
    logic signed [24:0] running_bound;

    assign rounded       = 33'(tile_max) + 33'sd255;
    assign rounded_bound = 33'(tile_max) - 33'sd3841;

    always_ff @(posedge clk) begin
        if (rst) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= score_valid & score_info[11];
        end
    end

    always_ff @(posedge clk) begin
        if (score_valid & score_info[11]) begin
            peak_parity <= score_info[8];
            peak_first  <= score_info[10];
        end
    end

    // The ceiling exceeds the running maximum exactly when the tile maximum
    // exceeds it times 256, so the choice needs no ceiling
    logic peak_above;

    always_ff @(posedge clk) begin
        if (peak_valid) begin
            peak       <= 24'(rounded >>> 8);
            peak_bound <= 25'(rounded_bound >>> 8);
            peak_above <= peak_first | (tile_max > signed'({running, 8'd0}));
        end
    end

    // Running maximum of the head and the value-pass shift
    logic               running_valid;
    logic               running_parity;
    logic               running_first;
    logic signed [24:0] rise;
    logic               take_peak;

    assign rise      = 25'(peak) - 25'(running);
    assign take_peak = peak_above;

    always_ff @(posedge clk) begin
        if (rst) begin
            running_valid <= 1'b0;
        end else begin
            running_valid <= peak_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (peak_valid) begin
            running_parity <= peak_parity;
            running_first  <= peak_first;
        end
    end

    always_ff @(posedge clk) begin
        if (running_valid) begin
            running                     <= take_peak ? peak : running;
            running_bound               <= take_peak ? peak_bound : running_bound;
            param_max[running_parity]   <= take_peak ? peak : running;
            param_bound[running_parity] <= take_peak ? peak_bound : running_bound;
            if (running_first | ~peak_above) begin
                param_shift[running_parity] <= 6'd0;
            end else begin
                param_shift[running_parity] <= (rise > 25'sd32) ? 6'd32 : rise[5:0];
            end
        end
    end

    // Conversion requests: scored tile and released tile buffer
    logic       go_flag;
    logic       scored;
    logic       next_parity;
    logic [7:0] next_size_m1;
    logic       conv_active;
    logic       conv_start;
    logic       conv_parity;
    logic [7:0] conv_size_m1;

    assign conv_start = ~conv_active & go_flag & scored & ~a_pending & ~b_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            go_flag <= 1'b0;
            scored  <= 1'b0;
        end else begin
            if (conv_start) begin
                go_flag <= 1'b0;
                scored  <= 1'b0;
            end
            if (conv_go) begin
                go_flag <= 1'b1;
            end
            if (second & pass_end) begin
                scored <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (second & pass_end) begin
            next_parity  <= parity;
            next_size_m1 <= held_info[7:0];
        end
        if (conv_start) begin
            conv_parity  <= next_parity;
            conv_size_m1 <= next_size_m1;
        end
    end

    // Conversion port use: a write as soon as its word is full, reads
    // in the other free cycles
    logic       port_free;
    logic [4:0] read_word;
    logic       reads_done;
    logic [2:0] written;
    logic       write_pending;
    logic [2:0] write_group;
    logic [1:0] age;
    logic       group_ok;
    logic       write_soon1;
    logic       write_soon2;
    logic       do_read;
    logic       do_write;
    logic       last_write;
    logic       group_end;

    assign port_free   = ~weight_read & ~a_pending & ~b_pending;
    assign write_soon1 = complete | (a_pending & b_pending);
    assign write_soon2 = (key_out & ((tree_info[2:0] == 3'd7) | tree_info[11])) | (complete & (a_pending | b_pending));

    // The first read of a group lands in slot 0 two cycles later, so the
    // previous group must be written by then. A score write can take the
    // port in between, and those writes are known two cycles ahead.
    always_comb begin
        if ((read_word[1:0] != 2'd0) | (read_word[4:2] == 3'd0) | (written >= read_word[4:2])) begin
            group_ok = 1'b1;
        end else if (age == 2'd1) begin
            group_ok = ~write_soon2;
        end else if (age == 2'd2) begin
            group_ok = ~(write_soon1 & write_soon2);
        end else begin
            group_ok = 1'b0;
        end
    end

    assign do_write      = conv_active & write_pending & port_free;
    assign do_read       = conv_active & ~reads_done & ~write_pending & port_free & group_ok;
    assign last_write    = do_write & (write_group == conv_size_m1[7:5]);
    assign group_end     = (read_word[1:0] == 2'd3) | (read_word == conv_size_m1[7:3]);
    assign convert_read  = do_read;
    assign convert_write = do_write;
    assign convert_addr  = do_write ? {conv_parity, 2'b00, write_group} : {conv_parity, read_word};
    assign conv_done     = last_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            conv_active <= 1'b0;
        end else if (conv_start) begin
            conv_active <= 1'b1;
        end else if (last_write) begin
            conv_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (conv_start) begin
            read_word  <= 5'd0;
            reads_done <= 1'b0;
            written    <= 3'd0;
            age        <= 2'd3;
        end else begin
            if (do_read) begin
                read_word <= read_word + 5'd1;
                if (read_word == conv_size_m1[7:3]) begin
                    reads_done <= 1'b1;
                end
            end
            if (do_write) begin
                written <= written + 3'd1;
            end
            if (do_read & group_end) begin
                age <= 2'd1;
            end else if (age != 2'd3) begin
                age <= age + 2'd1;
            end
        end
    end

    // Score words land two cycles after their read
    logic       land1_valid;
    logic [4:0] land1_word;
    logic       land2_valid;
    logic [4:0] land2_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            land1_valid <= 1'b0;
            land2_valid <= 1'b0;
        end else begin
            land1_valid <= do_read;
            land2_valid <= land1_valid;
        end
    end

    always_ff @(posedge clk) begin
        land1_word <= read_word;
        land2_word <= land1_word;
    end

    // Weights of the landed word
    localparam logic [7:0][7:0] THRESHOLD = {8'd245, 8'd220, 8'd194, 8'd165,
                                             8'd135, 8'd101, 8'd64, 8'd23};

    function automatic logic [7:0] weight_code(
        input logic signed [31:0] score_in,
        input logic signed [23:0] peak_in,
        input logic signed [24:0] bound
    );
        logic signed [23:0] whole;
        logic [7:0]         fraction;
        logic [3:0]         rank;
        logic signed [5:0]  exponent;
        logic [3:0]         mantissa;
        logic [3:0]         subnormal;

        whole    = score_in[31:8];
        fraction = score_in[7:0];
        rank     = 4'd0;
        for (int k = 0; k < 8; k++) begin
            rank = rank + 4'(fraction >= THRESHOLD[k]);
        end

        // Exponent q = whole - peak, known to lie in [-16, 0] when in range
        exponent = 6'(signed'(5'(whole[4:0] - peak_in[4:0])));
        mantissa = rank;
        if (rank == 4'd8) begin
            exponent = exponent + 6'sd1;
            mantissa = 4'd0;
        end

        subnormal = 4'(({1'b1, mantissa[2:0]}) >> (-6'sd6 - exponent));
        if (25'(whole) < bound) begin
            return 8'd0;
        end else if (exponent >= -6'sd6) begin
            return {1'b0, 4'(exponent + 6'sd7), mantissa[2:0]};
        end else if (exponent >= -6'sd9) begin
            return {5'd0, subnormal[2:0]};
        end else begin
            return 8'd0;
        end
    endfunction

    logic signed [23:0] conv_peak;
    logic signed [24:0] conv_bound;
    logic [7:0][7:0]    codes;
    logic [7:0]         above_peak;

    assign conv_peak  = param_max[conv_parity];
    assign conv_bound = param_bound[conv_parity];

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            above_peak[k] = 1'b0;
            if ({land2_word, 3'(k)} > conv_size_m1) begin
                codes[k] = 8'd0;
            end else begin
                codes[k]      = weight_code(tile_data[32*k +: 32], conv_peak, conv_bound);
                above_peak[k] = signed'(tile_data[32*k+8 +: 24]) > conv_peak;
            end
        end
    end

    // Slots of B take scores while staging, weight codes while converting
    for (genvar k = 0; k < 8; k++) begin : stage_b_slot
        logic        slot_clk;
        logic        take_score;
        logic [31:0] entry;

        assign take_score = second & use_b & (slot == 3'(k));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (take_score | (land2_valid & (land2_word[1:0] == 2'(k / 2)))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry <= take_score ? score : codes[(k % 2) * 4 +: 4];
        end

        assign stage_b[k] = entry;
    end

    always_ff @(posedge clk) begin
        if (land2_valid & ((land2_word[1:0] == 2'd3) | (land2_word == conv_size_m1[7:3]))) begin
            write_group <= land2_word[4:2];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else if (land2_valid & ((land2_word[1:0] == 2'd3) | (land2_word == conv_size_m1[7:3]))) begin
            write_pending <= 1'b1;
        end else if (do_write) begin
            write_pending <= 1'b0;
        end
    end

    // Tile weight sum, 12 fraction bits
    function automatic logic [12:0] weight_units(input logic [7:0] code);
        logic [3:0] significand;
        logic [3:0] exponent;

        significand = (code[6:3] != 4'd0) ? {1'b1, code[2:0]} : {1'b0, code[2:0]};
        exponent    = (code[6:3] == 4'd0) ? 4'd1 : code[6:3];
        return 13'(significand) << (exponent + 4'd2);
    endfunction

    // Sum the codes of each word in two halves, then the halves, then add
    // to the tile total
    logic        sum_valid;
    logic [63:0] sum_codes;
    logic [1:0][14:0] half_sum;
    logic [1:0][14:0] half_q;
    logic        add_valid;
    logic        total_valid;
    logic [15:0] part_q;
    logic [20:0] weight_total;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            half_sum[h] = 15'd0;
            for (int k = 0; k < 4; k++) begin
                half_sum[h] = half_sum[h] + 15'(weight_units(sum_codes[32*h + 8*k +: 8]));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid   <= 1'b0;
            add_valid   <= 1'b0;
            total_valid <= 1'b0;
        end else begin
            sum_valid   <= land2_valid;
            add_valid   <= sum_valid;
            total_valid <= add_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_codes <= codes;
        half_q    <= half_sum;
        part_q    <= 16'(half_q[0]) + 16'(half_q[1]);
        if (conv_start) begin
            weight_total <= 21'd0;
        end else if (total_valid) begin
            weight_total            <= weight_total + 21'(part_q);
            param_wsum[conv_parity] <= weight_total + 21'(part_q);
        end
    end

    // Converted tiles, cleared when their value pass has passed the buffer
    logic [1:0] converted;

    always_ff @(posedge clk) begin
        if (rst) begin
            converted <= 2'b00;
        end else begin
            if (value_end) begin
                converted[value_end_parity] <= 1'b0;
            end
            if (last_write) begin
                converted[conv_parity] <= 1'b1;
            end
        end
    end

    // Check only after a reset of three cycles or more, since the state is
    // arbitrary before it. At the top, the reset reaches the partition
    // through two pipeline registers, which start from a random state too.
    logic [1:0] reset_history;
    logic       checking;

    initial begin
        reset_history = 2'b00;
        checking = 1'b0;
    end

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[0], rst};
        if (rst & (&reset_history)) begin
            checking <= 1'b1;
        end
    end

    // Check the schedule
    always_ff @(posedge clk) begin
        if (!rst & checking) begin
            weight_unconverted: assert (!weight_read | converted[weight_parity]);
            score_spacing: assert (!(key_out & second));
            staging_overrun: assert (!(complete & use_b & b_pending & !write_b));
            staging_in_use: assert (!(second & use_b & conv_active));
            slot_overwrite: assert (!(land2_valid & (land2_word[1:0] == 2'd0) & write_pending & !do_write));
            scored_overrun: assert (!(second & pass_end & scored & !conv_start));
            go_overrun: assert (!(conv_go & go_flag & !conv_start));
            score_above_max: assert (!(land2_valid & (|above_peak)));
        end
    end

endmodule
