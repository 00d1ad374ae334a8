// Pass walker unit testbench

module pass_walker_tb;

    localparam int HEADS = 16;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    logic       start = 1'b0;
    logic [7:0] tiles_m1 = '0;
    logic [7:0] last_m1 = '0;
    logic       advance = 1'b0;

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

    pass_walker dut (
        .clk              (clk),
        .rst              (rst),
        .start            (start),
        .tiles_m1         (tiles_m1),
        .last_m1          (last_m1),
        .advance          (advance),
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

    int passed = 0;
    int failed = 0;
    int beats = 0;
    int advance_percent = 100;

    task automatic fail(input string what);
        if (failed < 20)
            $display("FAIL %s", what);
        failed++;
    endtask

    // Golden walk over the passes and beats of a step
    int step_tiles;
    int step_last;
    int tile_count;
    int offer_tiles;
    int offer_last;

    function automatic int tile_size(input int tile);
        return (tile % step_tiles == step_tiles - 1) ? step_last : 256;
    endfunction

    function automatic int group_count(input int size);
        int groups = (size + 31) / 32;
        return (groups < 2) ? 2 : groups;
    endfunction

    // Wait for a cycle that takes a beat, with the walker idle in between
    task automatic next_beat();
        forever begin
            @(negedge clk);
            advance = ($urandom_range(0, 99) < advance_percent);
            #1;
            if (advance)
                return;
            if (key_step || value_step || step_end)
                fail($sformatf("step pulse without a beat at beat %0d", beats));
        end
    endtask

    // Check one pass beat by beat, and offer the next step with its last beat
    task automatic walk_pass(input bit is_key, input int tile, input bit next_key,
                             input bit is_final, input bit start_with_last);
        int  size = tile_size(tile);
        int  units = is_key ? size : 128;
        int  per_unit = is_key ? 4 : group_count(size);
        int  head = tile / step_tiles;
        bit  first = (tile % step_tiles) == 0;
        bit  last = (tile % step_tiles) == step_tiles - 1;
        bit  good;

        for (int u = 0; u < units; u++) begin
            for (int b = 0; b < per_unit; b++) begin
                bit unit_end = (b == per_unit - 1);
                bit pass_end = unit_end && (u == units - 1);

                next_beat();
                if (pass_end && start_with_last) begin
                    start = 1'b1;
                    tiles_m1 = 8'(offer_tiles - 1);
                    last_m1 = 8'(offer_last - 1);
                    #1;
                end
                good = active && (key == is_key) && (first_pass == (is_key && tile == 0)) &&
                       (unit_last == unit_end) && (pass_last == pass_end) &&
                       (key_step == (pass_end && next_key)) &&
                       (value_step == (pass_end && !is_key)) &&
                       (step_end == (pass_end && !is_key && is_final));
                if (is_key) begin
                    good &= (key_head == 4'(head)) && (key_parity == 1'(tile)) &&
                            (key_first_tile == first) && (key_last_tile == last) &&
                            (key_size_m1 == 8'(size - 1)) && (token == 8'(u)) && (beat == 2'(b)) &&
                            (key_final == is_final);
                end else begin
                    good &= (value_head == 4'(head)) && (value_parity == 1'(tile)) &&
                            (value_first_tile == first) && (value_last_tile == last) &&
                            (value_size_m1 == 8'(size - 1)) && (groups_m1 == 3'(per_unit - 1)) &&
                            (element == 7'(u)) && (group == 3'(b)) && (value_final == is_final);
                end
                if (good) begin
                    passed++;
                end else begin
                    fail({$sformatf("%s pass of tile %0d, unit %0d, beat %0d: ",
                                    is_key ? "key" : "value", tile, u, b),
                          $sformatf("active %b key %b first %b heads %0d %0d parities %b%b ",
                                    active, key, first_pass, key_head, value_head, key_parity,
                                    value_parity),
                          $sformatf("first %b%b last %b%b sizes %0d %0d groups %0d ",
                                    key_first_tile, value_first_tile, key_last_tile,
                                    value_last_tile, key_size_m1, value_size_m1, groups_m1),
                          $sformatf("at %0d.%0d %0d.%0d ends %b%b steps %b%b%b finals %b%b",
                                    token, beat, element, group, unit_last, pass_last, key_step,
                                    value_step, step_end, key_final, value_final)});
                end
                beats++;
            end
        end
    endtask

    // Offer a start while the walker is idle
    task automatic start_step(input int tiles, input int last_size);
        @(negedge clk);
        advance = 1'b0;
        start = 1'b1;
        tiles_m1 = 8'(tiles - 1);
        last_m1 = 8'(last_size - 1);
        @(negedge clk);
        start = 1'b0;
    endtask

    // Walk a step in the order K(0) K(1) V(0) K(2) V(1) ... K(T-1) V(T-2) V(T-1)
    task automatic walk_step(input int tiles, input int last_size, input int next_tiles,
                             input int next_last, input int stop_after);
        int passes = 0;

        step_tiles = tiles;
        step_last = last_size;
        tile_count = HEADS * tiles;
        $display("pass_walker_tb: step of %0d tiles a head, last tile %0d tokens, %0d%% beats",
                 tiles, last_size, advance_percent);

        walk_pass(1'b1, 0, 1'b1, tile_count == 1, 1'b0);
        for (int i = 1; i < tile_count; i++) begin
            if (stop_after > 0 && passes >= stop_after)
                return;
            walk_pass(1'b1, i, 1'b0, i == tile_count - 1, 1'b0);
            walk_pass(1'b0, i - 1, i + 1 < tile_count, 1'b0, 1'b0);
            passes += 2;
        end

        offer_tiles = next_tiles;
        offer_last = next_last;
        walk_pass(1'b0, tile_count - 1, 1'b0, 1'b1, next_tiles > 0);

        @(negedge clk);
        advance = 1'b0;
        start = 1'b0;
        #1;
        if (active != (next_tiles > 0))
            fail($sformatf("active %b after the last beat", active));
        $display("pass_walker_tb: %0d beats, %0d passed, %0d failed", beats, passed, failed);
    endtask

    initial begin
        $display("pass_walker_tb: reset");
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        #1;
        if (active)
            fail("active after reset");

        // Short steps, partial and whole last tiles
        start_step(1, 1);
        walk_step(1, 1, 0, 0, 0);
        advance_percent = 70;
        start_step(1, 256);
        walk_step(1, 256, 0, 0, 0);
        start_step(2, 33);
        walk_step(2, 33, 3, 200, 0);
        walk_step(3, 200, 1, 64, 0);
        walk_step(1, 64, 0, 0, 0);
        advance_percent = 100;
        start_step(1, 65);
        walk_step(1, 65, 1, 13, 0);
        walk_step(1, 13, 0, 0, 0);

        // Tile counters past bit 5 and up to bit 7
        start_step(33, 1);
        walk_step(33, 1, 0, 0, 0);
        advance_percent = 90;
        start_step(34, 97);
        walk_step(34, 97, 0, 0, 0);
        advance_percent = 100;
        start_step(256, 256);
        walk_step(256, 256, 0, 0, 2 * 256 + 6);

        // Reset in the middle of a step
        @(negedge clk);
        rst = 1'b1;
        advance = 1'b0;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        #1;
        if (active)
            fail("active after a reset in a step");
        start_step(2, 256);
        walk_step(2, 256, 0, 0, 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "pass_walker_tb failed");
        $finish;
    end

    // Watchdog
    initial begin
        #200000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "pass_walker_tb timed out");
    end

endmodule
