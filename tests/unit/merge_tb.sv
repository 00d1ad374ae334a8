// Merge unit testbench

module merge_tb;

    localparam int HEADS = 16;

    typedef struct {
        bit              empty [8];
        bit              nan [8];
        logic [25:0]     x [8];
        logic [31:0]     w [8];
        logic [31:0]     a [8][128];
    } head_t;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic [7:0]       po_valid = '0;
    logic [7:0][63:0] po_data = '0;
    logic [7:0]       po_ready;
    logic [63:0]      res_data;
    logic             res_valid;
    logic             res_ready = 1'b0;
    logic [7:0]       nan_seen;
    logic             step_done;
    logic [15:0]      step_empty;

    merge dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .po_valid   (po_valid),
        .po_data    (po_data),
        .po_ready   (po_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .nan_seen   (nan_seen),
        .step_done  (step_done),
        .step_empty (step_empty)
    );

    always #0.5 clk = ~clk;

    // Stimulus and expectations
    logic [63:0] words [8][$];
    logic [63:0] expected [$];
    logic [15:0] expected_empty [$];
    logic [7:0]  expected_nan;
    int          passed = 0;
    int          failed = 0;
    int          valid_percent = 100;
    int          ready_percent = 100;
    int          head_total = 0;
    int          head_in_step = 0;
    logic [15:0] step_empty_bits = '0;

    // Golden model, from the specification section Merge at the top
    function automatic int msb_index(longint unsigned value);
        int index = -1;
        for (int i = 0; i < 64; i++) begin
            if (value[i])
                index = i;
        end
        return index;
    endfunction

    function automatic logic [15:0] to_bf16(longint a_sum, int n, longint unsigned recip);
        longint unsigned magnitude;
        longint unsigned product;
        longint unsigned significand;
        longint unsigned rest;
        longint unsigned half;
        int              v;
        int              exponent;

        magnitude = (a_sum < 0) ? longint'(-a_sum) : longint'(a_sum);
        product = magnitude * recip;
        if (product == 0)
            return 16'h0000;
        v = msb_index(product);
        if (v <= 7) begin
            significand = product << (7 - v);
        end else begin
            significand = product >> (v - 7);
            rest = product - (significand << (v - 7));
            half = 64'd1 << (v - 8);
            if (rest > half || (rest == half && significand[0]))
                significand = significand + 1;
            if (significand == 256) begin
                significand = 128;
                v = v + 1;
            end
        end
        exponent = v - n - 17 + 127;
        return {a_sum < 0 ? 1'b1 : 1'b0, 8'(exponent), significand[6:0]};
    endfunction

    function automatic void golden(input head_t head, output logic [15:0] results [128],
                                   output bit all_empty);
        longint          top;
        bit              any = 0;
        longint unsigned weight = 0;
        longint unsigned normalized;
        longint unsigned recip;
        int              n;

        for (int p = 0; p < 8; p++) begin
            if (!head.empty[p]) begin
                if (!any || longint'($signed(head.x[p])) > top)
                    top = longint'($signed(head.x[p]));
                any = 1;
            end
        end
        all_empty = !any;
        for (int e = 0; e < 128; e++)
            results[e] = 16'h0000;
        if (!any)
            return;

        for (int p = 0; p < 8; p++) begin
            longint d;
            if (head.empty[p])
                continue;
            d = top - longint'($signed(head.x[p]));
            if (d < 32)
                weight += longint'(head.w[p]) >> d;
        end
        n = msb_index(weight);
        normalized = (n >= 15) ? (weight >> (n - 15)) : (weight << (15 - n));
        recip = (64'd1 << 32) / normalized;

        for (int e = 0; e < 128; e++) begin
            longint a_sum = 0;
            for (int p = 0; p < 8; p++) begin
                longint d;
                longint value;
                if (head.empty[p])
                    continue;
                d = top - longint'($signed(head.x[p]));
                value = longint'($signed(head.a[p][e]));
                a_sum += (d >= 32) ? ((value < 0) ? -1 : 0) : (value >>> d);
            end
            results[e] = to_bf16(a_sum, n, recip);
        end
    endfunction

    // Queue a head: records on the inputs, results and flags on the expectations
    task automatic add_head(input head_t head);
        logic [15:0] results [128];
        bit          all_empty;

        golden(head, results, all_empty);
        for (int p = 0; p < 8; p++) begin
            words[p].push_back({head.w[p], 4'd0, head.nan[p], head.empty[p], head.x[p]});
            if (!head.empty[p]) begin
                for (int c = 0; c < 64; c++)
                    words[p].push_back({head.a[p][2*c+1], head.a[p][2*c]});
            end
            if (head.nan[p])
                expected_nan[p] = 1'b1;
        end
        for (int r = 0; r < 32; r++)
            expected.push_back({results[4*r+3], results[4*r+2], results[4*r+1], results[4*r]});
        step_empty_bits[head_in_step] = all_empty;
        head_in_step++;
        head_total++;
        if (head_in_step == HEADS) begin
            expected_empty.push_back(step_empty_bits);
            head_in_step = 0;
            step_empty_bits = '0;
        end
    endtask

    function automatic logic [31:0] random_a(int kind);
        case (kind)
            0: return $urandom();
            1: return 32'($signed($urandom_range(0, 2000)) - 1000);
            2: return {{8{$urandom_range(0, 1) == 1}}, 24'($urandom())};
            default: return ($urandom_range(0, 1) == 1) ? 32'h8000_0000 : 32'h7FFF_FFFF;
        endcase
    endfunction

    function automatic head_t random_head(int spread, int empty_percent);
        head_t head;
        int    base = $urandom_range(0, 2000) - 1000;
        int    kind = $urandom_range(0, 3);
        for (int p = 0; p < 8; p++) begin
            head.empty[p] = ($urandom_range(0, 99) < empty_percent);
            head.nan[p] = ($urandom_range(0, 9) == 0);
            head.x[p] = 26'(base + $urandom_range(0, spread));
            head.w[p] = ($urandom_range(0, 3) == 0) ? $urandom() : 32'($urandom_range(1, 1 << 20));
            for (int e = 0; e < 128; e++)
                head.a[p][e] = random_a(kind);
        end
        return head;
    endfunction

    function automatic head_t empty_head();
        head_t head = random_head(10, 100);
        for (int p = 0; p < 8; p++)
            head.nan[p] = 1'b0;
        return head;
    endfunction

    // Exact ties: a power-of-two weight sum makes the reciprocal 2^17
    function automatic head_t tie_head(int only);
        head_t       head = random_head(4, 100);
        logic [31:0] pattern [8] = '{32'h101, 32'h103, 32'h1FF, 32'h180, 32'h100, 32'h102,
                                     32'h3FE00, 32'h1};
        head.empty[only] = 1'b0;
        head.w[only] = 32'd4096;
        for (int e = 0; e < 128; e++) begin
            logic [31:0] magnitude = pattern[e % 8] << (e / 16);
            head.a[only][e] = e[3] ? -magnitude : magnitude;
        end
        return head;
    endfunction

    // Exponents far apart, with shifts of 31, 32 and far beyond
    function automatic head_t extreme_head();
        head_t head = random_head(0, 0);
        int    gap [8] = '{0, 1, 31, 32, 33, 1000, 1 << 24, 5};
        for (int p = 0; p < 8; p++)
            head.x[p] = 26'(-(1 << 23) + 100 - gap[p]);
        head.x[0] = 26'(-(1 << 23) + 100);
        return head;
    endfunction

    function automatic head_t negative_head();
        head_t head = random_head(40, 20);
        for (int p = 0; p < 8; p++)
            for (int e = 0; e < 128; e++)
                head.a[p][e] = (e < 4) ? 32'h8000_0000 : -32'($urandom_range(1, 1 << 30));
        for (int p = 0; p < 8; p++)
            head.x[p] = head.x[0];
        return head;
    endfunction

    // Record streams, valid held until taken
    for (genvar p = 0; p < 8; p++) begin : g_stream
        always @(posedge clk) begin
            bit free;

            free = !po_valid[p];
            if (po_valid[p] && po_ready[p]) begin
                void'(words[p].pop_front());
                po_valid[p] <= 1'b0;
                free = 1'b1;
            end
            if (!rst && free && words[p].size() > 0 && $urandom_range(0, 99) < valid_percent) begin
                po_valid[p] <= 1'b1;
                po_data[p] <= words[p][0];
            end
        end
    end

    // Result checks
    int result_index = 0;
    int first_result_cycle = -1;
    int last_result_cycle = -1;
    int cycle = 0;

    always @(posedge clk) begin
        logic [63:0] want;
        logic [15:0] want_empty;

        cycle <= cycle + 1;
        res_ready <= ($urandom_range(0, 99) < ready_percent);
        if (res_valid && res_ready) begin
            if (first_result_cycle < 0)
                first_result_cycle = cycle;
            last_result_cycle = cycle;
            if (expected.size() == 0) begin
                $display("FAIL result %0d not expected: %h", result_index, res_data);
                failed++;
            end else begin
                want = expected.pop_front();
                if (res_data !== want) begin
                    if (failed < 20)
                        $display("FAIL head %0d word %0d: got %h, expected %h",
                                 result_index / 32, result_index % 32, res_data, want);
                    failed++;
                end else begin
                    passed++;
                end
            end
            result_index++;
        end
        if (step_done) begin
            if (expected_empty.size() == 0) begin
                $display("FAIL step done not expected");
                failed++;
            end else begin
                want_empty = expected_empty.pop_front();
                if (step_empty !== want_empty) begin
                    $display("FAIL step EMPTY %h, expected %h", step_empty, want_empty);
                    failed++;
                end else begin
                    passed++;
                end
            end
        end
    end

    logic [7:0] nan_total = '0;
    always @(posedge clk) begin
        if (!rst)
            nan_total <= nan_total | nan_seen;
    end

    task automatic run_until_done(input string name, input int limit);
        int start = cycle;
        while ((expected.size() != 0 || expected_empty.size() != 0) && cycle - start < limit)
            @(posedge clk);
        if (expected.size() != 0 || expected_empty.size() != 0) begin
            $display("FAIL %s: %0d result words and %0d steps still expected after %0d cycles",
                     name, expected.size(), expected_empty.size(), limit);
            failed++;
            expected.delete();
            expected_empty.delete();
            for (int p = 0; p < 8; p++)
                words[p].delete();
        end
        $display("  %s done at cycle %0d, %0d passed, %0d failed", name, cycle, passed, failed);
    endtask

    task automatic fill_step(input int kind);
        for (int h = 0; h < HEADS; h++) begin
            case (kind)
                0: add_head(random_head(40, 10));
                1: add_head((h % 3 == 0) ? empty_head() : random_head(5, 50));
                2: add_head(tie_head(h % 8));
                3: add_head((h % 2 == 0) ? extreme_head() : negative_head());
                4: begin
                    head_t head = random_head(100, 100);
                    head.empty[h % 8] = 1'b0;
                    add_head(head);
                end
                default: add_head(random_head(3, 0));
            endcase
        end
    endtask

    initial begin
        int header_cycle;

        expected_nan = '0;
        $display("merge_tb: reset");
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // Latency with every stream ready and no back-pressure
        $display("merge_tb: latency");
        valid_percent = 100;
        ready_percent = 100;
        head_in_step = 0;
        fill_step(5);
        header_cycle = cycle + 1;
        first_result_cycle = -1;
        run_until_done("latency", 20000);
        $display("FIGURE merge_header_to_first_result %0d", first_result_cycle - header_cycle);
        $display("FIGURE merge_step_cycles %0d", last_result_cycle - header_cycle);

        $display("merge_tb: random heads");
        fill_step(0);
        run_until_done("random", 40000);

        $display("merge_tb: empty heads and one record");
        fill_step(1);
        fill_step(4);
        run_until_done("empty", 40000);

        $display("merge_tb: rounding ties");
        fill_step(2);
        run_until_done("ties", 40000);

        $display("merge_tb: exponent gaps and negative sums");
        fill_step(3);
        run_until_done("extreme", 40000);

        $display("merge_tb: gaps on the streams and back-pressure");
        valid_percent = 40;
        ready_percent = 30;
        fill_step(0);
        fill_step(1);
        fill_step(3);
        run_until_done("stalls", 200000);

        if (nan_total !== expected_nan) begin
            $display("FAIL NaN bits %b, expected %b", nan_total, expected_nan);
            failed++;
        end else begin
            passed++;
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "merge_tb failed");
        $finish;
    end

endmodule
