// Record merge

module merge (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // records from the spine stations
    input  logic [7:0]       po_valid,
    input  logic [7:0][63:0] po_data,
    output logic [7:0]       po_ready,

    // results
    output logic [63:0]      res_data,
    output logic             res_valid,
    input  logic             res_ready,

    // events
    output logic [7:0]       nan_seen,
    output logic             step_done,
    output logic [15:0]      step_empty
);

    typedef enum logic [2:0] {
        WAIT,
        MAX,
        SUM,
        NORM,
        SCALE,
        DIV,
        DATA
    } state_t;

    state_t           state;
    logic [7:0]       rec_valid;
    logic [7:0][63:0] rec_data;
    logic [7:0]       rec_pop;

    logic [7:0][25:0] head_x;
    logic [7:0]       head_empty;
    logic [7:0]       head_nan;
    logic [7:0][31:0] head_w;

    logic [2:0]       sel;
    logic [7:0]       nonempty;
    logic             any_nonempty;
    logic             pick_max;
    logic             pick_sum;
    logic             pick_live;
    logic [2:0]       pick_sel;
    logic [25:0]      pick_x;
    logic [25:0]      x_max;
    logic [4:0]       x_diff;
    logic             x_far;
    logic [7:0][4:0]  a_shift;
    logic             sum_go;
    logic [2:0]       sum_sel;
    logic [5:0]       sum_shift;
    logic             shift_go;
    logic [31:0]      w_shifted;
    logic [34:0]      w_sum;
    logic [1:0]       w_carry;
    logic [1:0]       w_flush;
    logic             header_busy;
    logic [22:0]      w_coarse;
    logic [2:0]       w_coarse_zeros;
    logic [2:0]       w_fine_zeros;
    logic [15:0]      w_norm;
    logic [5:0]       w_msb;
    logic [16:0]      div_rem;
    logic [16:0]      div_diff;
    logic [4:0]       div_count;
    logic [17:0]      recip;
    logic [6:0]       element;

    logic             inputs_ready;
    logic             issue;
    logic             advance;
    logic             pipe_busy;
    logic             result_ready;
    logic             dp_enable;
    logic             dp_clk;

    logic [7:1]       s_valid;
    logic [7:1]       s_word_end;
    logic [7:1]       s_last;
    logic [7:1]       s_empty;
    logic             out_valid;
    logic             out_last;
    logic             out_empty;

    logic signed [31:0] aligned [8];
    logic signed [32:0] s1_pair [4];
    logic signed [34:0] s2_sum;
    logic [34:0]        s3_mag;
    logic               s3_neg;
    logic [40:0]        s4_part [3];
    logic               s4_neg;
    logic [51:0]        s5_prod;
    logic               s5_neg;
    logic [51:0]        s6_norm;
    logic [2:0]         s6_zeros;
    logic               s6_neg;
    logic [6:0]         s7_mant;
    logic               s7_guard;
    logic               s7_sticky;
    logic [5:0]         s7_msb;
    logic               s7_neg;
    logic               s7_zero;
    logic [50:0]        fine;
    logic [2:0]         fine_count;
    logic               round_up;
    logic [7:0]         rounded;
    logic [7:0]         exponent;
    logic [15:0]        result;
    logic [47:0]        gather;
    logic [63:0]        out_data;

    // Central stations
    for (genvar p = 0; p < 8; p++) begin : g_input
        req_station #(
            .WIDTH (64)
        ) u_station (
            .clk       (clk),
            .rst       (rst),
            .scan_en   (scan_en),
            .in_valid  (po_valid[p]),
            .in_data   (po_data[p]),
            .in_ready  (po_ready[p]),
            .out_valid (rec_valid[p]),
            .out_data  (rec_data[p]),
            .out_ready (rec_pop[p])
        );

        assign head_x[p] = rec_data[p][25:0];
        assign head_empty[p] = rec_data[p][26];
        assign head_nan[p] = rec_data[p][27];
        assign head_w[p] = rec_data[p][63:32];
    end

    // Header sequence
    assign header_busy = pick_sum || sum_go || shift_go || |w_flush;
    assign div_diff = div_rem - {1'b0, w_norm};
    assign w_fine_zeros = fine_zeros(w_coarse[22:16]);
    assign pipe_busy = |s_valid || out_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= WAIT;
        end else begin
            case (state)
                WAIT: begin
                    if (&rec_valid)
                        state <= MAX;
                end
                MAX: begin
                    if (sel == 3'd7)
                        state <= SUM;
                end
                SUM: begin
                    if (sel == 3'd7)
                        state <= NORM;
                end
                NORM: begin
                    if (!header_busy && !pipe_busy)
                        state <= SCALE;
                end
                SCALE: begin
                    state <= DIV;
                end
                DIV: begin
                    if (div_count == 5'd17)
                        state <= DATA;
                end
                default: begin
                    if (issue && element == 7'd127)
                        state <= WAIT;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            WAIT: begin
                sel <= 3'd0;
                nonempty <= ~head_empty;
            end

            MAX: begin
                sel <= sel + 3'd1;
            end

            SUM: begin
                sel <= sel + 3'd1;
            end

            // Normalize the weight sum in two steps
            NORM: begin
                w_coarse_zeros <= 3'd0;
                w_coarse <= w_sum[34:12];
                if (w_sum[34:27] == 8'd0) begin
                    w_coarse_zeros <= 3'd1;
                    w_coarse <= w_sum[26:4];
                    if (w_sum[26:19] == 8'd0) begin
                        w_coarse_zeros <= 3'd2;
                        w_coarse <= {w_sum[18:0], 4'd0};
                        if (w_sum[18:11] == 8'd0) begin
                            w_coarse_zeros <= 3'd3;
                            w_coarse <= {w_sum[10:0], 12'd0};
                            if (w_sum[10:3] == 8'd0) begin
                                w_coarse_zeros <= 3'd4;
                                w_coarse <= {w_sum[2:0], 20'd0};
                            end
                        end
                    end
                end
            end

            SCALE: begin
                w_norm <= 16'(w_coarse >> (3'd7 - w_fine_zeros));
                w_msb <= 6'd34 - {w_coarse_zeros, 3'd0} - {3'd0, w_fine_zeros};
                div_rem <= 17'h08000;
                div_count <= 5'd0;
            end

            // Restoring division of 2^32 by the normalized weight sum
            DIV: begin
                div_count <= div_count + 5'd1;
                recip <= {recip[16:0], !div_diff[16]};
                if (!div_diff[16])
                    div_rem <= {div_diff[15:0], 1'b0};
                else
                    div_rem <= {div_rem[15:0], 1'b0};
                element <= 7'd0;
            end

            default: begin
                if (issue)
                    element <= element + 7'd1;
            end
        endcase
    end

    // Pick one header a cycle, so that no arithmetic follows the select
    always_ff @(posedge clk) begin
        pick_max <= (state == MAX);
        pick_sum <= (state == SUM);
        pick_live <= nonempty[sel];
        pick_sel <= sel;
        pick_x <= head_x[sel];
    end

    // Largest exponent of the non-empty records
    always_ff @(posedge clk) begin
        if (state == WAIT) begin
            any_nonempty <= 1'b0;
        end else if (pick_max && pick_live) begin
            any_nonempty <= 1'b1;
            if (!any_nonempty || greater(pick_x, x_max))
                x_max <= pick_x;
        end
    end

    // Shift of each record, from the final maximum
    assign x_diff = x_max[4:0] - pick_x[4:0];
    assign x_far = at_least_32(x_max, pick_x);

    always_ff @(posedge clk) begin
        if (pick_sum)
            a_shift[pick_sel] <= x_far ? 5'd31 : x_diff;
        sum_go <= pick_sum && pick_live;
        sum_sel <= pick_sel;
        sum_shift <= x_far ? 6'd32 : {1'b0, x_diff};
    end

    // Weight sum, shifted in one cycle and added in the next
    always_ff @(posedge clk) begin
        shift_go <= sum_go;
        w_shifted <= sum_go ? (head_w[sum_sel] >> sum_shift) : 32'd0;
    end

    // Add in three slices with the carries a cycle late, then flush them
    always_ff @(posedge clk) begin
        w_flush <= {w_flush[0], shift_go};
        if (state == WAIT) begin
            w_sum <= 35'd0;
            w_carry <= 2'd0;
        end else begin
            {w_carry[0], w_sum[11:0]} <= {1'b0, w_sum[11:0]} + {1'b0, w_shifted[11:0]};
            {w_carry[1], w_sum[23:12]} <= {1'b0, w_sum[23:12]} + {1'b0, w_shifted[23:12]} + {12'd0, w_carry[0]};
            w_sum[34:24] <= w_sum[34:24] + {3'd0, w_shifted[31:24]} + {10'd0, w_carry[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            nan_seen <= 8'd0;
        else
            nan_seen <= (state == SCALE) ? head_nan : 8'd0;
    end

    // Data words in lockstep, the low element first, one element a cycle
    assign inputs_ready = &(rec_valid | ~nonempty);
    assign advance = !out_valid || result_ready;
    assign issue = (state == DATA) && advance && inputs_ready;
    assign rec_pop = (state == SCALE) ? 8'hFF : ((issue && element[0]) ? nonempty : 8'h00);

    // Datapath clock
    assign dp_enable = advance && (issue || pipe_busy);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (dp_enable),
        .test_enable (scan_en),
        .gated_clk   (dp_clk)
    );

    // Stage valids, on the free-running clock
    always_ff @(posedge clk) begin
        if (rst) begin
            s_valid <= 7'd0;
            out_valid <= 1'b0;
        end else if (advance) begin
            s_valid <= {s_valid[6:1], issue};
            out_valid <= s_valid[7] && s_word_end[7];
        end
    end

    // Element flags: last of a result word, last of the head, empty head
    always_ff @(posedge dp_clk) begin
        s_word_end <= {s_word_end[6:1], element[1:0] == 2'd3};
        s_last <= {s_last[6:1], element == 7'd127};
        s_empty <= {s_empty[6:1], !any_nonempty};
        out_last <= s_last[7];
        out_empty <= s_empty[7];
    end

    // Align to the largest exponent, empty records add nothing
    for (genvar p = 0; p < 8; p++) begin : g_align
        assign aligned[p] = nonempty[p] ?
                            ($signed(rec_data[p][32*element[0] +: 32]) >>> a_shift[p]) : 32'sd0;
    end

    assign fine_count = fine_zeros(s6_norm[51:45]);
    assign fine = 51'(s6_norm << fine_count);

    always_ff @(posedge dp_clk) begin
        for (int i = 0; i < 4; i++)
            s1_pair[i] <= 33'(aligned[2*i]) + 33'(aligned[2*i+1]);

        s2_sum <= 35'(s1_pair[0]) + 35'(s1_pair[1]) + 35'(s1_pair[2]) + 35'(s1_pair[3]);

        s3_neg <= s2_sum[34];
        s3_mag <= s2_sum[34] ? 35'(-s2_sum) : 35'(s2_sum);

        // Product with the reciprocal, in three partial products
        s4_neg <= s3_neg;
        for (int c = 0; c < 3; c++)
            s4_part[c] <= {6'd0, s3_mag} * {35'd0, recip[6*c +: 6]};

        s5_neg <= s4_neg;
        s5_prod <= {11'd0, s4_part[0]} + {5'd0, s4_part[1], 6'd0} + {s4_part[2][39:0], 12'd0};

        // Coarse normalize in steps of 8
        s6_neg <= s5_neg;
        s6_zeros <= 3'd0;
        s6_norm <= s5_prod;
        if (s5_prod[51:44] == 8'd0) begin
            s6_zeros <= 3'd1;
            s6_norm <= {s5_prod[43:0], 8'd0};
            if (s5_prod[43:36] == 8'd0) begin
                s6_zeros <= 3'd2;
                s6_norm <= {s5_prod[35:0], 16'd0};
                if (s5_prod[35:28] == 8'd0) begin
                    s6_zeros <= 3'd3;
                    s6_norm <= {s5_prod[27:0], 24'd0};
                    if (s5_prod[27:20] == 8'd0) begin
                        s6_zeros <= 3'd4;
                        s6_norm <= {s5_prod[19:0], 32'd0};
                        if (s5_prod[19:12] == 8'd0) begin
                            s6_zeros <= 3'd5;
                            s6_norm <= {s5_prod[11:0], 40'd0};
                            if (s5_prod[11:4] == 8'd0) begin
                                s6_zeros <= 3'd6;
                                s6_norm <= {s5_prod[3:0], 48'd0};
                            end
                        end
                    end
                end
            end
        end

        // Fine normalize and split off the rounding bits
        s7_neg <= s6_neg;
        s7_zero <= (s6_norm[51:44] == 8'd0);
        s7_mant <= fine[50:44];
        s7_guard <= fine[43];
        s7_sticky <= |fine[42:0];
        s7_msb <= 6'd51 - {s6_zeros, 3'd0} - {3'd0, fine_count};
    end

    // Round to nearest even, a carry moves up the exponent
    assign round_up = s7_guard && (s7_sticky || s7_mant[0]);
    assign rounded = {1'b0, s7_mant} + {7'd0, round_up};
    assign exponent = {2'd0, s7_msb} + {7'd0, rounded[7]} + 8'd110 - {2'd0, w_msb};
    assign result = s7_zero ? 16'd0 : {s7_neg, exponent, rounded[6:0]};

    // Gather four results into a word
    always_ff @(posedge dp_clk) begin
        if (s_valid[7] && !s_word_end[7])
            gather <= {result, gather[47:16]};
        out_data <= {result, gather};
    end

    // Result station at the pins
    logic [65:0] res_word;

    req_station #(
        .WIDTH (66)
    ) u_result (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (out_valid),
        .in_data   ({out_empty, out_last, out_data}),
        .in_ready  (result_ready),
        .out_valid (res_valid),
        .out_data  (res_word),
        .out_ready (res_ready)
    );

    assign res_data = res_word[63:0];

    // Track heads as they leave, EMPTY takes the bits of a whole step
    logic       head_sent;
    logic       head_sent_empty;
    logic [3:0] head_count;
    logic [14:0] empty_bits;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_sent <= 1'b0;
            head_count <= 4'd0;
            empty_bits <= 15'd0;
        end else begin
            head_sent <= res_valid && res_ready && res_word[64];
            if (head_sent) begin
                head_count <= head_count + 4'd1;
                if (head_count != 4'd15)
                    empty_bits[head_count] <= head_sent_empty;
            end
        end
    end

    always_ff @(posedge clk) begin
        head_sent_empty <= res_word[65];
    end

    assign step_done = head_sent && (head_count == 4'd15);
    assign step_empty = {head_sent_empty, empty_bits};

    // Signed compare as a prefix tree, so that the maximum loop has no carry chain
    function automatic logic greater(logic [25:0] a, logic [25:0] b);
        logic [31:0] gt;
        logic [31:0] eq;
        gt = {6'd0, ~a[25] & b[25], a[24:0] & ~b[24:0]};
        eq = {6'h3F, ~(a ^ b)};
        for (int width = 1; width < 32; width *= 2) begin
            for (int i = 0; i < 32; i += 2 * width) begin
                gt[i] = gt[i + width] | (eq[i + width] & gt[i]);
                eq[i] = eq[i + width] & eq[i];
            end
        end
        greater = gt[0];
    endfunction

    // Test a - b >= 32 for a >= b without a subtraction. The high parts
    // must differ by at least one, and by two when the low part borrows.
    // The test high_a == high_b + 1 is high_a + ~high_b == 0, which needs
    // no carry chain.
    function automatic logic at_least_32(logic [25:0] a, logic [25:0] b);
        logic [20:0] high_a;
        logic [20:0] high_b;
        logic [20:0] either;
        logic        borrow;
        logic        next;
        high_a = a[25:5];
        high_b = b[25:5];
        either = high_a | ~high_b;
        borrow = a[4:0] < b[4:0];
        next = (~(high_a ^ high_b)) == {either[19:0], 1'b0};
        at_least_32 = (high_a != high_b) && !(borrow && next);
    endfunction

    // Leading zeros in the top seven bits
    function automatic logic [2:0] fine_zeros(logic [6:0] value);
        fine_zeros = value[6] ? 3'd0 :
                     value[5] ? 3'd1 :
                     value[4] ? 3'd2 :
                     value[3] ? 3'd3 :
                     value[2] ? 3'd4 :
                     value[1] ? 3'd5 :
                     value[0] ? 3'd6 : 3'd7;
    endfunction

endmodule
