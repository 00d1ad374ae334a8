// Accumulator unit testbench

module acc_tb;

    localparam int GUARD = 1 << 29;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    // Tree outputs and tile parameters
    logic               tree_valid = 1'b0;
    logic signed [35:0] tree_sum = '0;
    logic               tree_nan = 1'b0;
    logic [13:0]        tree_info = '0;
    logic [1:0][5:0]    param_shift = '0;
    logic [1:0][23:0]   param_max = '0;
    logic [1:0][20:0]   param_wsum = '0;

    logic        acc_read;
    logic [6:0]  acc_read_addr;
    logic        acc_write;
    logic [6:0]  acc_write_addr;
    logic [63:0] acc_write_data;
    logic        window;
    logic        head_done;
    logic [31:0] head_wsum;
    logic        head_nan;
    logic [25:0] head_exponent;
    logic        head_half;
    logic [63:0] output_data;

    acc u_acc (
        .clk            (clk),
        .rst            (rst),
        .tree_valid     (tree_valid),
        .tree_sum       (tree_sum),
        .tree_nan       (tree_nan),
        .tree_info      (tree_info),
        .param_shift    (param_shift),
        .param_max      (param_max),
        .param_wsum     (param_wsum),
        .output_data    (output_data),
        .acc_read       (acc_read),
        .acc_read_addr  (acc_read_addr),
        .acc_write      (acc_write),
        .acc_write_addr (acc_write_addr),
        .acc_write_data (acc_write_data),
        .window         (window),
        .head_done      (head_done),
        .head_wsum      (head_wsum),
        .head_nan       (head_nan),
        .head_exponent  (head_exponent),
        .head_half      (head_half)
    );

    output_buffer_ram u_output_ram (
        .clk            (clk),
        .rst            (rst),
        .acc_read       (acc_read),
        .acc_read_addr  (acc_read_addr),
        .acc_write      (acc_write),
        .acc_write_addr (acc_write_addr),
        .acc_write_data (acc_write_data),
        .drain_read     (1'b0),
        .drain_addr     (7'd0),
        .read_data      (output_data)
    );

    // Tile of a head as the value pass delivers it
    typedef struct {
        int          sums [128];
        bit          nan [128];
        int unsigned wsum;
        int          shift;
        int          maximum;
        int          spacing;
        int          extra;
    } tile_t;

    // Golden model of the accumulation and guard rules
    int          gold_a [128];
    int unsigned gold_w;
    int          gold_g;
    bit          gold_z;
    bit          gold_nan;

    int          largest_guard = 0;
    int          largest_shift = 0;

    function automatic int shift_signed(int value, int amount);
        if (amount >= 32)
            return (value < 0) ? -1 : 0;
        return value >>> amount;
    endfunction

    function automatic int unsigned shift_unsigned(int unsigned value, int amount);
        if (amount >= 32)
            return 0;
        return value >> amount;
    endfunction

    function automatic bit over_guard(int value);
        return (value <= -GUARD) || (value >= GUARD);
    endfunction

    // Expected writes and records
    logic [70:0] expected_writes [$];
    logic [59:0] expected_records [$];

    int passed = 0;
    int failed = 0;

    task automatic golden_tile(input tile_t tile, input bit first, input bit last, input bit half);
        int d;

        if (first) begin
            gold_g = 0;
            gold_nan = 1'b0;
            for (int e = 0; e < 128; e++)
                gold_a[e] = tile.sums[e];
            gold_w = tile.wsum;
        end else begin
            d = tile.shift + int'(gold_z);
            gold_g = gold_g + int'(gold_z);
            for (int e = 0; e < 128; e++)
                gold_a[e] = shift_signed(gold_a[e], d) + shift_signed(tile.sums[e], gold_g);
            gold_w = shift_unsigned(gold_w, d) + shift_unsigned(tile.wsum, gold_g);
            if (d > largest_shift)
                largest_shift = d;
        end
        if (gold_g > largest_guard)
            largest_guard = gold_g;

        for (int c = 0; c < 64; c++)
            expected_writes.push_back({half, 6'(c), gold_a[2*c+1], gold_a[2*c]});
        for (int e = 0; e < 128; e++)
            gold_nan |= tile.nan[e];

        gold_z = gold_w >= GUARD;
        for (int e = 0; e < 128; e++)
            gold_z |= over_guard(gold_a[e]);

        if (last)
            expected_records.push_back({half, gold_nan, gold_w, 26'(tile.maximum + gold_g)});
    endtask

    // Check every write and every record header
    int cycle = 0;
    int last_write_cycle = 0;

    always @(negedge clk) begin
        logic [70:0] want;
        logic [59:0] record;

        cycle <= cycle + 1;
        if (!rst && acc_write) begin
            last_write_cycle = cycle;
            if (expected_writes.size() == 0) begin
                $display("FAIL write %h to %h not expected", acc_write_data, acc_write_addr);
                failed++;
            end else begin
                want = expected_writes.pop_front();
                if ({acc_write_addr, acc_write_data} !== want) begin
                    if (failed < 20)
                        $display("FAIL write to %h: got %h, expected %h at %h",
                                 acc_write_addr, acc_write_data, want[63:0], want[70:64]);
                    failed++;
                end else begin
                    passed++;
                end
            end
        end
        if (!rst && head_done) begin
            if (expected_records.size() == 0) begin
                $display("FAIL head done not expected");
                failed++;
            end else begin
                record = expected_records.pop_front();
                if ({head_half, head_nan, head_wsum, head_exponent} !== record) begin
                    $display("FAIL record: half %b NaN %b sum %h exponent %h, expected %b %b %h %h",
                             head_half, head_nan, head_wsum, head_exponent,
                             record[59], record[58], record[57:26], record[25:0]);
                    failed++;
                end else begin
                    passed++;
                end
            end
        end
    end

    // Stimulus
    int tile_index = 0;
    int head_index = 0;
    int running_max = 0;

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            tree_valid = 1'b0;
            tree_nan = 1'b0;
        end
    endtask

    // Send scores of the next key pass between value passes, which the
    // accumulator must ignore
    task automatic key_outputs(input int count);
        for (int t = 0; t < count; t++) begin
            @(negedge clk);
            tree_valid = 1'b1;
            tree_nan = 1'b0;
            tree_sum = {$urandom, $urandom};
            tree_info = {1'b0, 1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom),
                         1'($urandom), 8'($urandom)};
            idle(3);
        end
    endtask

    task automatic drive_tile(input tile_t tile, input bit first, input bit last);
        int  parity = tile_index % 2;
        bit  half = head_index % 2;
        int  wait_cycles;

        golden_tile(tile, first, last, half);
        param_shift[parity] = 6'(tile.shift);
        param_max[parity] = 24'(tile.maximum);
        param_wsum[parity] = 21'(tile.wsum);

        for (int e = 0; e < 128; e++) begin
            @(negedge clk);
            tree_valid = 1'b1;
            tree_sum = 36'(tile.sums[e]);
            tree_nan = tile.nan[e];
            tree_info = {1'b1, 1'($urandom), last, first, half, 1'(parity), 1'b0, 7'(e)};

            // The accumulator takes the parameters with element 0 alone
            if (e == 0) begin
                @(negedge clk);
                param_shift[parity] = 6'($urandom);
                param_max[parity] = 24'($urandom);
                param_wsum[parity] = 21'($urandom);
                tree_valid = 1'b0;
                tree_nan = 1'b0;
                wait_cycles = tile.spacing - 2;
            end else begin
                wait_cycles = tile.spacing - 1;
            end
            if (tile.extra > 0 && $urandom_range(0, 7) == 0)
                wait_cycles += $urandom_range(1, tile.extra);
            idle(wait_cycles);
        end
        tile_index++;
        running_max = tile.maximum;
    endtask

    // Tile makers
    function automatic tile_t plain_tile(input int spacing);
        tile_t tile;
        tile.spacing = spacing;
        tile.extra = 0;
        tile.shift = 0;
        tile.maximum = running_max;
        tile.wsum = 0;
        for (int e = 0; e < 128; e++) begin
            tile.sums[e] = 0;
            tile.nan[e] = 1'b0;
        end
        return tile;
    endfunction

    function automatic tile_t random_tile(input int magnitude);
        tile_t tile = plain_tile($urandom_range(2, 8));
        tile.extra = 6;
        tile.shift = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 63) : $urandom_range(0, 3);
        tile.maximum = running_max + tile.shift;
        tile.wsum = $urandom_range(0, (1 << 21) - 1);
        for (int e = 0; e < 128; e++) begin
            tile.sums[e] = $signed($urandom) >>> (31 - magnitude);
            tile.nan[e] = ($urandom_range(0, 999) == 0);
        end
        return tile;
    endfunction

    function automatic tile_t filled_tile(input int value, input int from, input int to);
        tile_t tile = plain_tile(2);
        tile.wsum = 1 << 20;
        for (int e = from; e <= to; e++)
            tile.sums[e] = value;
        return tile;
    endfunction

    // Run one head of tiles made by a maker chosen by kind
    task automatic run_head(input string name, input int tiles, input int kind, input int value,
                            input int element, input bit complete = 1'b1);
        tile_t tile;

        gold_z = 1'b0;
        for (int j = 0; j < tiles; j++) begin
            case (kind)
                0: tile = random_tile(value);
                1: tile = filled_tile(value, 0, 127);
                2: tile = filled_tile(value, element, element);
                3: begin
                    tile = filled_tile(value, element, element + 31);
                    for (int e = 0; e < 128; e++)
                        if (e < element || e > element + 31)
                            tile.sums[e] = GUARD / 1024;
                end
                4: begin
                    tile = plain_tile(2);
                    tile.wsum = (1 << 21) - 1;
                    tile.sums[element] = value;
                end
                default: begin
                    tile = filled_tile(value, 0, 127);
                    tile.shift = (j == 0) ? 0 : element;
                    tile.maximum = running_max + tile.shift;
                end
            endcase
            drive_tile(tile, j == 0, complete && j == tiles - 1);
        end
        head_index++;
        $display("acc_tb: %s, %0d tiles, guard %0d, %0d passed, %0d failed",
                 name, tiles, gold_g, passed, failed);
    endtask

    // Expect the guard exponent that a head must reach
    task automatic expect_guard(input string name, input int guard);
        if (gold_g != guard) begin
            $display("FAIL %s: guard exponent %0d, expected %0d", name, gold_g, guard);
            failed++;
        end
    endtask

    task automatic settle(input string name);
        int start = cycle;
        while ((expected_writes.size() != 0 || expected_records.size() != 0) && cycle - start < 100)
            @(negedge clk);
        if (expected_writes.size() != 0 || expected_records.size() != 0) begin
            $display("FAIL %s: %0d writes and %0d records missing", name, expected_writes.size(),
                     expected_records.size());
            failed++;
            expected_writes.delete();
            expected_records.delete();
        end
    endtask

    int single [] = '{0, 1, 31, 32, 33, 126, 127};
    int block [] = '{0, 32, 64, 96};
    int ramp [] = '{2, 3, 4, 5, 6, 10, 18, 34, 66, 130};

    initial begin
        $display("acc_tb: reset");
        repeat (6) @(negedge clk);
        rst = 1'b0;
        idle(4);

        // Plain accumulation and rescale, shifts up to 63
        $display("acc_tb: random tile sums and shifts");
        running_max = -(1 << 23);
        run_head("small sums", 6, 0, 20, 0);
        run_head("one tile", 1, 0, 26, 0);
        key_outputs(20);
        run_head("full range", 9, 0, 31, 0);
        run_head("shift 31", 3, 5, 1 << 28, 31);
        run_head("shift 32", 3, 5, -(1 << 28), 32);
        run_head("shift 63", 3, 5, -(1 << 28), 63);
        settle("random");

        // Guard at its threshold, one element alone
        $display("acc_tb: guard threshold");
        run_head("2^29 - 1", 2, 2, GUARD - 1, 17);
        expect_guard("2^29 - 1", 0);
        run_head("2^29", 2, 2, GUARD, 17);
        expect_guard("2^29", 1);
        run_head("-2^29 + 1", 2, 2, -GUARD + 1, 90);
        expect_guard("-2^29 + 1", 0);
        run_head("-2^29", 2, 2, -GUARD, 90);
        expect_guard("-2^29", 1);
        settle("threshold");

        // Guard raised by one pair, from pair 0 and the last pair
        $display("acc_tb: guard from a single element");
        foreach (single[i]) begin
            run_head($sformatf("element %0d", single[i]), 3, 2, GUARD, single[i]);
            expect_guard($sformatf("element %0d", single[i]), 2);
        end
        settle("single");

        // Guard from elements 0 to 31 alone, and from each other block of 32
        $display("acc_tb: guard from one block of 32 elements");
        foreach (block[i]) begin
            run_head($sformatf("elements %0d to %0d", block[i], block[i] + 31), 4, 3, 469762048,
                     block[i]);
            expect_guard($sformatf("elements %0d to %0d", block[i], block[i] + 31), 2);
        end
        settle("block");

        // Guard exponent 1 to 10 with the largest tile sums
        $display("acc_tb: guard ramp");
        foreach (ramp[i]) begin
            run_head($sformatf("ramp of %0d tiles", ramp[i]), ramp[i], 1, 32'h7FFF_FFFF, 0);
            expect_guard($sformatf("ramp of %0d tiles", ramp[i]), i + 1);
        end
        run_head("negative ramp", 65, 1, 32'h8000_0000, 0);
        expect_guard("negative ramp", 9);
        run_head("partition's largest sums", 20, 1, -469762048, 0);
        expect_guard("partition's largest sums", 5);
        run_head("65,536 tokens of 448", 256, 1, 469762048, 0);
        expect_guard("65,536 tokens of 448", 8);
        running_max = (1 << 23) - 1;
        run_head("exponent past 24 bits", 17, 1, 32'h7FFF_FFFF, 0);
        expect_guard("exponent past 24 bits", 6);
        running_max = 0;
        settle("ramp");

        // Guard with a rescale on the same tile, saturating at 32
        $display("acc_tb: guard with rescale");
        run_head("guard and shift 31", 4, 5, 32'h7FFF_FFFF, 31);
        expect_guard("guard and shift 31", 2);
        run_head("guard and shift 32", 4, 5, 32'h8000_0000, 32);
        expect_guard("guard and shift 32", 3);
        settle("rescale");

        // Weight sum alone, past the 256 tiles a head that the partition allows,
        // because W cannot reach 2^29 in fewer
        $display("acc_tb: guard from the weight sum");
        run_head("weight sum", 260, 4, 1 << 20, 5);
        expect_guard("weight sum", 1);
        settle("weight sum");

        // Reset between tiles of a head, then a new head
        $display("acc_tb: reset in a head");
        run_head("before reset", 3, 1, 32'h7FFF_FFFF, 0, 1'b0);
        settle("before reset");
        rst = 1'b1;
        idle(5);
        rst = 1'b0;
        idle(3);
        run_head("after reset", 3, 0, 28, 0);
        settle("after reset");

        $display("acc_tb: largest guard exponent %0d, largest rescale %0d", largest_guard,
                 largest_shift);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "acc_tb failed");
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "acc_tb timed out");
    end

endmodule
