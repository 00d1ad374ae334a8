// Aligned adder tree

// The lane registers feed this unit directly. A lane with a zero product
// carries a zero exponent, so the peak exponent needs no zero test and is
// 0 for a beat without products.
module align_tree #(
    parameter int LANES      = 32,
    parameter int INFO_WIDTH = 8
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    valid,       // beat in the lane registers
    input  logic                    value_pass,  // 12 fraction bits, else 8
    input  logic                    first,       // first beat of a token or element
    input  logic                    last,        // last beat of a token or element
    input  logic [INFO_WIDTH-1:0]   info,
    input  logic [LANES-1:0]        lane_sign,
    input  logic [LANES*8-1:0]      lane_sig,
    input  logic [LANES*5-1:0]      lane_exp,    // 0 when the lane's significand is 0
    input  logic [LANES-1:0]        lane_nan,
    output logic                    out_valid,
    output logic signed [35:0]      out_sum,
    output logic                    out_nan,
    output logic [INFO_WIDTH-1:0]   out_info
);

    // Cycles from a beat in the lane registers to out_valid for its last beat
    localparam int LATENCY = 5;

    localparam int GUARD_BITS     = 7;
    localparam int TERM_WIDTH     = 8 + GUARD_BITS;
    localparam int SUM_WIDTH      = TERM_WIDTH + 1 + $clog2(LANES);
    localparam int ACC_WIDTH      = 36;
    localparam int LEFT_MAX       = ACC_WIDTH - SUM_WIDTH;
    localparam int EXP_BIAS       = 20 + GUARD_BITS;
    localparam int KEY_SHIFT      = LEFT_MAX + EXP_BIAS - 8;
    localparam int VALUE_SHIFT    = LEFT_MAX + EXP_BIAS - 12;

    // Each term enters the tree as the unsigned row {~sign, term ^ sign},
    // which is the one's complement plus 2^TERM_WIDTH. The spare row adds
    // back the offsets and the last lane's sign, and every carry row takes
    // one of the other signs in its free low bit to complete the negation.
    localparam int                   ROWS = LANES + 1;
    localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'(-(LANES << TERM_WIDTH));

    // Tree levels done in the alignment stage
    localparam int ALIGN_LEVELS = 2;

    function automatic int level_rows(input int level);
        level_rows = ROWS;
        for (int l = 0; l < level; l++) begin
            level_rows = level_rows - level_rows / 3;
        end
    endfunction

    function automatic int level_offset(input int level);
        level_offset = 0;
        for (int l = 0; l < level; l++) begin
            level_offset = level_offset + level_rows(l) * SUM_WIDTH;
        end
    endfunction

    function automatic int level_slot(input int level);
        level_slot = 0;
        for (int l = 0; l < level; l++) begin
            level_slot = level_slot + level_rows(l) / 3;
        end
    endfunction

    function automatic int tree_levels();
        tree_levels = 0;
        for (int l = 0; l < ROWS; l++) begin
            if (level_rows(l) > 2) begin
                tree_levels = l + 1;
            end
        end
    endfunction

    localparam int LEVELS     = tree_levels();
    localparam int TREE_BITS  = level_offset(LEVELS + 1);
    localparam int ALIGN_BASE = level_offset(ALIGN_LEVELS);
    localparam int ALIGN_BITS = level_rows(ALIGN_LEVELS) * SUM_WIDTH;
    localparam int ALIGN_SLOT = level_slot(ALIGN_LEVELS);
    localparam int FINAL_BASE = level_offset(LEVELS);

    // Find peak exponent, upper two bits first
    logic [3:0][LANES-1:0] upper_match;
    logic [LANES-1:0]      upper_alive;
    logic [7:0][LANES-1:0] lower_match;
    logic [1:0]            upper_peak;
    logic [2:0]            lower_peak;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < LANES; k++) begin
                upper_match[c][k] = lane_exp[5*k+3 +: 2] == 2'(c);
            end
        end

        upper_peak = 2'd0;
        for (int c = 1; c < 4; c++) begin
            if (|upper_match[c]) begin
                upper_peak = 2'(c);
            end
        end

        for (int k = 0; k < LANES; k++) begin
            upper_alive[k] = lane_exp[5*k+3 +: 2] == upper_peak;
        end

        for (int d = 0; d < 8; d++) begin
            for (int k = 0; k < LANES; k++) begin
                lower_match[d][k] = upper_alive[k] & (lane_exp[5*k +: 3] == 3'(d));
            end
        end

        lower_peak = 3'd0;
        for (int d = 1; d < 8; d++) begin
            if (|lower_match[d]) begin
                lower_peak = 3'(d);
            end
        end
    end

    // Register peak stage
    logic                  peak_valid;
    logic                  peak_first;
    logic                  peak_last;
    logic                  peak_value_pass;
    logic                  peak_nan;
    logic [INFO_WIDTH-1:0] peak_info;
    logic [LANES-1:0]      peak_sign;
    logic [LANES*8-1:0]    peak_sig;
    logic [LANES*5-1:0]    peak_exp;
    logic [4:0]            peak_max;

    always_ff @(posedge clk) begin
        if (rst) begin
            peak_valid <= 1'b0;
        end else begin
            peak_valid <= valid;
        end
    end

    always_ff @(posedge clk) begin
        peak_first      <= first;
        peak_last       <= last;
        peak_value_pass <= value_pass;
        peak_nan        <= |lane_nan;
        peak_info       <= info;
        peak_sign       <= lane_sign;
        peak_sig        <= lane_sig;
        peak_exp        <= lane_exp;
        peak_max        <= {upper_peak, lower_peak};
    end

    // Align terms to the peak exponent
    logic [LANES-1:0][4:0]            distance;
    logic [LANES-1:0][TERM_WIDTH-1:0] magnitude;
    logic [ROWS*SUM_WIDTH-1:0]        term_rows;

    // The shift is written out largest step first, because that maps to
    // about a fifth fewer cells than the shift operator.
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            distance[k]  = peak_max - peak_exp[5*k +: 5];
            magnitude[k] = {peak_sig[8*k +: 8], GUARD_BITS'(0)};
            for (int step = 3; step >= 0; step--) begin
                if (distance[k][step]) begin
                    magnitude[k] = magnitude[k] >> (1 << step);
                end
            end
            if (distance[k][4]) begin
                magnitude[k] = '0;
            end
            term_rows[k*SUM_WIDTH +: SUM_WIDTH] =
                SUM_WIDTH'({~peak_sign[k], magnitude[k] ^ {TERM_WIDTH{peak_sign[k]}}});
        end
        term_rows[LANES*SUM_WIDTH +: SUM_WIDTH] = BIAS | SUM_WIDTH'(peak_sign[LANES-1]);
    end

    // Compute conversion shift
    logic [5:0] convert_shift;

    assign convert_shift = (peak_value_pass ? 6'(VALUE_SHIFT) : 6'(KEY_SHIFT)) - 6'(peak_max);

    // Reduce rows with carry-save adders
    wire [TREE_BITS-1:0]  tree;
    logic [ALIGN_BITS-1:0] align_rows;
    logic [LANES-2:ALIGN_SLOT] align_sign;

    assign tree[0 +: ROWS*SUM_WIDTH] = term_rows;

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
        localparam int IN_ROWS  = level_rows(level);
        localparam int IN_BASE  = level_offset(level);
        localparam int OUT_BASE = level_offset(level + 1);
        localparam int GROUPS   = IN_ROWS / 3;
        localparam int SLOT     = level_slot(level);

        logic [IN_ROWS*SUM_WIDTH-1:0] rows;
        logic [GROUPS-1:0]            slot_sign;

        // Take registered rows after the alignment stage
        if (level == ALIGN_LEVELS) begin : registered
            assign rows = align_rows;
        end else begin : direct
            assign rows = tree[IN_BASE +: IN_ROWS*SUM_WIDTH];
        end

        if (level < ALIGN_LEVELS) begin : early_sign
            assign slot_sign = peak_sign[SLOT +: GROUPS];
        end else begin : late_sign
            assign slot_sign = align_sign[SLOT +: GROUPS];
        end

        for (genvar group = 0; group < GROUPS; group++) begin : csa
            logic [SUM_WIDTH-1:0] a;
            logic [SUM_WIDTH-1:0] b;
            logic [SUM_WIDTH-1:0] c;
            logic [SUM_WIDTH-2:0] carry;

            assign a     = rows[(3*group)*SUM_WIDTH +: SUM_WIDTH];
            assign b     = rows[(3*group+1)*SUM_WIDTH +: SUM_WIDTH];
            assign c     = rows[(3*group+2)*SUM_WIDTH +: SUM_WIDTH];
            assign carry = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0])
                         | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0])
                         | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);

            assign tree[OUT_BASE + (2*group)*SUM_WIDTH +: SUM_WIDTH]   = a ^ b ^ c;
            assign tree[OUT_BASE + (2*group+1)*SUM_WIDTH +: SUM_WIDTH] =
                {carry, slot_sign[group]};
        end

        for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : pass
            assign tree[OUT_BASE + (row-GROUPS)*SUM_WIDTH +: SUM_WIDTH] =
                rows[row*SUM_WIDTH +: SUM_WIDTH];
        end
    end

    // Register alignment stage
    logic                  align_valid;
    logic                  align_first;
    logic                  align_last;
    logic                  align_nan;
    logic [INFO_WIDTH-1:0] align_info;
    logic [5:0]            align_shift;

    always_ff @(posedge clk) begin
        if (rst) begin
            align_valid <= 1'b0;
        end else begin
            align_valid <= peak_valid;
        end
    end

    always_ff @(posedge clk) begin
        align_first <= peak_first;
        align_last  <= peak_last;
        align_nan   <= peak_nan;
        align_info  <= peak_info;
        align_shift <= convert_shift;
        align_sign  <= peak_sign[LANES-2:ALIGN_SLOT];
        align_rows  <= tree[ALIGN_BASE +: ALIGN_BITS];
    end

    // Register tree stage
    logic                        tree_valid;
    logic                        tree_first;
    logic                        tree_last;
    logic                        tree_nan;
    logic [INFO_WIDTH-1:0]       tree_info;
    logic [5:0]                  tree_shift;
    logic [2*SUM_WIDTH-1:0]      tree_rows;

    always_ff @(posedge clk) begin
        if (rst) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= align_valid;
        end
    end

    always_ff @(posedge clk) begin
        tree_first <= align_first;
        tree_last  <= align_last;
        tree_nan   <= align_nan;
        tree_info  <= align_info;
        tree_shift <= align_shift;
        tree_rows  <= tree[FINAL_BASE +: 2*SUM_WIDTH];
    end

    // Add final rows and convert to fixed point
    logic [SUM_WIDTH-1:0] beat_sum;
    logic [ACC_WIDTH-1:0] beat_fixed;

    assign beat_sum   = tree_rows[0 +: SUM_WIDTH] + tree_rows[SUM_WIDTH +: SUM_WIDTH];
    assign beat_fixed = $signed({beat_sum, LEFT_MAX'(0)}) >>> tree_shift;

    // Register scale stage
    logic                  scale_valid;
    logic                  scale_first;
    logic                  scale_last;
    logic                  scale_nan;
    logic [INFO_WIDTH-1:0] scale_info;
    logic [ACC_WIDTH-1:0]  scale_addend;

    always_ff @(posedge clk) begin
        if (rst) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= tree_valid;
        end
    end

    always_ff @(posedge clk) begin
        scale_first  <= tree_first;
        scale_last   <= tree_last;
        scale_nan    <= tree_nan;
        scale_info   <= tree_info;
        scale_addend <= beat_fixed;
    end

    // Accumulate beats
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= scale_valid & scale_last;
        end
    end

    always_ff @(posedge clk) begin
        out_info <= scale_info;
        if (scale_valid) begin
            out_sum <= (scale_first ? '0 : out_sum) + scale_addend;
            out_nan <= (scale_first ? 1'b0 : out_nan) | scale_nan;
        end
    end

endmodule
