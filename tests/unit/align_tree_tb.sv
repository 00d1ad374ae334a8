// Lane and alignment tree testbench

module align_tree_tb;

    localparam int LANES      = 32;
    localparam int INFO_WIDTH = 16;
    localparam int ITEMS      = 40000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #1 clk = ~clk;

    // Lane inputs
    logic                  valid = 1'b0;
    logic                  first = 1'b0;
    logic                  last = 1'b0;
    logic                  value_pass = 1'b0;
    logic [INFO_WIDTH-1:0] info = '0;
    logic [LANES*8-1:0]    operand_a = '0;
    logic [LANES*8-1:0]    operand_b = '0;
    logic [LANES-1:0]      masked = '0;

    // Lanes
    logic [LANES-1:0]   lane_sign;
    logic [LANES*8-1:0] lane_sig;
    logic [LANES*5-1:0] lane_exp;
    logic [LANES-1:0]   lane_nan;

    for (genvar k = 0; k < LANES; k++) begin : lanes
        lane u_lane (
            .clk          (clk),
            .valid        (valid),
            .operand_a    (operand_a[8*k +: 8]),
            .operand_b    (operand_b[8*k +: 8]),
            .masked       (masked[k]),
            .product_sign (lane_sign[k]),
            .product_sig  (lane_sig[8*k +: 8]),
            .product_exp  (lane_exp[5*k +: 5]),
            .nan_seen     (lane_nan[k])
        );
    end

    // Delay beat controls to the lane outputs
    logic                  tree_valid;
    logic                  tree_first;
    logic                  tree_last;
    logic                  tree_value_pass;
    logic [INFO_WIDTH-1:0] tree_info;

    always_ff @(posedge clk) begin
        tree_valid      <= rst ? 1'b0 : valid;
        tree_first      <= first;
        tree_last       <= last;
        tree_value_pass <= value_pass;
        tree_info       <= info;
    end

    logic                  out_valid;
    logic signed [35:0]    out_sum;
    logic                  out_nan;
    logic [INFO_WIDTH-1:0] out_info;

    align_tree #(
        .LANES      (LANES),
        .INFO_WIDTH (INFO_WIDTH)
    ) u_tree (
        .clk        (clk),
        .rst        (rst),
        .valid      (tree_valid),
        .value_pass (tree_value_pass),
        .first      (tree_first),
        .last       (tree_last),
        .info       (tree_info),
        .lane_sign  (lane_sign),
        .lane_sig   (lane_sig),
        .lane_exp   (lane_exp),
        .lane_nan   (lane_nan),
        .out_valid  (out_valid),
        .out_sum    (out_sum),
        .out_nan    (out_nan),
        .out_info   (out_info)
    );

    // Reference arithmetic from the numeric format rules

    function automatic void read_fp8(input logic [7:0] code, output int sign, output int sig,
                                     output int ee, output bit nan);
        int x;
        int f;
        x    = int'(code[6:3]);
        f    = int'(code[2:0]);
        nan  = (code == 8'h7f) || (code == 8'hff);
        sign = int'(code[7]);
        sig  = nan ? 0 : ((x != 0) ? 8 + f : f);
        ee   = (x > 1) ? x : 1;
    endfunction

    function automatic longint floor_divide(longint numerator, longint divisor);
        longint quotient;
        quotient = numerator / divisor;
        if ((numerator % divisor != 0) && (numerator < 0)) begin
            quotient = quotient - 1;
        end
        return quotient;
    endfunction

    // Returns the beat sum in fixed point with the given fraction bits
    function automatic longint reference_beat(logic [LANES*8-1:0] a, logic [LANES*8-1:0] b,
                                              logic [LANES-1:0] mask, int fraction,
                                              output bit nan);
        int     sig_p [LANES];
        int     ep [LANES];
        int     sign_p [LANES];
        int     emax;
        int     shift;
        int     c;
        longint term;
        longint total;

        nan  = 1'b0;
        emax = -1;
        for (int k = 0; k < LANES; k++) begin
            int  sign_a;
            int  sig_a;
            int  ee_a;
            bit  nan_a;
            int  sign_b;
            int  sig_b;
            int  ee_b;
            bit  nan_b;
            read_fp8(a[8*k +: 8], sign_a, sig_a, ee_a, nan_a);
            read_fp8(b[8*k +: 8], sign_b, sig_b, ee_b, nan_b);
            sig_p[k]  = mask[k] ? 0 : sig_a * sig_b;
            ep[k]     = ee_a + ee_b;
            sign_p[k] = sign_a ^ sign_b;
            if (!mask[k] && (nan_a || nan_b)) begin
                nan = 1'b1;
            end
            if ((sig_p[k] != 0) && (ep[k] > emax)) begin
                emax = ep[k];
            end
        end

        if (emax < 0) begin
            return 0;
        end

        total = 0;
        for (int k = 0; k < LANES; k++) begin
            shift = emax - ep[k];
            term  = (shift >= 15) ? 0 : ((longint'(sig_p[k]) * 128) / (longint'(1) << shift));
            total = sign_p[k] != 0 ? total - term : total + term;
        end
        if ((total < -(longint'(1) << 20)) || (total >= (longint'(1) << 20))) begin
            $fatal(1, "reference beat sum %0d exceeds 21 bits", total);
        end

        c = emax - 27 + fraction;
        if (c >= 0) begin
            return total * (longint'(1) << c);
        end
        return floor_divide(total, longint'(1) << (-c));
    endfunction

    // Operand generators
    function automatic logic [7:0] random_operand(int style);
        int pick;
        pick = $urandom_range(0, 99);
        case (style)
            1: begin
                if (pick < 15) return {pick[0], 7'h00};
                if (pick < 25) return {pick[0], 7'h7f};
                if (pick < 45) return {pick[0], 4'h0, 3'($urandom_range(1, 7))};
                if (pick < 65) return {pick[0], 7'h7e};
                return 8'($urandom);
            end
            2: return {1'($urandom), 4'($urandom_range(5, 8)), 3'($urandom)};
            3: return 8'h7e;
            4: return (pick < 80) ? 8'h00 : 8'($urandom);
            default: return 8'($urandom);
        endcase
    endfunction

    function automatic logic [7:0] random_weight();
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 10) return 8'h38;
        if (pick < 20) return 8'h00;
        if (pick < 30) return {5'h00, 3'($urandom)};
        return 8'($urandom_range(0, 8'h38));
    endfunction

    // Expected results
    longint                expected_sum [$];
    bit                    expected_nan [$];
    logic [INFO_WIDTH-1:0] expected_info [$];

    int passed = 0;
    int failed = 0;
    int checked_nan = 0;

    // Record the cycle of every last beat at the tree inputs
    longint cycle = 0;
    longint last_cycle [$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (!rst && tree_valid && tree_last) begin
            last_cycle.push_back(cycle);
        end
    end

    // Check every result against the queue
    always @(negedge clk) begin
        if (!rst && out_valid) begin
            if (expected_sum.size() == 0) begin
                $display("FAIL unexpected result %0d", out_sum);
                failed++;
            end else begin
                longint                want_sum;
                bit                    want_nan;
                logic [INFO_WIDTH-1:0] want_info;
                longint                latency;
                want_sum  = expected_sum.pop_front();
                want_nan  = expected_nan.pop_front();
                want_info = expected_info.pop_front();
                latency   = cycle - last_cycle.pop_front();
                if ((longint'(out_sum) != want_sum) || (out_nan != want_nan) ||
                    (out_info != want_info) || (latency != longint'(u_tree.LATENCY))) begin
                    if (failed < 10) begin
                        $display("FAIL item %0d: sum %0d nan %0b info %0d latency %0d", want_info,
                                 out_sum, out_nan, out_info, latency);
                        $display("     expected sum %0d nan %0b info %0d latency %0d", want_sum,
                                 want_nan, want_info, u_tree.LATENCY);
                    end
                    failed++;
                end else begin
                    passed++;
                    if (want_nan) begin
                        checked_nan++;
                    end
                end
            end
        end
    end

    // Drive idle cycles with garbage that must be ignored
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            valid      = 1'b0;
            first      = 1'($urandom);
            last       = 1'($urandom);
            value_pass = 1'($urandom);
            info       = INFO_WIDTH'($urandom);
            for (int k = 0; k < LANES; k++) begin
                operand_a[8*k +: 8] = 8'($urandom);
                operand_b[8*k +: 8] = 8'($urandom);
            end
            masked = LANES'($urandom);
        end
    endtask

    // Send one token or element and queue its expected sum
    task automatic send_item(int index, bit value, int beats, int style, int gap_percent);
        longint sum;
        bit     nan;
        bit     beat_nan;
        int     mask_mode;

        sum       = 0;
        nan       = 1'b0;
        mask_mode = $urandom_range(0, 3);
        for (int beat = 0; beat < beats; beat++) begin
            logic [LANES*8-1:0] a;
            logic [LANES*8-1:0] b;
            logic [LANES-1:0]   mask;

            for (int k = 0; k < LANES; k++) begin
                a[8*k +: 8] = value ? random_weight() : random_operand(style);
                b[8*k +: 8] = random_operand(style);
            end
            if (style == 3) begin
                b = {LANES{($urandom_range(0, 1) != 0) ? 8'h7e : 8'hfe}};
            end
            case (mask_mode)
                0: mask = '0;
                1: mask = LANES'($urandom) & LANES'($urandom);
                2: mask = ~((LANES'(1) << $urandom_range(0, LANES - 1)) - LANES'(1));
                default: mask = (style == 4) ? '1 : '0;
            endcase

            if ($urandom_range(0, 99) < gap_percent) begin
                idle($urandom_range(1, 4));
            end
            @(negedge clk);
            valid      = 1'b1;
            first      = beat == 0;
            last       = beat == beats - 1;
            value_pass = value;
            info       = INFO_WIDTH'(index);
            operand_a  = a;
            operand_b  = b;
            masked     = mask;

            sum = sum + reference_beat(a, b, mask, value ? 12 : 8, beat_nan);
            nan = nan | beat_nan;
        end

        if ((sum < -(longint'(1) << 35)) || (sum >= (longint'(1) << 35))) begin
            $fatal(1, "reference sum %0d of item %0d exceeds 36 bits", sum, index);
        end
        expected_sum.push_back(sum);
        expected_nan.push_back(nan);
        expected_info.push_back(INFO_WIDTH'(index));
    endtask

    int seed = 1;

    initial begin
        int gap_percent;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("align_tree_tb: seed %0d, %0d items", seed, ITEMS);

        idle(4);
        rst = 1'b0;
        idle(2);

        // Run directed extremes first
        send_item(0, 1'b0, 4, 3, 0);
        send_item(1, 1'b0, 4, 3, 0);
        send_item(2, 1'b0, 4, 4, 0);
        send_item(3, 1'b1, 8, 3, 0);
        send_item(4, 1'b1, 2, 1, 0);

        // Run random items in segments of varying gap density
        gap_percent = 0;
        for (int index = 5; index < ITEMS; index++) begin
            bit value;
            if (index % 1000 == 0) begin
                gap_percent = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 40);
            end
            if (index % 5000 == 0) begin
                $display("align_tree_tb: %0d items sent, %0d passed, %0d failed", index, passed,
                         failed);
            end
            value = $urandom_range(0, 1) != 0;
            send_item(index, value, value ? $urandom_range(2, 8) : 4, $urandom_range(0, 4),
                      gap_percent);
        end

        // Drain the pipeline
        idle(20);

        if (expected_sum.size() != 0) begin
            $display("FAIL %0d results missing", expected_sum.size());
            failed += expected_sum.size();
        end
        $display("align_tree_tb: %0d results with NaN flag checked", checked_nan);
        $display("align_tree_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "align_tree_tb: FAILED");
        end
        $finish;
    end

endmodule
