// Partition smoke testbench

module kva_part_tb;

    localparam int MAX_STEPS   = 8;
    localparam int MAX_RECORDS = 32768;

    logic clk = 1'b0;

    always #1 clk = ~clk;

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

    kva_part u_dut (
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

    // Case setup: seed, class, channel, steps, then scale, len, kbase and
    // vbase of each step
    logic [31:0] setup [0:3 + 4 * MAX_STEPS];
    logic [64:0] expect_word [0:MAX_RECORDS-1];
    int          expect_count;
    int unsigned seed;
    int unsigned data_class;
    int unsigned channel;
    int          steps;
    int          latency_min;
    int          latency_max;
    int          ready_percent;
    int          bad_tag;
    int          timeout;
    int          reset_at;

    // Test data generator
    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic logic [7:0] class_byte(input logic [31:0] x, input logic cache);
        logic [3:0] exponent;
        logic       sign;
        if (data_class == 1) begin
            return x[15:8];
        end
        exponent = 4'((data_class == 2) ? 9 : 4) + 4'(x[3:1] % 3'd6);
        sign     = (data_class == 2) ? cache : x[0];
        return {sign, exponent, x[6:4]};
    endfunction

    // Class 9 is a pattern of this bench that drives the guard: every cache
    // byte is 448 with the sign of address bit 3, and every query byte is 1
    function automatic logic [255:0] cache_beat(input logic [22:0] address);
        logic [31:0]  inner;
        logic [255:0] beat;
        if (data_class == 9) begin
            return {32{address[3] ? 8'hFE : 8'h7E}};
        end
        inner = mix((channel << 24) ^ 32'(address));
        for (int i = 0; i < 32; i++) begin
            beat[8*i +: 8] = class_byte(mix(seed ^ inner ^ (32'(i) * 32'h9E3779B9)), 1'b1);
        end
        return beat;
    endfunction

    function automatic logic [63:0] query_word(input int step, input int index);
        logic [31:0] inner;
        logic [63:0] word;
        if (data_class == 9) begin
            return {8{8'h38}};
        end
        inner = mix((32'(8 + step) << 24) ^ 32'(index));
        for (int i = 0; i < 8; i++) begin
            word[8*i +: 8] = class_byte(mix(seed ^ inner ^ (32'(i) * 32'h9E3779B9)), 1'b0);
        end
        return word;
    endfunction

    // Cycle count
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Controller model: beats in request order, each at least latency_min
    // and at most latency_max cycles after its request
    typedef struct {
        logic [4:0]  tag;
        logic [22:0] address;
        longint      due;
    } request_t;

    request_t requests[$];
    logic     req_ready_seen = 1'b0;
    longint   last_due = 0;
    int       request_total = 0;
    int       beat_total = 0;
    longint   first_request_cycle = -1;
    longint   last_beat_cycle = 0;

    always @(posedge clk) begin
        request_t entry;
        int       latency;

        req_ready_seen <= req_ready;
        req_ready      <= ($urandom_range(99) < ready_percent);

        // Take a request
        if (rst_n & req_valid & req_ready_seen) begin
            if (first_request_cycle < 0) begin
                first_request_cycle = cycle;
            end
            // A slow beat now and then bunches the ones behind it
            if ($urandom_range(99) < 3) begin
                latency = latency_max;
            end else begin
                latency = $urandom_range(latency_max, latency_min);
            end
            entry.tag     = req_data[27:23];
            entry.address = req_data[22:0];
            entry.due     = cycle + latency;
            if (entry.due <= last_due) begin
                entry.due = last_due + 1;
            end
            last_due = entry.due;
            requests.push_back(entry);
            request_total++;
        end

        // Return a beat
        rd_valid <= 1'b0;
        if ((requests.size() > 0) && (requests[0].due <= cycle + 1)) begin
            entry = requests.pop_front();
            rd_valid <= 1'b1;
            rd_data  <= cache_beat(entry.address);
            rd_tag   <= (beat_total == bad_tag) ? ~entry.tag : entry.tag;
            beat_total++;
            last_beat_cycle = cycle + 1;
        end
    end

    // Record checker: a word moves when valid is high and the ready seen
    // by the partition, one cycle old, is high
    logic po_ready_seen = 1'b0;
    int   received = 0;
    int   errors = 0;
    int   records = 0;
    int   tag_errors = 0;
    longint last_record_cycle = 0;

    always @(posedge clk) begin
        po_ready_seen <= po_ready;
        po_ready      <= ($urandom_range(99) < ready_percent);
        if (rst_n & part_err) begin
            tag_errors++;
        end
        if (rst_n & po_valid & po_ready_seen) begin
            if (received >= expect_count) begin
                $display("ERROR cycle %0d: extra record word %h", cycle, po_data);
                errors++;
            end else if ({po_last, po_data} !== expect_word[received]) begin
                if (errors < 10) begin
                    $display("ERROR cycle %0d: word %0d is %0d %h, expected %0d %h", cycle, received,
                             po_last, po_data, expect_word[received][64], expect_word[received][63:0]);
                end
                errors++;
            end
            if (po_last) begin
                records++;
                last_record_cycle = cycle;
            end
            received++;
        end
    end

    // Pin timing of the last step: configuration to first request, last
    // beat of V(T-2) to first request of V(T-1), last beat to last record word
    longint config_cycle = 0;
    longint load_request_cycle = -1;
    longint conv_beat_cycle = 0;
    longint conv_request_cycle = 0;
    int     last_step_beats = 0;
    int     last_value_beats = 0;
    int     beats_before = 0;
    int     pin_requests = 0;
    int     pin_beats = 0;
    longint pin_beat_cycle = 0;

    always @(posedge clk) begin
        if (bc_valid & bc_sel & (bc_addr == 8'd1)) begin
            config_cycle       = cycle;
            load_request_cycle = -1;
            beats_before       = pin_requests;
        end
        if (req_valid & req_ready_seen & rst_n) begin
            if (load_request_cycle < 0) begin
                load_request_cycle = cycle;
            end
            if (pin_requests == beats_before + last_step_beats - last_value_beats) begin
                conv_request_cycle = cycle;
            end
            pin_requests++;
        end
        if (rd_valid) begin
            pin_beat_cycle = cycle;
            if (pin_beats == beats_before + last_step_beats - last_value_beats - 1) begin
                conv_beat_cycle = cycle;
            end
            pin_beats++;
        end
    end

    // Beats of a step, and of its last value pass
    task automatic step_beats(input int length, output int beats, output int last_beats);
        int tiles;
        int size;
        int groups;
        beats      = 0;
        last_beats = 0;
        if (length > 65536) length = 65536;
        tiles = (length + 255) / 256;
        for (int j = 0; j < tiles; j++) begin
            size   = (j == tiles - 1) ? length - 256 * (tiles - 1) : 256;
            groups = ((size + 31) / 32 < 2) ? 2 : (size + 31) / 32;
            beats += 16 * (4 * size + 128 * groups);
            last_beats = 128 * groups;
        end
    endtask

    // Query and configuration of a step
    task automatic send_word(input logic sel, input logic [7:0] addr, input logic [63:0] data);
        @(posedge clk);
        bc_valid <= 1'b1;
        bc_sel   <= sel;
        bc_addr  <= addr;
        bc_data  <= data;
        @(posedge clk);
        bc_valid <= 1'b0;
    endtask

    task automatic send_step(input int step);
        logic [31:0] scale;
        logic [31:0] length;
        logic [31:0] kbase;
        logic [31:0] vbase;
        scale  = setup[4 + 4 * step];
        length = setup[5 + 4 * step];
        kbase  = setup[6 + 4 * step];
        vbase  = setup[7 + 4 * step];
        step_beats(int'(length[16:0]), last_step_beats, last_value_beats);
        for (int a = 0; a < 256; a++) begin
            @(posedge clk);
            bc_valid <= 1'b1;
            bc_sel   <= 1'b0;
            bc_addr  <= 8'(a);
            bc_data  <= query_word(step, a);
        end
        send_word(1'b1, 8'd0, {16'd0, scale[15:0], 15'd0, length[16:0]});
        send_word(1'b1, 8'd1, {9'd0, vbase[22:0], 9'd0, kbase[22:0]});
        $display("kva_part_tb: step %0d configured at cycle %0d (len %0d, scale %0d)",
                 step, cycle, length, scale);
    endtask

    // Hold the internal reset from time zero, before the reset register has
    // taken rst_n, so that the assertions see no random state
    initial begin
        force u_dut.rst = 1'b1;
        repeat (2) @(posedge clk);
        release u_dut.rst;
    end

    initial begin
        string setup_file;
        string expect_file;

        if (!$value$plusargs("setup=%s", setup_file) || !$value$plusargs("expect=%s", expect_file)) begin
            $display("ERROR: +setup= and +expect= are required");
            $finish;
        end
        if (!$value$plusargs("latency_min=%d", latency_min)) latency_min = 8;
        if (!$value$plusargs("latency_max=%d", latency_max)) latency_max = 256;
        if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 90;
        if (!$value$plusargs("bad_tag=%d", bad_tag)) bad_tag = -1;
        if (!$value$plusargs("timeout=%d", timeout)) timeout = 2000000;
        if (!$value$plusargs("count=%d", expect_count)) expect_count = 0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;

        $readmemh(setup_file, setup);
        $readmemh(expect_file, expect_word, 0, expect_count - 1);
        seed       = setup[0];
        data_class = setup[1];
        channel    = setup[2];
        steps      = int'(setup[3]);
        $display("kva_part_tb: seed %0d class %0d channel %0d, %0d steps, %0d record words, latency %0d..%0d",
                 seed, data_class, channel, steps, expect_count, latency_min, latency_max);

        // Reset
        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        repeat (10) @(posedge clk);

        // Abandon a first run of the steps with a core reset, long enough for
        // every outstanding beat to come back and be dropped
        if (reset_at > 0) begin
            send_step(0);
            while (cycle < reset_at) @(posedge clk);
            rst_n <= 1'b0;
            repeat (320) @(posedge clk);
            if (requests.size() != 0) begin
                $display("ERROR: %0d requests outstanding after the reset", requests.size());
                errors++;
            end
            received = 0;
            records  = 0;
            rst_n <= 1'b1;
            repeat (10) @(posedge clk);
            $display("kva_part_tb: reset from cycle %0d to %0d", reset_at, cycle);
        end

        // Steps, each sent once the partition is no longer busy
        for (int step = 0; step < steps; step++) begin
            send_step(step);
            repeat (8) @(posedge clk);
            while (part_busy) @(posedge clk);
        end
    end

    // Finish once every record word has arrived
    initial begin
        @(posedge rst_n);
        if (reset_at > 0) begin
            @(posedge rst_n);
        end
        while ((received < expect_count) && (cycle < timeout)) @(posedge clk);
        repeat (400) @(posedge clk);
        if (received < expect_count) begin
            $display("ERROR: timeout with %0d of %0d record words", received, expect_count);
            errors++;
        end
        if (requests.size() != 0) begin
            $display("ERROR: %0d requests not returned", requests.size());
            errors++;
        end
        if (tag_errors != ((bad_tag >= 0) ? 1 : 0)) begin
            $display("ERROR: %0d tag errors flagged", tag_errors);
            errors++;
        end
        if (part_busy) begin
            $display("ERROR: part_busy still high");
            errors++;
        end
        $display("kva_part_tb: %0d requests, %0d beats, %0d records, %0d words, first request cycle %0d, last beat cycle %0d, last record cycle %0d",
                 request_total, beat_total, records, received, first_request_cycle, last_beat_cycle, last_record_cycle);
        if ((steps == 1) && (latency_min == latency_max) && (ready_percent == 100) && (last_step_beats > 0)) begin
            $display("kva_part_tb: last step at the pins: configuration to first request %0d, V(T-2) last beat to V(T-1) first request %0d, last beat to last record word %0d cycles",
                     load_request_cycle - config_cycle, conv_request_cycle - conv_beat_cycle,
                     last_record_cycle - pin_beat_cycle);
        end
        $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
        $finish;
    end

endmodule
