// Partition guard testbench

`timescale 1ns/1ps

module kva_part_guard_tb;

    localparam int HEADS = 16;
    localparam int LATENCY = 12;
    localparam int VBASE = 23'h100000;
    localparam int GUARD = 1 << 29;
    localparam int MAX_ERRORS = 20;

    real clk_period = 1.0;
    logic clk = 1'b0;

    // Partition ports
    logic         rst_n = 1'b0;
    logic [255:0] rd_data = '0;
    logic         rd_valid = 1'b0;
    logic [4:0]   rd_tag = '0;
    logic [27:0]  req_data;
    logic         req_valid;
    logic         req_ready = 1'b0;
    logic [63:0]  bc_data = '0;
    logic [7:0]   bc_addr = '0;
    logic         bc_valid = 1'b0;
    logic         bc_sel = 1'b0;
    logic [63:0]  po_data;
    logic         po_last;
    logic         po_valid;
    logic         po_ready = 1'b0;
    logic         part_busy;
    logic         part_err;
    logic [3:0]   scan_out;

    kva_part dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rd_data   (rd_data),
        .rd_valid  (rd_valid),
        .rd_tag    (rd_tag),
        .req_data  (req_data),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .bc_data   (bc_data),
        .bc_addr   (bc_addr),
        .bc_valid  (bc_valid),
        .bc_sel    (bc_sel),
        .po_data   (po_data),
        .po_last   (po_last),
        .po_valid  (po_valid),
        .po_ready  (po_ready),
        .part_busy (part_busy),
        .part_err  (part_err),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    int          errors = 0;
    int unsigned cycle = 0;
    bit          finished = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void finish_run();
        if (!finished) begin
            finished = 1'b1;
            $display("%0d cycles", cycle);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
        if (errors >= MAX_ERRORS)
            finish_run();
    endfunction

    // Value data: 448 in one block of 32 elements, zero elsewhere. The block
    // and the sign follow the head, so that elements 0 to 31 alone raise the
    // guard in some heads.
    int tiles_of_head;

    function automatic int head_block(input int head);
        return head % 4;
    endfunction

    function automatic bit head_negative(input int head);
        return head[2];
    endfunction

    function automatic logic [255:0] cache_beat(input logic [22:0] address);
        logic [22:0] offset = address - 23'(VBASE);
        int          head;
        int          element;

        if (address < 23'(VBASE))
            return '0;
        head = int'(offset) / 1024 / tiles_of_head;
        element = (int'(offset) % 1024) / 8;
        if (element / 32 != head_block(head))
            return '0;
        return {32{head_negative(head) ? 8'hFE : 8'h7E}};
    endfunction

    // Expected records, from the accumulation rules with every weight 1
    logic [64:0] expected [$];

    function automatic int shift_signed(int value, int amount);
        if (amount >= 32)
            return (value < 0) ? -1 : 0;
        return value >>> amount;
    endfunction

    task automatic expect_step(input int length, output int guard_top);
        int          tiles = (length + 255) / 256;
        int          a [128];
        int unsigned w;
        int          g;
        bit          z;

        guard_top = 0;
        for (int h = 0; h < HEADS; h++) begin
            for (int j = 0; j < tiles; j++) begin
                int tokens = (j == tiles - 1) ? length - 256 * (tiles - 1) : 256;
                int sum = tokens * 448 * 4096;
                int unsigned weights = tokens * 4096;

                if (head_negative(h))
                    sum = -sum;
                if (j == 0) begin
                    g = 0;
                    w = weights;
                    for (int e = 0; e < 128; e++)
                        a[e] = (e / 32 == head_block(h)) ? sum : 0;
                end else begin
                    g = g + int'(z);
                    w = (w >> int'(z)) + (weights >> g);
                    for (int e = 0; e < 128; e++)
                        a[e] = shift_signed(a[e], int'(z)) +
                               ((e / 32 == head_block(h)) ? shift_signed(sum, g) : 0);
                end
                z = w >= GUARD;
                for (int e = 0; e < 128; e++)
                    z |= (a[e] >= GUARD) || (a[e] <= -GUARD);
            end
            if (g > guard_top)
                guard_top = g;
            expected.push_back({1'b0, w, 6'd0, 26'(g)});
            for (int c = 0; c < 64; c++)
                expected.push_back({c == 63, a[2*c+1], a[2*c]});
        end
    endtask

    // Controller: every request returned after a fixed latency, in order
    typedef struct {
        logic [4:0]  tag;
        logic [22:0] address;
        int unsigned due;
    } request_t;

    request_t requests [$];
    logic     req_ready_seen = 1'b0;

    always @(posedge clk) begin
        request_t entry;

        req_ready_seen <= req_ready;
        if (rst_n && req_valid && req_ready_seen) begin
            entry.tag = req_data[27:23];
            entry.address = req_data[22:0];
            entry.due = cycle + LATENCY;
            requests.push_back(entry);
        end
        rd_valid <= 1'b0;
        if (requests.size() > 0 && requests[0].due <= cycle + 1) begin
            entry = requests.pop_front();
            rd_valid <= 1'b1;
            rd_data <= cache_beat(entry.address);
            rd_tag <= entry.tag;
        end
    end

    // Record checker
    logic po_ready_seen = 1'b0;
    int   received = 0;

    always @(posedge clk) begin
        logic [64:0] want;

        po_ready_seen <= po_ready;
        if (rst_n && part_err)
            fail("unexpected tag error");
        if (rst_n && po_valid && po_ready_seen) begin
            if (expected.size() == 0) begin
                fail($sformatf("record word %h not expected", po_data));
            end else begin
                want = expected.pop_front();
                if ({po_last, po_data} !== want)
                    fail($sformatf("record word %0d (head %0d) is %b %h, expected %b %h", received,
                                   received / 65, po_last, po_data, want[64], want[63:0]));
            end
            received++;
        end
    end

    // Query and configuration of a step, with SCALE 0 so that every weight is 1
    task automatic send_step(input int length);
        for (int a = 0; a < 256; a++) begin
            @(posedge clk);
            bc_valid <= 1'b1;
            bc_sel <= 1'b0;
            bc_addr <= 8'(a);
            bc_data <= {8{8'h38}};
        end
        @(posedge clk);
        bc_sel <= 1'b1;
        bc_addr <= 8'd0;
        bc_data <= {32'd0, 15'd0, 17'(length)};
        @(posedge clk);
        bc_addr <= 8'd1;
        bc_data <= {9'd0, 23'(VBASE), 9'd0, 23'd0};
        @(posedge clk);
        bc_valid <= 1'b0;
    endtask

    task automatic run_step(input int length, input int guard);
        int          guard_top;
        int unsigned start = cycle;

        tiles_of_head = (length + 255) / 256;
        expect_step(length, guard_top);
        if (guard_top != guard)
            fail($sformatf("step of %0d tokens reaches guard exponent %0d, not %0d", length,
                           guard_top, guard));
        $display("step of %0d tokens a head, guard exponent up to %0d", length, guard_top);
        send_step(length);
        while (expected.size() != 0 && !finished)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (part_busy)
            fail("part_busy still high after the records");
        $display("step done in %0d cycles, %0d record words", cycle - start, received);
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        $display("guard bench, clk %.3f ns", clk_period);
        fork
            forever #(clk_period / 2.0) clk = ~clk;
        join_none

        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        req_ready <= 1'b1;
        po_ready <= 1'b1;
        repeat (10) @(posedge clk);

        // Three tiles a head raise the guard once, twenty take it to 5
        run_step(513, 1);
        run_step(4865, 5);
        if (requests.size() != 0)
            fail($sformatf("%0d requests not returned", requests.size()));
        finish_run();
    end

    // Watchdog
    initial begin
        #1;
        while (cycle < 1500000)
            @(posedge clk);
        fail("watchdog: run longer than 1500000 cycles");
        finish_run();
    end

endmodule
