// IMPOST-KVA top-level testbench

`timescale 1ns/1ps

module kva_top_tb;

    localparam int CHANNELS = 8;
    localparam int QUERY_WORDS = 256;
    localparam int RESULT_WORDS = 512;
    localparam int STEP_WORDS = 1052;
    localparam int SLOTS = 4;
    localparam int SLOT_WORDS = 8192;
    localparam int MAX_JOBS = 32;
    localparam int RETURN_LIMIT = 256;
    localparam int CORE_RESET_CYCLES = 320;
    localparam int REG_RESET_CYCLES = 8;
    localparam int SYNC_EDGES = 3;
    localparam int REG_BUDGET = 12;
    localparam int IDLE_LIMIT = 30000;
    localparam int STEP_TIME_TOLERANCE = 16;
    localparam int RELEASE_PHASES = 24;
    localparam int RESULT_HOLD_CYCLES = 1000;

    // Step time constants from the specification, section Step time
    localparam int C_LOAD = 265;
    localparam int C_CONV_BASE = 9;
    localparam int C_DRAIN = 195;

    localparam logic [31:0] CASE_MAGIC = 32'h4B564341;
    localparam logic [31:0] ID_VALUE = 32'h4B564120;
    localparam logic [31:0] SCALE_RESET = 32'h0000_8294;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h04;
    localparam logic [7:0] ADDR_EMPTY = 8'h08;
    localparam logic [7:0] ADDR_SCALE = 8'h0C;

    typedef enum int {LAT_CONST, LAT_RANDOM, LAT_BUNCHED, LAT_SPACED} lat_mode_t;
    typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTY} ready_mode_t;
    typedef enum int {RES_ALWAYS, RES_RANDOM, RES_STALLS} res_mode_t;
    typedef enum int {CMD_IDLE, CMD_PENDING, CMD_RAISED, CMD_DONE, CMD_DROPPED} cmd_state_t;

    typedef struct packed {
        logic [31:0] accept;
        logic [31:0] due;
        logic [7:0]  job;
        logic [4:0]  tag;
        logic [22:0] addr;
    } pending_t;

    // DUT ports
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    logic [255:0] rd_data [CHANNELS] = '{default: '0};
    logic rd_valid [CHANNELS] = '{default: 1'b0};
    logic [4:0] rd_tag [CHANNELS] = '{default: '0};
    logic [27:0] req_data [CHANNELS];
    logic req_valid [CHANNELS];
    logic req_ready [CHANNELS] = '{default: 1'b0};

    logic [63:0] q_data = '0;
    logic q_valid = 1'b0;
    logic q_ready;
    logic [63:0] res_data;
    logic res_valid;
    logic res_ready = 1'b0;

    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;

    logic scan_en = 1'b0;
    logic [40:0] scan_in = '0;
    logic [40:0] scan_out;

    kva_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .pc0_rd_data    (rd_data[0]),
        .pc0_rd_valid   (rd_valid[0]),
        .pc0_rd_tag     (rd_tag[0]),
        .pc0_req_data   (req_data[0]),
        .pc0_req_valid  (req_valid[0]),
        .pc0_req_ready  (req_ready[0]),
        .pc1_rd_data    (rd_data[1]),
        .pc1_rd_valid   (rd_valid[1]),
        .pc1_rd_tag     (rd_tag[1]),
        .pc1_req_data   (req_data[1]),
        .pc1_req_valid  (req_valid[1]),
        .pc1_req_ready  (req_ready[1]),
        .pc2_rd_data    (rd_data[2]),
        .pc2_rd_valid   (rd_valid[2]),
        .pc2_rd_tag     (rd_tag[2]),
        .pc2_req_data   (req_data[2]),
        .pc2_req_valid  (req_valid[2]),
        .pc2_req_ready  (req_ready[2]),
        .pc3_rd_data    (rd_data[3]),
        .pc3_rd_valid   (rd_valid[3]),
        .pc3_rd_tag     (rd_tag[3]),
        .pc3_req_data   (req_data[3]),
        .pc3_req_valid  (req_valid[3]),
        .pc3_req_ready  (req_ready[3]),
        .pc4_rd_data    (rd_data[4]),
        .pc4_rd_valid   (rd_valid[4]),
        .pc4_rd_tag     (rd_tag[4]),
        .pc4_req_data   (req_data[4]),
        .pc4_req_valid  (req_valid[4]),
        .pc4_req_ready  (req_ready[4]),
        .pc5_rd_data    (rd_data[5]),
        .pc5_rd_valid   (rd_valid[5]),
        .pc5_rd_tag     (rd_tag[5]),
        .pc5_req_data   (req_data[5]),
        .pc5_req_valid  (req_valid[5]),
        .pc5_req_ready  (req_ready[5]),
        .pc6_rd_data    (rd_data[6]),
        .pc6_rd_valid   (rd_valid[6]),
        .pc6_rd_tag     (rd_tag[6]),
        .pc6_req_data   (req_data[6]),
        .pc6_req_valid  (req_valid[6]),
        .pc6_req_ready  (req_ready[6]),
        .pc7_rd_data    (rd_data[7]),
        .pc7_rd_valid   (rd_valid[7]),
        .pc7_rd_tag     (rd_tag[7]),
        .pc7_req_data   (req_data[7]),
        .pc7_req_valid  (req_valid[7]),
        .pc7_req_ready  (req_ready[7]),
        .q_data         (q_data),
        .q_valid        (q_valid),
        .q_ready        (q_ready),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Run settings
    string test_name = "workload";
    string lat_setting = "mixed";
    int unsigned seed = 1;
    real clk_period = 1.0;
    real reg_period = 4.0;
    real reg_offset = 1.3;
    bit run_finished = 1'b0;
    int errors = 0;
    int max_errors = 20;

    int unsigned cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
        if (errors >= max_errors && !run_finished) begin
            run_finished = 1'b1;
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    task automatic finish_run();
        if (!run_finished) begin
            run_finished = 1'b1;
            $display("FIGURE cycles %0d", cycle);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    // Reset edge counters
    int rst_low_edges = 0;
    int rst_high_edges = 0;
    int unsigned rst_fall_cycle = 0;
    int unsigned rst_rise_cycle = 0;
    int reg_low_edges = 0;
    int reg_high_edges = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            rst_high_edges <= rst_high_edges + 1;
            rst_low_edges <= 0;
            if (rst_high_edges == 0)
                rst_rise_cycle <= cycle;
        end else begin
            rst_low_edges <= rst_low_edges + 1;
            rst_high_edges <= 0;
            if (rst_low_edges == 0)
                rst_fall_cycle <= cycle;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_rst_n) begin
            reg_high_edges <= reg_high_edges + 1;
            reg_low_edges <= 0;
        end else begin
            reg_low_edges <= reg_low_edges + 1;
            reg_high_edges <= 0;
        end
    end

    // Outputs are judged only once the reset has passed the two-stage synchronizer
    function automatic bit core_quiet();
        return (!rst_n && rst_low_edges >= SYNC_EDGES) || (rst_n && rst_high_edges < SYNC_EDGES);
    endfunction

    // Test data
    function automatic logic [31:0] mix(logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic logic [7:0] class_byte(int data_class, logic [31:0] x, bit cache);
        logic [3:0] exponent;
        if (data_class == 1)
            return x[15:8];
        if (data_class == 2) begin
            exponent = 4'(9 + int'(x[3:1]) % 6);
            return {cache, exponent, x[6:4]};
        end
        exponent = 4'(4 + int'(x[3:1]) % 6);
        return {x[0], exponent, x[6:4]};
    endfunction

    function automatic logic [255:0] cache_beat(int data_class, logic [31:0] data_seed, int channel, logic [22:0] address);
        logic [31:0] inner;
        logic [31:0] word;
        logic [255:0] beat;
        inner = data_seed ^ mix((32'(channel) << 24) ^ 32'(address));
        for (int w = 0; w < 8; w++) begin
            for (int i = 0; i < 4; i++)
                word[8*i +: 8] = class_byte(data_class, mix(inner ^ (32'(4 * w + i) * 32'h9E3779B9)), 1'b1);
            beat[32*w +: 32] = word;
        end
        return beat;
    endfunction

    function automatic logic [63:0] query_word(int data_class, logic [31:0] data_seed, int step, int word);
        logic [31:0] inner;
        logic [63:0] value;
        inner = data_seed ^ mix((32'(8 + step) << 24) ^ 32'(word));
        for (int i = 0; i < 8; i++)
            value[8*i +: 8] = class_byte(data_class, mix(inner ^ (32'(i) * 32'h9E3779B9)), 1'b0);
        return value;
    endfunction

    // Idle read data changes every cycle, so a beat taken without rd_valid shows up in the results
    function automatic logic [255:0] noise_beat();
        return {8{$urandom}};
    endfunction

    // Case files
    logic [31:0] case_mem [SLOTS * SLOT_WORDS];
    int slot_class [SLOTS] = '{default: 0};
    logic [31:0] slot_seed [SLOTS] = '{default: '0};
    int slot_steps [SLOTS] = '{default: 0};
    string slot_name [SLOTS];

    task automatic load_case(int slot, string name);
        string path;
        int base;
        base = slot * SLOT_WORDS;
        path = $sformatf("tests/cases/%s.hex", name);
        for (int i = 0; i < SLOT_WORDS; i++)
            case_mem[base + i] = '0;
        $readmemh(path, case_mem, base);
        slot_name[slot] = name;
        if (case_mem[base] !== CASE_MAGIC) begin
            fail($sformatf("case file %s is missing or has no header", path));
            finish_run();
            return;
        end
        slot_steps[slot] = int'(case_mem[base + 1]);
        slot_class[slot] = int'(case_mem[base + 2]);
        slot_seed[slot] = case_mem[base + 3];
        if (slot_steps[slot] < 1 || 4 + slot_steps[slot] * STEP_WORDS > SLOT_WORDS || slot_class[slot] > 2) begin
            fail($sformatf("case file %s has a bad header", path));
            finish_run();
        end
        $display("case %s: %0d step(s), data class %0d, seed %0d", name, slot_steps[slot], slot_class[slot], slot_seed[slot]);
    endtask

    // Steps under test
    int num_jobs = 0;
    int job_slot [MAX_JOBS] = '{default: 0};
    int job_step [MAX_JOBS] = '{default: 0};
    int job_base [MAX_JOBS] = '{default: 0};
    int job_class [MAX_JOBS] = '{default: 0};
    logic [31:0] job_seed [MAX_JOBS] = '{default: '0};
    logic [31:0] job_scale [MAX_JOBS] = '{default: '0};
    int job_len [MAX_JOBS][CHANNELS];
    logic [31:0] job_kbase [MAX_JOBS][CHANNELS];
    logic [31:0] job_vbase [MAX_JOBS][CHANNELS];
    logic [15:0] job_empty [MAX_JOBS] = '{default: '0};
    logic [7:0] job_nan [MAX_JOBS] = '{default: '0};
    int job_beats [MAX_JOBS][CHANNELS];
    bit job_cfg_done [MAX_JOBS] = '{default: 1'b0};
    int unsigned job_cfg_cycle [MAX_JOBS] = '{default: 0};
    bit job_started [MAX_JOBS] = '{default: 1'b0};
    int job_hold_word [MAX_JOBS] = '{default: -1};
    bit job_done [MAX_JOBS] = '{default: 1'b0};
    bit job_abandoned [MAX_JOBS] = '{default: 1'b0};
    int unsigned job_start_cycle [MAX_JOBS] = '{default: 0};
    int unsigned job_end_cycle [MAX_JOBS] = '{default: 0};
    int job_requests [MAX_JOBS][CHANNELS];
    bit job_requested [MAX_JOBS][CHANNELS];

    function automatic void clear_jobs();
        for (int j = 0; j < MAX_JOBS; j++) begin
            for (int k = 0; k < CHANNELS; k++) begin
                job_len[j][k] = 0;
                job_kbase[j][k] = '0;
                job_vbase[j][k] = '0;
                job_beats[j][k] = 0;
                job_requests[j][k] = 0;
                job_requested[j][k] = 1'b0;
            end
        end
    endfunction

    function automatic int groups_of(int tokens);
        return (tokens + 31) / 32 < 2 ? 2 : (tokens + 31) / 32;
    endfunction

    function automatic int tiles_of(int len);
        return (len + 255) / 256;
    endfunction

    function automatic int tile_tokens(int len, int tile);
        int ntiles;
        ntiles = tiles_of(len);
        return (tile % ntiles == ntiles - 1) ? len - 256 * (ntiles - 1) : 256;
    endfunction

    function automatic int beats_of(int len);
        int total;
        int tokens;
        total = 0;
        for (int j = 0; j < tiles_of(len); j++) begin
            tokens = tile_tokens(len, j);
            total += 4 * tokens + 128 * groups_of(tokens);
        end
        return 16 * total;
    endfunction

    function automatic int clamp_len(logic [31:0] value);
        return value[16:0] > 17'h10000 ? 65536 : int'(value[16:0]);
    endfunction

    function automatic string pick(bit condition, string if_true, string if_false);
        if (condition)
            return if_true;
        return if_false;
    endfunction

    function automatic string job_name(int j);
        return $sformatf("%s step %0d", slot_name[job_slot[j]], job_step[j]);
    endfunction

    function automatic int new_job(int slot, int step);
        int j;
        int base;
        int most;
        logic [31:0] nan_word;
        j = num_jobs;
        num_jobs++;
        if (j >= MAX_JOBS || step >= slot_steps[slot]) begin
            fail("bench: step table overflow or step beyond the case");
            return 0;
        end
        base = slot * SLOT_WORDS + 4 + step * STEP_WORDS;
        job_slot[j] = slot;
        job_step[j] = step;
        job_base[j] = base;
        job_class[j] = slot_class[slot];
        job_seed[j] = slot_seed[slot];
        job_scale[j] = case_mem[base] & 32'hFFFF;
        most = 0;
        for (int k = 0; k < CHANNELS; k++) begin
            job_len[j][k] = clamp_len(case_mem[base + 1 + k]);
            job_kbase[j][k] = case_mem[base + 9 + k] & 32'h7F_FFFF;
            job_vbase[j][k] = case_mem[base + 17 + k] & 32'h7F_FFFF;
            job_beats[j][k] = beats_of(job_len[j][k]);
            job_requests[j][k] = 0;
            job_requested[j][k] = 1'b0;
            if (job_beats[j][k] > most)
                most = job_beats[j][k];
        end
        job_empty[j] = case_mem[base + 25][15:0];
        // The NaN word is taken either as STATUS[15:8] in place or as its 8 bits alone
        nan_word = case_mem[base + 26];
        job_nan[j] = nan_word > 32'hFF ? nan_word[15:8] : nan_word[7:0];
        if (most != int'(case_mem[base + 27]))
            fail($sformatf("%s: case file gives %0d read beats, the layout gives %0d", job_name(j), case_mem[base + 27], most));
        job_cfg_done[j] = 1'b0;
        job_started[j] = 1'b0;
        job_done[j] = 1'b0;
        job_abandoned[j] = 1'b0;
        return j;
    endfunction

    // Expected read requests
    int chan_jobs [CHANNELS][$];
    int gen_job [CHANNELS] = '{default: -1};
    int gen_pass [CHANNELS] = '{default: 0};
    int gen_index [CHANNELS] = '{default: 0};
    int gen_pass_beats [CHANNELS] = '{default: 0};
    int gen_tile [CHANNELS] = '{default: 0};
    bit gen_key [CHANNELS] = '{default: 1'b0};
    int gen_groups [CHANNELS] = '{default: 0};
    int gen_tiles [CHANNELS] = '{default: 0};

    // Pass p of a step is K(0) for p = 0, V(T-1) for p = 2T-1, K((p+1)/2) for odd p and V(p/2-1) for even p
    function automatic void gen_setup_pass(int k);
        int tiles;
        int tokens;
        tiles = 16 * gen_tiles[k];
        if (gen_pass[k] == 0) begin
            gen_key[k] = 1'b1;
            gen_tile[k] = 0;
        end else if (gen_pass[k] == 2 * tiles - 1) begin
            gen_key[k] = 1'b0;
            gen_tile[k] = tiles - 1;
        end else if (gen_pass[k] % 2 == 1) begin
            gen_key[k] = 1'b1;
            gen_tile[k] = (gen_pass[k] + 1) / 2;
        end else begin
            gen_key[k] = 1'b0;
            gen_tile[k] = gen_pass[k] / 2 - 1;
        end
        tokens = tile_tokens(job_len[gen_job[k]][k], gen_tile[k]);
        gen_groups[k] = groups_of(tokens);
        gen_pass_beats[k] = gen_key[k] ? 4 * tokens : 128 * gen_groups[k];
        gen_index[k] = 0;
    endfunction

    function automatic void gen_start(int k);
        int j;
        if (chan_jobs[k].size() == 0)
            return;
        j = chan_jobs[k].pop_front();
        gen_job[k] = j;
        gen_tiles[k] = tiles_of(job_len[j][k]);
        gen_pass[k] = 0;
        gen_setup_pass(k);
    endfunction

    function automatic logic [22:0] gen_address(int k);
        int j;
        int tile_base;
        j = gen_job[k];
        tile_base = 1024 * gen_tile[k];
        if (gen_key[k])
            return 23'(int'(job_kbase[j][k]) + tile_base + gen_index[k]);
        return 23'(int'(job_vbase[j][k]) + tile_base + 8 * (gen_index[k] / gen_groups[k]) + gen_index[k] % gen_groups[k]);
    endfunction

    function automatic void gen_advance(int k);
        int j;
        j = gen_job[k];
        job_requests[j][k]++;
        gen_index[k]++;
        if (gen_index[k] == gen_pass_beats[k]) begin
            gen_pass[k]++;
            if (gen_pass[k] == 32 * gen_tiles[k]) begin
                job_requested[j][k] = 1'b1;
                gen_job[k] = -1;
            end else begin
                gen_setup_pass(k);
            end
        end
    endfunction

    // Every key request of step j has been issued on channel k
    function automatic bit keys_issued(int j, int k);
        if (job_requested[j][k])
            return 1'b1;
        return gen_job[k] == j && gen_pass[k] >= 32 * gen_tiles[k] - 2;
    endfunction

    // Controller model
    pending_t pend [CHANNELS][$];
    lat_mode_t lat_mode [CHANNELS] = '{default: LAT_CONST};
    int lat_const [CHANNELS] = '{default: 20};
    int lat_min [CHANNELS] = '{default: 1};
    int lat_max [CHANNELS] = '{default: 8};
    int lat_long_pct [CHANNELS] = '{default: 0};
    bit bunch_open [CHANNELS] = '{default: 1'b0};
    int bunch_left [CHANNELS] = '{default: 0};
    int space_left [CHANNELS] = '{default: 0};
    int space_max [CHANNELS] = '{default: 2};
    ready_mode_t ready_mode [CHANNELS] = '{default: READY_ALWAYS};
    int ready_pct [CHANNELS] = '{default: 100};
    bit ready_state [CHANNELS] = '{default: 1'b1};
    int ready_left [CHANNELS] = '{default: 0};
    logic [4:0] tag_next [CHANNELS] = '{default: '0};
    int req_total [CHANNELS] = '{default: 0};
    int ret_total [CHANNELS] = '{default: 0};
    int ret_in_reset = 0;
    int corrupt_at [CHANNELS][$];
    int corrupted = 0;
    int unsigned prog_ctrl = 0;
    int window_first_beat [CHANNELS] = '{default: -1};
    int window_last_beat [CHANNELS] = '{default: -1};
    int unsigned window_first [CHANNELS] = '{default: 0};
    int unsigned window_last [CHANNELS] = '{default: 0};

    function automatic int pick_latency(int k);
        case (lat_mode[k])
            LAT_CONST:
                return lat_const[k];
            LAT_RANDOM:
                if ($urandom_range(0, 99) < lat_long_pct[k])
                    return $urandom_range(1, RETURN_LIMIT);
                else
                    return $urandom_range(lat_min[k], lat_max[k]);
            LAT_SPACED:
                return $urandom_range(1, 16);
            default:
                return 1;
        endcase
    endfunction

    task automatic accept_request(int k);
        logic [4:0] tag;
        logic [22:0] address;
        logic [22:0] expected;
        int j;
        int latency;
        pending_t entry;
        tag = req_data[k][27:23];
        address = req_data[k][22:0];
        prog_ctrl <= cycle;
        if (tag !== tag_next[k])
            fail($sformatf("pc%0d request %0d: tag %0d, expected %0d", k, req_total[k], tag, tag_next[k]));
        tag_next[k] = tag_next[k] + 5'd1;
        req_total[k]++;
        j = 0;
        if (gen_job[k] < 0)
            gen_start(k);
        if (gen_job[k] < 0) begin
            fail($sformatf("pc%0d request to 0x%06h with no step to serve", k, address));
        end else begin
            j = gen_job[k];
            expected = gen_address(k);
            if (address !== expected)
                fail($sformatf("pc%0d %s, %s pass of tile %0d, request %0d of the pass: address 0x%06h, expected 0x%06h",
                               k, job_name(j), pick(gen_key[k], "key", "value"), gen_tile[k], gen_index[k], address, expected));
            gen_advance(k);
        end
        latency = pick_latency(k);
        entry.accept = cycle;
        entry.due = cycle + latency - 1;
        entry.job = 8'(j);
        entry.tag = tag;
        entry.addr = address;
        pend[k].push_back(entry);
    endtask

    // A beat driven at edge e is taken by the engine at edge e + 1
    task automatic return_beat(int k);
        bit emit;
        pending_t head;
        logic [4:0] tag;
        emit = 1'b0;
        if (pend[k].size() > 0) begin
            head = pend[k][0];
            case (lat_mode[k])
                LAT_BUNCHED:
                    emit = bunch_open[k] && cycle >= head.due;
                LAT_SPACED:
                    emit = space_left[k] == 0 && cycle >= head.due;
                default:
                    emit = cycle >= head.due;
            endcase
            if (cycle >= head.accept + RETURN_LIMIT - 1)
                emit = 1'b1;
            if (cycle > head.accept + RETURN_LIMIT - 1)
                fail($sformatf("bench: pc%0d beat returned past its limit", k));
        end

        // step the bunching and spacing patterns
        if (lat_mode[k] == LAT_BUNCHED) begin
            if (bunch_left[k] == 0) begin
                bunch_open[k] = !bunch_open[k];
                bunch_left[k] = bunch_open[k] ? $urandom_range(4, 200) : $urandom_range(16, 160);
            end else begin
                bunch_left[k]--;
            end
        end
        if (space_left[k] > 0)
            space_left[k]--;

        if (emit) begin
            head = pend[k].pop_front();
            tag = head.tag;
            if (corrupt_at[k].size() > 0 && corrupt_at[k][0] == ret_total[k]) begin
                void'(corrupt_at[k].pop_front());
                tag = tag ^ 5'($urandom_range(1, 31));
                corrupted++;
            end
            if (ret_total[k] == window_first_beat[k])
                window_first[k] = cycle;
            if (ret_total[k] == window_last_beat[k])
                window_last[k] = cycle;
            ret_total[k]++;
            if (!rst_n)
                ret_in_reset++;
            if (lat_mode[k] == LAT_SPACED)
                space_left[k] = $urandom_range(1, space_max[k]);
            prog_ctrl <= cycle;
            rd_valid[k] <= 1'b1;
            rd_tag[k] <= tag;
            rd_data[k] <= cache_beat(job_class[head.job], job_seed[head.job], k, head.addr);
        end else begin
            rd_valid[k] <= 1'b0;
            rd_tag[k] <= 5'($urandom);
            rd_data[k] <= noise_beat();
        end
    endtask

    // Readies stay low in a core reset, so nothing is taken before the reset has acted
    task automatic drive_ready(int k);
        if (!rst_n)
            req_ready[k] <= 1'b0;
        else case (ready_mode[k])
            READY_RANDOM:
                req_ready[k] <= $urandom_range(0, 99) < ready_pct[k];
            READY_BURSTY: begin
                if (ready_left[k] == 0) begin
                    ready_state[k] = !ready_state[k];
                    ready_left[k] = ready_state[k] ? $urandom_range(8, 64) : $urandom_range(1, 8);
                end else begin
                    ready_left[k]--;
                end
                req_ready[k] <= ready_state[k];
            end
            default:
                req_ready[k] <= 1'b1;
        endcase
    endtask

    always @(posedge clk) begin
        for (int k = 0; k < CHANNELS; k++) begin
            if (req_valid[k] && req_ready[k])
                accept_request(k);
            return_beat(k);
            drive_ready(k);
        end
    end

    function automatic string ready_name(int k);
        case (ready_mode[k])
            READY_RANDOM: return $sformatf("req_ready high %0d%% of cycles", ready_pct[k]);
            READY_BURSTY: return "req_ready in bursts";
            default: return "req_ready always high";
        endcase
    endfunction

    task automatic setup_controller(string mode);
        string channel_mode;
        for (int k = 0; k < CHANNELS; k++) begin
            channel_mode = mode;
            if (mode == "mixed") begin
                case ($urandom_range(0, 2))
                    0: channel_mode = "random";
                    1: channel_mode = "bunched";
                    default: channel_mode = "spaced";
                endcase
            end
            if (channel_mode == "const") begin
                lat_mode[k] = LAT_CONST;
            end else if (channel_mode == "random") begin
                lat_mode[k] = LAT_RANDOM;
                lat_min[k] = $urandom_range(1, 4);
                case ($urandom_range(0, 3))
                    0: lat_max[k] = 4;
                    1: lat_max[k] = 12;
                    2: lat_max[k] = 40;
                    default: lat_max[k] = 120;
                endcase
                lat_long_pct[k] = $urandom_range(0, 4);
            end else if (channel_mode == "delayed") begin
                lat_mode[k] = LAT_RANDOM;
                lat_min[k] = 150;
                lat_max[k] = RETURN_LIMIT;
                lat_long_pct[k] = 0;
            end else if (channel_mode == "bunched") begin
                lat_mode[k] = LAT_BUNCHED;
            end else if (channel_mode == "spaced") begin
                lat_mode[k] = LAT_SPACED;
                space_max[k] = $urandom_range(1, 3);
            end else begin
                fail($sformatf("bench: unknown latency setting %s", channel_mode));
            end
            // Keep the ready duty high, so the slowest channel does not set the run time
            if (mode == "const") begin
                ready_mode[k] = READY_ALWAYS;
            end else begin
                case ($urandom_range(0, 3))
                    0, 1: ready_mode[k] = READY_ALWAYS;
                    2: ready_mode[k] = READY_RANDOM;
                    default: ready_mode[k] = READY_BURSTY;
                endcase
                ready_pct[k] = $urandom_range(85, 97);
            end
            case (lat_mode[k])
                LAT_CONST:
                    $display("pc%0d controller: constant latency %0d, %s", k, lat_const[k], ready_name(k));
                LAT_RANDOM:
                    $display("pc%0d controller: random latency %0d to %0d, %0d%% up to %0d, %s", k, lat_min[k], lat_max[k],
                             lat_long_pct[k], RETURN_LIMIT, ready_name(k));
                LAT_BUNCHED:
                    $display("pc%0d controller: bunched returns, %s", k, ready_name(k));
                default:
                    $display("pc%0d controller: returns spaced by up to %0d cycles, %s", k, space_max[k], ready_name(k));
            endcase
        end
    endtask

    // Query sender
    int q_jobs [$];
    int q_job = -1;
    int q_word = 0;
    bit q_always = 1'b1;
    int q_valid_pct = 100;
    int q_hold_word = -1;
    int q_word_gap = 0;
    int q_gap_left = 0;
    int epoch_jobs [$];
    int unsigned prog_query = 0;

    function automatic void query_started(int j);
        int previous;
        job_started[j] = 1'b1;
        job_start_cycle[j] = cycle;
        $display("%s: query taken at cycle %0d", job_name(j), cycle);
        if (!job_cfg_done[j])
            fail($sformatf("%s: first query word taken before its configuration was written", job_name(j)));
        if (epoch_jobs.size() >= 1) begin
            previous = epoch_jobs[epoch_jobs.size() - 1];
            for (int k = 0; k < CHANNELS; k++)
                if (!keys_issued(previous, k))
                    fail($sformatf("%s: query taken before pc%0d issued the key passes of %s", job_name(j), k, job_name(previous)));
        end
        if (epoch_jobs.size() >= 2) begin
            previous = epoch_jobs[epoch_jobs.size() - 2];
            for (int k = 0; k < CHANNELS; k++)
                if (!job_requested[previous][k])
                    fail($sformatf("%s: query taken while pc%0d still holds %s", job_name(j), k, job_name(previous)));
        end
        epoch_jobs.push_back(j);
        for (int k = 0; k < CHANNELS; k++) begin
            if (job_len[j][k] == 0)
                job_requested[j][k] = 1'b1;
            else
                chan_jobs[k].push_back(j);
        end
        res_jobs.push_back(j);
    endfunction

    always @(posedge clk) begin
        bit moved;
        moved = q_valid && q_ready;
        if (moved) begin
            prog_query <= cycle;
            q_gap_left = q_word_gap;
            if (q_word == 0)
                query_started(q_job);
            q_word++;
            if (q_word == QUERY_WORDS) begin
                q_job = -1;
                q_word = 0;
            end
        end

        // drop queries that a core reset cut or whose configuration it cleared
        if (rst_n && rst_high_edges == 0) begin
            if (q_job >= 0 && (q_word > 0 || job_cfg_cycle[q_job] <= rst_fall_cycle)) begin
                $display("%s: query dropped by the core reset after %0d words", job_name(q_job), q_word);
                job_abandoned[q_job] = 1'b1;
                q_job = -1;
                q_word = 0;
                moved = 1'b1;
            end
            for (int i = q_jobs.size() - 1; i >= 0; i--) begin
                if (job_cfg_cycle[q_jobs[i]] <= rst_fall_cycle) begin
                    $display("%s: query dropped by the core reset", job_name(q_jobs[i]));
                    job_abandoned[q_jobs[i]] = 1'b1;
                    q_jobs.delete(i);
                end
            end
        end

        if (!q_valid || moved) begin
            if (q_job < 0 && q_jobs.size() > 0) begin
                q_job = q_jobs.pop_front();
                q_word = 0;
            end
            // hold q_valid low between words and from q_hold_word on
            if (q_gap_left > 0) begin
                q_gap_left--;
                q_valid <= 1'b0;
                q_data <= {$urandom, $urandom};
            end else if (q_job >= 0 && q_word != q_hold_word && (q_always || $urandom_range(0, 99) < q_valid_pct)) begin
                q_valid <= 1'b1;
                q_data <= query_word(job_class[q_job], job_seed[q_job], job_step[q_job], q_word);
            end else begin
                q_valid <= 1'b0;
                q_data <= {$urandom, $urandom};
            end
        end
    end

    // Result checker
    int res_jobs [$];
    int res_word = 0;
    int res_total = 0;
    res_mode_t res_mode = RES_ALWAYS;
    int res_pct = 100;
    int res_stall_left = 0;
    bit res_stall_each_step = 1'b0;
    int res_stalls = 0;
    int res_hold_left = 0;
    int unsigned prog_result = 0;

    function automatic void step_finished(int j);
        job_end_cycle[j] = cycle;
        job_done[j] = 1'b1;
        $display("%s: last result at cycle %0d, %0d cycles after its query", job_name(j), cycle, cycle - job_start_cycle[j]);
        for (int k = 0; k < CHANNELS; k++) begin
            if (!job_requested[j][k])
                fail($sformatf("%s: pc%0d has issued %0d of %0d reads at the last result", job_name(j), k, job_requests[j][k], job_beats[j][k]));
        end
    endfunction

    task automatic take_result();
        int j;
        int index;
        logic [63:0] expected;
        prog_result <= cycle;
        res_total++;
        if (res_jobs.size() == 0) begin
            fail($sformatf("result word 0x%016h with no step outstanding", res_data));
            return;
        end
        j = res_jobs[0];
        index = job_base[j] + 28 + 2 * res_word;
        expected = {case_mem[index + 1], case_mem[index]};
        if (res_data !== expected)
            fail($sformatf("%s head %0d word %0d: result 0x%016h, expected 0x%016h", job_name(j), res_word / 32, res_word % 32, res_data, expected));
        if (res_word == 0 && res_stall_each_step)
            res_stall_left = $urandom_range(500, 1500);
        if (res_word == job_hold_word[j]) begin
            res_hold_left = RESULT_HOLD_CYCLES;
            $display("%s: res_ready held low for %0d cycles from word %0d", job_name(j), RESULT_HOLD_CYCLES, res_word);
        end
        res_word++;
        if (res_word == RESULT_WORDS) begin
            res_word = 0;
            void'(res_jobs.pop_front());
            step_finished(j);
        end
    endtask

    task automatic drive_res_ready();
        bit ready;
        case (res_mode)
            RES_RANDOM:
                ready = $urandom_range(0, 99) < res_pct;
            RES_STALLS: begin
                if (res_stall_left == 0 && $urandom_range(0, 1999) == 0)
                    res_stall_left = $urandom_range(200, 1000);
                if (res_stall_left > 0) begin
                    res_stall_left--;
                    if (res_stall_left == 0)
                        res_stalls++;
                    ready = 1'b0;
                end else begin
                    ready = $urandom_range(0, 99) < res_pct;
                end
            end
            default:
                ready = 1'b1;
        endcase
        if (res_hold_left > 0) begin
            res_hold_left--;
            ready = 1'b0;
        end
        res_ready <= ready && rst_n;
    endtask

    always @(posedge clk) begin
        if (res_valid && res_ready)
            take_result();
        drive_res_ready();
    end

    // Core reset bookkeeping, at the first edge after the release
    function automatic void core_restart();
        mirror_reset();
        for (int i = 0; i < res_jobs.size(); i++) begin
            job_abandoned[res_jobs[i]] = 1'b1;
            $display("%s: abandoned by the core reset after %0d result words", job_name(res_jobs[i]), i == 0 ? res_word : 0);
        end
        res_jobs.delete();
        res_word = 0;
        epoch_jobs.delete();
        for (int k = 0; k < CHANNELS; k++) begin
            chan_jobs[k].delete();
            gen_job[k] = -1;
            tag_next[k] = '0;
            req_total[k] = 0;
            ret_total[k] = 0;
            if (pend[k].size() != 0)
                fail($sformatf("bench: pc%0d still has %0d beats to return after the reset", k, pend[k].size()));
        end
    endfunction

    always @(posedge clk)
        if (rst_n && rst_high_edges == 0)
            core_restart();

    // Stream protocol checks
    bit req_held [CHANNELS] = '{default: 1'b0};
    logic [27:0] req_last [CHANNELS] = '{default: '0};
    bit res_held = 1'b0;
    logic [63:0] res_last = '0;

    always @(posedge clk) begin
        if (core_quiet()) begin
            if (q_ready)
                fail("q_ready high during the core reset");
            if (res_valid)
                fail("res_valid high during the core reset");
        end
        for (int k = 0; k < CHANNELS; k++) begin
            if (core_quiet() && req_valid[k])
                fail($sformatf("pc%0d_req_valid high during the core reset", k));
            if (rst_n && req_held[k] && !req_valid[k])
                fail($sformatf("pc%0d_req_valid dropped before the request was taken", k));
            else if (rst_n && req_held[k] && req_data[k] !== req_last[k])
                fail($sformatf("pc%0d_req_data changed from 0x%07h to 0x%07h before the request was taken", k, req_last[k], req_data[k]));
            req_held[k] <= rst_n && req_valid[k] && !req_ready[k];
            req_last[k] <= req_data[k];
        end
        if (rst_n && res_held && !res_valid)
            fail("res_valid dropped before the result word was taken");
        else if (rst_n && res_held && res_data !== res_last)
            fail($sformatf("res_data changed from 0x%016h to 0x%016h before the word was taken", res_last, res_data));
        res_held <= rst_n && res_valid && !res_ready;
        res_last <= res_data;
    end


    // Register port master
    cmd_state_t cmd_state = CMD_IDLE;
    bit cmd_write = 1'b0;
    logic [7:0] cmd_addr = '0;
    logic [31:0] cmd_wdata = '0;
    logic [31:0] cmd_rdata = '0;
    bit cmd_raised_in_reset = 1'b0;
    bit cmd_raised_in_core_reset = 1'b0;
    int cmd_wait = 0;
    int cmd_gap = 0;
    int unsigned cmd_raise_cycle = 0;
    int reg_latency_last = 0;
    int reg_latency_clk_last = 0;
    bit reg_ack_in_core_reset = 1'b0;
    int reg_acks = 0;
    int reg_read_latency_max = 0;
    int reg_write_latency_max = 0;
    int reg_dropped = 0;
    bit reg_lock = 1'b0;
    int unsigned prog_reg = 0;

    always @(posedge reg_clk) begin
        bit completed;
        completed = 1'b0;
        if (reg_ack) begin
            reg_acks++;
            if (!reg_rst_n && reg_low_edges < SYNC_EDGES) begin
                // the port has not seen its reset yet
            end else if (!reg_rst_n) begin
                fail("reg_ack while the register port is in reset");
            end else if (cmd_state == CMD_RAISED && reg_req) begin
                completed = 1'b1;
                cmd_rdata = reg_rdata;
                cmd_state = CMD_DONE;
                reg_latency_last = cmd_wait + 1;
                reg_latency_clk_last = cycle - cmd_raise_cycle;
                reg_ack_in_core_reset = !rst_n;
                if (cmd_raised_in_core_reset && !rst_n)
                    fail($sformatf("reg_ack during the core reset for the %s of 0x%02h raised in it", pick(cmd_write, "write", "read"), cmd_addr));
                if (cmd_write && reg_latency_last > reg_write_latency_max)
                    reg_write_latency_max = reg_latency_last;
                if (!cmd_write && reg_latency_last > reg_read_latency_max)
                    reg_read_latency_max = reg_latency_last;
                prog_reg <= cycle;
                reg_req <= 1'b0;
                reg_write <= 1'($urandom);
                reg_addr <= 8'($urandom);
                reg_wdata <= $urandom;
                cmd_gap = $urandom_range(0, 2);
            end else begin
                fail("reg_ack with no access pending");
            end
        end

        // drop an access that the port reset cuts
        if (!completed && !reg_rst_n && cmd_state == CMD_RAISED && !cmd_raised_in_reset) begin
            reg_dropped++;
            cmd_state = CMD_DROPPED;
            reg_req <= 1'b0;
            cmd_gap = 0;
            completed = 1'b1;
        end

        // count the wait outside both resets, since an access in a core reset waits for its end
        if (!completed && cmd_state == CMD_RAISED) begin
            if (reg_rst_n && rst_n)
                cmd_wait++;
            if (cmd_wait > REG_BUDGET) begin
                fail($sformatf("no reg_ack within %0d reg_clk cycles for the %s of 0x%02h", REG_BUDGET,
                               pick(cmd_write, "write", "read"), cmd_addr));
                cmd_state = CMD_DROPPED;
                reg_req <= 1'b0;
                completed = 1'b1;
            end
        end

        if (!completed) begin
            if (cmd_gap > 0) begin
                cmd_gap--;
            end else if (cmd_state == CMD_PENDING) begin
                reg_req <= 1'b1;
                reg_write <= cmd_write;
                reg_addr <= cmd_addr;
                reg_wdata <= cmd_wdata;
                cmd_state = CMD_RAISED;
                cmd_raised_in_reset = !reg_rst_n;
                cmd_raised_in_core_reset = !rst_n;
                cmd_wait = 0;
                cmd_raise_cycle = cycle;
            end
        end
    end

    task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit acked);
        while (reg_lock)
            @(posedge reg_clk);
        reg_lock = 1'b1;
        cmd_write = write;
        cmd_addr = addr;
        cmd_wdata = wdata;
        cmd_state = CMD_PENDING;
        wait (cmd_state == CMD_DONE || cmd_state == CMD_DROPPED);
        acked = cmd_state == CMD_DONE;
        rdata = cmd_rdata;
        cmd_state = CMD_IDLE;
        reg_lock = 1'b0;
    endtask

    // Register map
    logic [31:0] mirror [64];

    function automatic bit reg_writable(int index);
        return index == 3 || (index >= 4 && index < 36 && index % 4 != 3);
    endfunction

    function automatic logic [31:0] reg_field(int index, logic [31:0] data);
        if (index == 3)
            return data & 32'hFFFF;
        if (index >= 4 && index < 36 && index % 4 == 0)
            return 32'(clamp_len(data));
        if (index >= 4 && index < 36 && index % 4 != 3)
            return data & 32'h7F_FFFF;
        return '0;
    endfunction

    function automatic string reg_name(int index);
        case (index)
            0: return "ID";
            1: return "STATUS";
            2: return "EMPTY";
            3: return "SCALE";
            default:
                if (index < 36 && index % 4 == 0)
                    return $sformatf("LEN%0d", index / 4 - 1);
                else if (index < 36 && index % 4 == 1)
                    return $sformatf("KBASE%0d", index / 4 - 1);
                else if (index < 36 && index % 4 == 2)
                    return $sformatf("VBASE%0d", index / 4 - 1);
        endcase
        return $sformatf("unmapped 0x%02h", 4 * index);
    endfunction

    function automatic void mirror_reset();
        for (int i = 0; i < 64; i++)
            mirror[i] = '0;
        mirror[0] = ID_VALUE;
        mirror[3] = SCALE_RESET;
    endfunction

    task automatic reg_wr(logic [7:0] addr, logic [31:0] data);
        logic [31:0] unused;
        bit acked;
        reg_access(1'b1, addr, data, unused, acked);
        if (!acked)
            fail($sformatf("write of %s got no acknowledge", reg_name(int'(addr[7:2]))));
        else if (reg_writable(int'(addr[7:2])))
            mirror[addr[7:2]] = reg_field(int'(addr[7:2]), data);
    endtask

    task automatic reg_rd(logic [7:0] addr, output logic [31:0] data);
        bit acked;
        reg_access(1'b0, addr, '0, data, acked);
        if (!acked)
            fail($sformatf("read of %s got no acknowledge", reg_name(int'(addr[7:2]))));
    endtask

    task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string when);
        logic [31:0] value;
        reg_rd(addr, value);
        if (value !== expected)
            fail($sformatf("%s (0x%02h) %s: read 0x%08h, expected 0x%08h", reg_name(int'(addr[7:2])), addr, when, value, expected));
    endtask

    task automatic reg_expect_mirror(logic [7:0] addr, string when);
        reg_expect(addr, mirror[addr[7:2]], when);
    endtask

    // STATUS against what must and what may be set; flight -1 leaves bit 16 unchecked
    logic [7:0] tag_expect = '0;

    task automatic check_status(logic [7:0] nan_must, logic [7:0] nan_may, int flight, string when, output logic [31:0] value);
        reg_rd(ADDR_STATUS, value);
        if (value[31:17] != '0)
            fail($sformatf("STATUS %s: 0x%08h has reserved bits set", when, value));
        if (flight >= 0 && value[16] != flight[0])
            fail($sformatf("STATUS %s: step-in-flight bit %0d, expected %0d", when, value[16], flight));
        if ((value[15:8] & nan_must) != nan_must || (value[15:8] & ~(nan_must | nan_may)) != '0)
            fail($sformatf("STATUS %s: NaN bits 0x%02h, expected 0x%02h", when, value[15:8], nan_must));
        if (value[7:0] != tag_expect)
            fail($sformatf("STATUS %s: tag-error bits 0x%02h, expected 0x%02h", when, value[7:0], tag_expect));
    endtask

    // Watchdog
    int unsigned cycle_limit = 500000;
    int step_wait_limit = 400000;

    function automatic void dump_state();
        $display("state: query %0d word %0d (%0d queued), %0d step(s) awaiting results at word %0d, q_ready %0d, res_valid %0d",
                 q_job, q_word, q_jobs.size(), res_jobs.size(), res_word, q_ready, res_valid);
        for (int k = 0; k < CHANNELS; k++)
            $display("state: pc%0d %0d requests, %0d beats returned, %0d outstanding, step %0d pass %0d index %0d, req_valid %0d",
                     k, req_total[k], ret_total[k], pend[k].size(), gen_job[k], gen_pass[k], gen_index[k], req_valid[k]);
    endfunction

    always @(posedge clk) begin
        int unsigned latest;
        latest = prog_ctrl;
        if (prog_query > latest)
            latest = prog_query;
        if (prog_result > latest)
            latest = prog_result;
        if (prog_reg > latest)
            latest = prog_reg;
        if (!run_finished && cycle > latest + IDLE_LIMIT) begin
            fail($sformatf("watchdog: nothing moved for %0d cycles", IDLE_LIMIT));
            dump_state();
            finish_run();
        end
        if (!run_finished && cycle > cycle_limit) begin
            fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
            dump_state();
            finish_run();
        end
    end

    // Resets
    function automatic real clk_fraction();
        return clk_period * (0.05 + 0.9 * real'($urandom_range(0, 1000)) / 1000.0);
    endfunction

    function automatic real reg_fraction();
        return reg_period * (0.05 + 0.9 * real'($urandom_range(0, 1000)) / 1000.0);
    endfunction

    task automatic initial_reset();
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES + 10) @(posedge clk);
        #(clk_fraction());
        reg_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #(clk_fraction());
        rst_n = 1'b1;
        mirror_reset();
    endtask

    task automatic core_reset_pulse();
        @(posedge clk);
        #(clk_fraction());
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        mirror_reset();
    endtask

    task automatic both_resets_pulse();
        #(clk_fraction());
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        fork
            #(REG_RESET_CYCLES * reg_period) reg_rst_n = 1'b1;
            #(CORE_RESET_CYCLES * clk_period) rst_n = 1'b1;
        join_none
    endtask

    // Access that a reset may cut
    bit cut_done = 1'b0;
    bit cut_acked = 1'b0;
    logic [31:0] cut_value = '0;

    task automatic start_cut_access(bit write, logic [7:0] addr, logic [31:0] data);
        while (reg_lock)
            @(posedge reg_clk);
        cut_done = 1'b0;
        fork
            begin
                reg_access(write, addr, data, cut_value, cut_acked);
                cut_done = 1'b1;
            end
        join_none
        wait (cmd_state == CMD_RAISED);
    endtask

    // Release a core reset lead ns before a reg_clk edge, and raise an access at that edge or the
    // given number of reg_clk edges before it. The access is raised away from a reg_clk edge, so the
    // master takes it up at the next one.
    task automatic reset_with_access(int early, real lead, bit write, logic [7:0] addr, logic [31:0] data);
        @(posedge clk);
        #(clk_fraction());
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
        @(posedge reg_clk);
        if (early == 0) begin
            #(reg_period - lead);
            rst_n = 1'b1;
            start_cut_access(write, addr, data);
        end else begin
            #(reg_period / 2.0);
            start_cut_access(write, addr, data);
            #(early * reg_period - lead);
            rst_n = 1'b1;
        end
        wait (cut_done);
    endtask

    // Check an access of reset_with_access
    task automatic check_reset_access(bit write, logic [7:0] addr, logic [31:0] data, string when);
        if (!cut_acked) begin
            fail($sformatf("%s of %s %s got no acknowledge", pick(write, "write", "read"), reg_name(int'(addr[7:2])), when));
        end else if (write) begin
            if (reg_writable(int'(addr[7:2])))
                mirror[addr[7:2]] = reg_field(int'(addr[7:2]), data);
            reg_expect_mirror(addr, $sformatf("written %s", when));
        end else if (cut_value !== mirror[addr[7:2]]) begin
            fail($sformatf("%s (0x%02h) read %s: 0x%08h, expected 0x%08h", reg_name(int'(addr[7:2])), addr, when, cut_value,
                           mirror[addr[7:2]]));
        end
    endtask

    // Accesses raised at the first reg_clk edge after a core reset, and in the reset, with the
    // release stepped over one reg_clk period
    task automatic release_sweep();
        real lead;
        int early;
        logic [31:0] value;
        int acks;
        for (int p = 0; p < RELEASE_PHASES; p++) begin
            lead = reg_period * (real'(p) + 0.5) / real'(RELEASE_PHASES);

            // write SCALE at the first edge
            value = 32'($urandom_range(1, 65535));
            if (value == SCALE_RESET)
                value = 32'h1234;
            reset_with_access(0, lead, 1'b1, ADDR_SCALE, value);
            check_reset_access(1'b1, ADDR_SCALE, value, $sformatf("at the first reg_clk edge, %.3f ns after a core reset", lead));

            // read ID at the first edge
            reset_with_access(0, lead, 1'b0, ADDR_ID, '0);
            check_reset_access(1'b0, ADDR_ID, '0, $sformatf("at the first reg_clk edge, %.3f ns after a core reset", lead));

            // raise an access in the reset, which is served once after it
            early = 1 + 2 * (p % 4);
            value = 32'($urandom_range(1, 65535));
            if (value == SCALE_RESET)
                value = 32'h4321;
            acks = reg_acks;
            if (p % 2 == 0)
                reset_with_access(early, lead, 1'b1, ADDR_SCALE, value);
            else
                reset_with_access(early, lead, 1'b0, ADDR_ID, '0);
            repeat (4 * REG_BUDGET) @(posedge reg_clk);
            if (reg_acks != acks + 1)
                fail($sformatf("access raised %0d reg_clk cycles before the end of a core reset got %0d acknowledges", early,
                               reg_acks - acks));
            check_reset_access(p % 2 == 0, p % 2 == 0 ? ADDR_SCALE : ADDR_ID, value,
                               $sformatf("in a core reset, raised %0d reg_clk cycles before its end", early));
        end
        $display("accesses at %0d release phases of a core reset served", RELEASE_PHASES);
    endtask

    // Steps
    task automatic wait_started(int j);
        int waited;
        waited = 0;
        while (!job_started[j] && !run_finished) begin
            @(posedge clk);
            waited++;
            if (waited > 200000) begin
                fail($sformatf("%s: query never taken", job_name(j)));
                finish_run();
            end
        end
    endtask

    task automatic wait_done(int j);
        int waited;
        waited = 0;
        while (!job_done[j] && !job_abandoned[j] && !run_finished) begin
            @(posedge clk);
            waited++;
            if (waited > step_wait_limit) begin
                fail($sformatf("%s: results never completed (%0d words of the step seen)", job_name(j), res_word));
                finish_run();
            end
        end
    endtask

    task automatic write_config(int j);
        logic [7:0] addrs [25];
        logic [31:0] values [25];
        logic [7:0] swap_addr;
        logic [31:0] swap_value;
        int other;
        addrs[0] = ADDR_SCALE;
        values[0] = job_scale[j];
        for (int k = 0; k < CHANNELS; k++) begin
            addrs[1 + 3 * k] = 8'(16 + 16 * k);
            values[1 + 3 * k] = 32'(job_len[j][k]);
            addrs[2 + 3 * k] = 8'(20 + 16 * k);
            values[2 + 3 * k] = job_kbase[j][k];
            addrs[3 + 3 * k] = 8'(24 + 16 * k);
            values[3 + 3 * k] = job_vbase[j][k];
        end
        for (int i = 24; i > 0; i--) begin
            other = $urandom_range(0, i);
            swap_addr = addrs[i];
            addrs[i] = addrs[other];
            addrs[other] = swap_addr;
            swap_value = values[i];
            values[i] = values[other];
            values[other] = swap_value;
        end
        for (int i = 0; i < 25; i++)
            if (mirror[addrs[i][7:2]] !== values[i])
                reg_wr(addrs[i], values[i]);
        job_cfg_done[j] = 1'b1;
        job_cfg_cycle[j] = cycle;
    endtask

    task automatic check_after_step(int j);
        logic [31:0] status;
        reg_expect(ADDR_EMPTY, {16'd0, job_empty[j]}, $sformatf("after %s", job_name(j)));
        check_status(job_nan[j], '0, 0, $sformatf("after %s", job_name(j)), status);
        if (status[15:0] != '0) begin
            reg_wr(ADDR_STATUS, status);
            tag_expect = '0;
            check_status('0, '0, 0, "after clearing it", status);
        end
    endtask

    task automatic run_sequential(int j);
        write_config(j);
        q_jobs.push_back(j);
        wait_started(j);
        wait_done(j);
        check_after_step(j);
    endtask

    function automatic void random_streams();
        res_mode = RES_RANDOM;
        res_pct = $urandom_range(50, 100);
        q_always = 1'b0;
        q_valid_pct = $urandom_range(30, 100);
    endfunction

    // Tests
    task automatic test_workload();
        int j;
        int tiles;
        logic [31:0] id;
        logic [31:0] status;
        real worst;
        real each;
        setup_controller("const");
        res_mode = RES_ALWAYS;
        q_always = 1'b1;
        load_case(0, "workload");
        j = new_job(0, 0);
        for (int k = 0; k < CHANNELS; k++) begin
            tiles = 16 * tiles_of(job_len[j][k]);
            if (job_len[j][k] % 256 != 0 || tiles < 32)
                fail("bench: the workload needs whole tiles and two tiles a head on every channel");
            window_first_beat[k] = 1024;
            window_last_beat[k] = (2 * tiles - 1) * 1024 - 1;
        end
        reg_rd(ADDR_ID, id);
        if (id !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));
        write_config(j);
        q_jobs.push_back(j);
        wait_started(j);
        repeat (2000) @(posedge clk);
        check_status('0, '0, 1, "during the step", status);
        reg_expect(ADDR_EMPTY, '0, "during the first step");
        wait_done(j);
        check_after_step(j);

        // measure the steady state
        worst = 0.0;
        for (int k = 0; k < CHANNELS; k++) begin
            tiles = 16 * tiles_of(job_len[j][k]);
            if (window_last[k] <= window_first[k])
                fail($sformatf("pc%0d: the throughput window was not seen", k));
            each = real'(window_last[k] - window_first[k] + 1) / real'((tiles - 1) * 256);
            $display("pc%0d: beats %0d to %0d in cycles %0d to %0d, %.4f cycles a token-head", k,
                     window_first_beat[k], window_last_beat[k], window_first[k], window_last[k], each);
            if (each > worst)
                worst = each;
        end
        $display("FIGURE token_head_cycles %.4f", worst);
        $display("FIGURE lanes %0d", id[7:0]);
    endtask

    task automatic test_lengths();
        setup_controller(lat_setting);
        random_streams();
        load_case(0, "lengths");
        for (int s = 0; s < slot_steps[0]; s++)
            run_sequential(new_job(0, s));
    endtask

    task automatic test_empty_low();
        setup_controller("mixed");
        random_streams();
        load_case(0, "empty");
        load_case(1, "low");
        load_case(2, "flat");
        run_sequential(new_job(0, 0));
        run_sequential(new_job(1, 0));

        // SCALE 0 gives every token the weight 1
        run_sequential(new_job(2, 0));
    endtask

    task automatic test_core_reset();
        int j0;
        int je;
        int js;
        int jt;
        int outstanding;
        int unsigned release_cycle;
        logic [31:0] value;
        logic [31:0] in_flight_expected;
        bit acked;
        bit served_before;
        setup_controller("delayed");
        random_streams();
        load_case(0, "back2back");
        load_case(1, "empty");
        load_case(2, "small");
        j0 = new_job(0, 0);
        je = new_job(1, 0);
        js = new_job(2, 0);
        if (job_scale[je] != SCALE_RESET)
            fail("bench: the empty case must use the reset configuration");
        for (int k = 0; k < CHANNELS; k++)
            if (job_len[je][k] != 0 || job_kbase[je][k] != '0 || job_vbase[je][k] != '0)
                fail("bench: the empty case must use the reset configuration");

        write_config(j0);
        q_jobs.push_back(j0);
        wait_started(j0);
        repeat ($urandom_range(300, 2500)) @(posedge clk);

        // read in flight when the reset falls
        in_flight_expected = mirror[9];
        start_cut_access(1'b0, 8'h24, '0);
        repeat ($urandom_range(0, 24)) @(posedge clk);
        #(clk_fraction());
        served_before = cut_done;
        rst_n = 1'b0;
        fork
            #(CORE_RESET_CYCLES * clk_period) rst_n = 1'b1;
        join_none
        outstanding = 0;
        for (int k = 0; k < CHANNELS; k++)
            outstanding += pend[k].size();
        ret_in_reset = 0;
        $display("core reset at cycle %0d, %0d beats outstanding", cycle, outstanding);
        if (outstanding == 0)
            fail("bench: no beat outstanding at the core reset");
        // An acknowledge in the reset ends a read made before it. One after the release ends a
        // read that the reset cut and the core made again, which sees the reset value.
        wait (cut_done);
        served_before = served_before || reg_ack_in_core_reset;
        if (!cut_acked)
            fail("the read in flight at the core reset got no acknowledge");
        else if (cut_value !== (served_before ? in_flight_expected : '0))
            fail($sformatf("the read in flight at the core reset, served %s it, returned 0x%08h, expected 0x%08h",
                           pick(served_before, "before", "after"), cut_value, served_before ? in_flight_expected : '0));
        else
            $display("read in flight at the core reset served %s it, 0x%08h", pick(served_before, "before", "after"), cut_value);

        // queue the empty step, and write KBASE0 in the reset, which it leaves unused
        job_cfg_done[je] = 1'b1;
        job_cfg_cycle[je] = cycle;
        q_jobs.push_back(je);
        if (!rst_n) begin
            reg_wr(8'h14, 32'($urandom_range(1, 32'h7F_FFFF)));
            $display("KBASE0 written in the core reset, acknowledged %0d reg_clk cycles after its end", reg_latency_last);
        end else begin
            $display("no access raised in the core reset, since the read in flight outlasted it");
        end

        // access and query at the release
        wait (rst_n && rst_high_edges > 0);
        release_cycle = rst_rise_cycle;
        reg_access(1'b0, ADDR_ID, '0, value, acked);
        if (!acked)
            fail("the read raised at the core reset release got no acknowledge");
        else if (value !== ID_VALUE)
            fail($sformatf("the read raised at the core reset release returned 0x%08h, expected 0x%08h", value, ID_VALUE));
        else
            $display("read raised at the core reset release returned 0x%08h", value);
        $display("%0d beats returned during the core reset", ret_in_reset);
        if (ret_in_reset == 0)
            fail("bench: no beat returned during the core reset");
        wait_started(je);
        $display("first query word taken %0d cycles after the release", job_start_cycle[je] - release_cycle);
        wait_done(je);
        check_after_step(je);
        reg_expect(8'h10, '0, "after the core reset");
        reg_expect_mirror(8'h14, "after the core reset (written in it)");
        reg_expect(8'h24, '0, "after the core reset");
        reg_expect(ADDR_SCALE, SCALE_RESET, "after the core reset");
        run_sequential(js);

        // Cut a step with three tiles a head on pc0 once its third key pass is over
        load_case(3, "three_tiles");
        jt = new_job(3, 0);
        if (tiles_of(job_len[jt][0]) < 3 || tile_tokens(job_len[jt][0], 2) > 32)
            fail("bench: the three_tiles case needs a short third tile on pc0");
        write_config(jt);
        q_jobs.push_back(jt);
        wait_started(jt);
        while (job_requests[jt][0] < 3 * 1024 + 128 && !run_finished)
            @(posedge clk);
        $display("%s: core reset after %0d requests on pc0", job_name(jt), job_requests[jt][0]);
        core_reset_pulse();
        reg_expect_mirror(8'h10, "after the core reset in a step");

        release_sweep();
    endtask

    task automatic test_reg_reset();
        int j0;
        int offset;
        int latency;
        real fall_time;
        logic [31:0] value;
        logic [31:0] old_scale;
        logic [31:0] first;
        logic [31:0] second;
        setup_controller("mixed");
        random_streams();
        load_case(0, "back2back");
        reg_rd(ADDR_ID, value);
        latency = reg_latency_last;
        $display("a register access takes %0d reg_clk cycles", latency);
        j0 = new_job(0, 0);
        write_config(j0);
        q_jobs.push_back(j0);
        wait_started(j0);

        // port reset in the middle of a write
        for (int e = 0; e < 5; e++) begin
            repeat ($urandom_range(100, 600)) @(posedge clk);
            offset = e * latency / 5;
            old_scale = mirror[3];
            value = 32'($urandom_range(1, 65535));
            if (value == old_scale)
                value = value ^ 32'h1;
            start_cut_access(1'b1, ADDR_SCALE, value);
            repeat (offset) @(posedge reg_clk);
            #(reg_fraction());
            reg_rst_n = 1'b0;
            #(REG_RESET_CYCLES * reg_period);
            reg_rst_n = 1'b1;
            reg_rd(ADDR_SCALE, first);
            reg_rd(ADDR_SCALE, second);
            $display("port reset %0d reg_clk cycles into a write: %s, SCALE then reads 0x%04h (was 0x%04h, written 0x%04h)",
                     offset, pick(cut_acked, "acknowledged before it", "dropped"), first, old_scale, value);
            if (!cut_done)
                fail("bench: the cut access did not end");
            if (cut_acked && first !== value)
                fail($sformatf("SCALE reads 0x%08h after an acknowledged write of 0x%08h", first, value));
            else if (first !== value && first !== old_scale)
                fail($sformatf("SCALE reads 0x%08h after a dropped write, expected 0x%08h or 0x%08h", first, old_scale, value));
            if (second !== first)
                fail($sformatf("SCALE reads 0x%08h, then 0x%08h", first, second));
            mirror[3] = first;
        end

        // access raised while the port is in reset
        repeat ($urandom_range(100, 600)) @(posedge clk);
        @(posedge reg_clk);
        #(reg_fraction());
        reg_rst_n = 1'b0;
        fall_time = $realtime;
        repeat (3) @(posedge reg_clk);
        start_cut_access(1'b0, ADDR_ID, '0);
        #(fall_time + REG_RESET_CYCLES * reg_period - $realtime);
        reg_rst_n = 1'b1;
        wait (cut_done);
        if (!cut_acked || cut_value !== ID_VALUE)
            fail($sformatf("read raised during the port reset: %s, 0x%08h", pick(cut_acked, "acknowledged", "no acknowledge"), cut_value));

        wait_done(j0);
        check_after_step(j0);
        run_sequential(new_job(0, 1));
    endtask

    task automatic test_both_resets();
        int j;
        int handshake;
        logic [31:0] value;
        logic [31:0] status;
        setup_controller("mixed");
        random_streams();
        load_case(0, "small");
        load_case(1, "back2back");
        reg_rd(ADDR_ID, value);
        handshake = reg_latency_clk_last;
        $display("a register access takes %0d clk cycles", handshake);

        // from a random point of a step
        j = new_job(1, 0);
        write_config(j);
        q_jobs.push_back(j);
        repeat ($urandom_range(0, 3500)) @(posedge clk);
        start_cut_access(1'b1, 8'h30, $urandom);
        repeat ($urandom_range(0, handshake)) @(posedge clk);
        both_resets_pulse();
        $display("both resets at cycle %0d, %s", cycle, pick(job_started[j], "step running", "before the query"));
        wait (reg_rst_n);
        wait (rst_n);
        mirror_reset();
        reg_expect_mirror(8'h30, "after both resets");
        reg_expect_mirror(ADDR_SCALE, "after both resets");
        reg_expect(ADDR_EMPTY, '0, "after both resets");
        check_status('0, '0, 0, "after both resets", status);

        // Both resets in every cycle of a register crossing. The port reset drops the write and
        // ends long before the core reset, so the write is never made after it.
        for (int offset = 0; offset <= handshake + 2; offset++) begin
            value = 32'($urandom_range(0, 65535));
            if (value == SCALE_RESET)
                value = 32'h1234;
            start_cut_access(1'b1, ADDR_SCALE, value);
            repeat (offset) @(posedge clk);
            both_resets_pulse();
            wait (reg_rst_n);
            wait (cut_done);
            if (offset % 2 == 0)
                reg_expect(ADDR_ID, ID_VALUE, "raised in the core reset");
            wait (rst_n);
            mirror_reset();
            reg_rd(ADDR_SCALE, value);
            if (value !== SCALE_RESET)
                fail($sformatf("SCALE read at the release of both resets, %0d cycles into a write: 0x%08h, expected 0x%08h",
                               offset, value, SCALE_RESET));
            reg_wr(ADDR_SCALE, $urandom);
            reg_expect_mirror(ADDR_SCALE, "written after both resets");
        end
        run_sequential(new_job(0, 0));
    endtask

    task automatic test_back2back(bit pressure);
        int jobs [3];
        logic [31:0] status;
        setup_controller("mixed");
        if (pressure) begin
            res_mode = RES_STALLS;
            res_pct = $urandom_range(30, 90);
            res_stall_each_step = 1'b1;
            q_always = 1'b0;
            q_valid_pct = $urandom_range(40, 90);
        end else begin
            res_mode = RES_RANDOM;
            res_pct = $urandom_range(70, 100);
            q_always = 1'b1;
        end
        load_case(0, "back2back");
        if (slot_steps[0] != 3)
            fail("bench: the back2back case needs three steps");
        for (int s = 0; s < 3; s++)
            jobs[s] = new_job(0, s);
        write_config(jobs[0]);
        for (int s = 0; s < 3; s++)
            q_jobs.push_back(jobs[s]);
        fork
            begin
                for (int s = 1; s < 3; s++) begin
                    wait_started(jobs[s - 1]);
                    write_config(jobs[s]);
                    $display("%s: configuration written by cycle %0d", job_name(jobs[s]), cycle);
                end
            end
            begin
                for (int s = 0; s < 3; s++) begin
                    wait_done(jobs[s]);
                    reg_expect(ADDR_EMPTY, {16'd0, job_empty[jobs[s]]}, $sformatf("after %s", job_name(jobs[s])));
                end
            end
        join
        check_status('0, '0, 0, "after the last step", status);
        if (pressure)
            $display("%0d result stalls", res_stalls);
        else
            overlap_steps();
    endtask

    // Step 0 is released while step 1 runs on pc0 alone, so step 2 must still
    // wait for the key passes of pc0. Holding res_ready low in the last head of
    // step 1 keeps pc0 draining that head after the empty step 2 is loaded, so
    // step 3 must wait for the drain.
    task automatic overlap_steps();
        int jobs [4];
        logic [31:0] status;
        load_case(1, "overlap");
        if (slot_steps[1] != 4)
            fail("bench: the overlap case needs four steps");
        for (int s = 0; s < 4; s++)
            jobs[s] = new_job(1, s);
        job_hold_word[jobs[1]] = RESULT_WORDS - 32;
        fork
            begin
                for (int s = 0; s < 4; s++) begin
                    if (s > 0)
                        wait_started(jobs[s - 1]);
                    write_config(jobs[s]);
                    q_jobs.push_back(jobs[s]);
                    $display("%s: configuration written by cycle %0d", job_name(jobs[s]), cycle);
                end
            end
            begin
                for (int s = 0; s < 4; s++) begin
                    wait_done(jobs[s]);
                    reg_expect(ADDR_EMPTY, {16'd0, job_empty[jobs[s]]}, $sformatf("after %s", job_name(jobs[s])));
                end
            end
        join
        check_status('0, '0, 0, "after the overlap steps", status);
    endtask

    task automatic test_wrong_tag();
        int j;
        int jn;
        int jb;
        bit acked;
        logic [31:0] rdata;
        int channel;
        int beats;
        int order [CHANNELS];
        int other;
        int swap;
        logic [31:0] status;
        setup_controller("mixed");
        random_streams();
        load_case(0, "small");
        j = new_job(0, 0);

        // three wrong tags on one channel, one on every other
        channel = $urandom_range(0, CHANNELS - 1);
        beats = job_beats[j][channel];
        corrupt_at[channel].push_back($urandom_range(0, beats / 3 - 1));
        corrupt_at[channel].push_back($urandom_range(beats / 3, 2 * beats / 3 - 1));
        corrupt_at[channel].push_back($urandom_range(2 * beats / 3, beats - 1));
        $display("wrong tags on pc%0d, beats %0d, %0d and %0d", channel, corrupt_at[channel][0], corrupt_at[channel][1], corrupt_at[channel][2]);
        for (int k = 0; k < CHANNELS; k++) begin
            if (k != channel) begin
                corrupt_at[k].push_back($urandom_range(0, job_beats[j][k] - 1));
                $display("wrong tag on pc%0d, beat %0d", k, corrupt_at[k][0]);
            end
        end
        write_config(j);
        q_jobs.push_back(j);
        wait_started(j);
        wait_done(j);
        if (corrupted != CHANNELS + 2)
            fail($sformatf("bench: %0d beats corrupted, expected %0d", corrupted, CHANNELS + 2));
        tag_expect = 8'hFF;
        reg_expect(ADDR_EMPTY, {16'd0, job_empty[j]}, "after the step");
        check_status(job_nan[j], '0, 0, "after wrong tags", status);

        // Clear one bit and write SCALE while a slow query loads, one word in 30 cycles at most.
        // The step keeps the SCALE of its word 0, and the next step takes the new one.
        load_case(1, "back2back");
        jb = new_job(1, 1);
        jn = new_job(0, 0);
        if (job_scale[jb] == job_scale[jn])
            fail("bench: the step after the slow query needs another SCALE");
        write_config(jn);
        q_word_gap = 29;
        q_jobs.push_back(jn);
        wait_started(jn);
        reg_wr(ADDR_STATUS, 32'h0001_FF00 | 32'(1 << channel));
        $display("STATUS written in %0d reg_clk cycles while the query loads", reg_latency_last);
        if (reg_latency_last > REG_BUDGET)
            fail($sformatf("a STATUS write while a query loads took %0d reg_clk cycles, over %0d", reg_latency_last, REG_BUDGET));
        tag_expect[channel] = 1'b0;
        check_status('0, '0, 1, "after clearing a tag-error bit while a query loads", status);
        reg_access(1'b1, ADDR_SCALE, job_scale[jb], rdata, acked);
        if (!acked) begin
            fail("a SCALE write while a query loads got no acknowledge");
        end else begin
            mirror[3] = job_scale[jb];
            $display("SCALE written in %0d reg_clk cycles while the query loads, after %0d words", reg_latency_last, q_word);
            if (reg_latency_last > REG_BUDGET)
                fail($sformatf("a SCALE write while a query loads took %0d reg_clk cycles, over %0d", reg_latency_last, REG_BUDGET));
            if (q_job != jn)
                fail("a SCALE write while a query loads was acknowledged after the last query word");
        end
        wait_done(jn);
        q_word_gap = 0;
        reg_expect(ADDR_EMPTY, {16'd0, job_empty[jn]}, "after the second step");
        check_status('0, '0, 0, "after the second step", status);

        // clear the rest one bit at a time
        for (int k = 0; k < CHANNELS; k++)
            order[k] = k;
        for (int k = CHANNELS - 1; k > 0; k--) begin
            other = $urandom_range(0, k);
            swap = order[k];
            order[k] = order[other];
            order[other] = swap;
        end
        for (int i = 0; i < CHANNELS; i++) begin
            if (order[i] != channel) begin
                reg_wr(ADDR_STATUS, 32'(1 << order[i]));
                tag_expect[order[i]] = 1'b0;
                check_status('0, '0, 0, $sformatf("after clearing tag-error bit %0d", order[i]), status);
            end
        end

        // the SCALE written while the slow query loaded
        run_sequential(jb);
    endtask

    task automatic test_step_time();
        int j;
        int measured;
        int beats;
        int expected;
        int last_tokens;
        int conversion;
        for (int k = 0; k < CHANNELS; k++)
            lat_const[k] = 12;
        setup_controller("const");
        res_mode = RES_ALWAYS;
        q_always = 1'b1;
        load_case(0, "step_time");
        j = new_job(0, 0);
        for (int k = 1; k < CHANNELS; k++)
            if (job_len[j][k] != job_len[j][0])
                fail("bench: the step_time case needs the same length on every channel");
        run_sequential(j);
        measured = int'(job_end_cycle[j] - job_start_cycle[j]);
        beats = job_beats[j][0];
        $display("FIGURE step_cycles %0d", measured);
        $display("step time: B = %0d beats, L = %0d cycles", beats, lat_const[0]);
        last_tokens = job_len[j][0] - 256 * ((job_len[j][0] - 1) / 256);
        conversion = C_CONV_BASE + (last_tokens + 7) / 8 + (last_tokens + 31) / 32;
        expected = C_LOAD + beats + conversion + 2 * lat_const[0] + C_DRAIN;
        $display("step time: %0d cycles, formula %0d", measured, expected);
        if (measured > expected + STEP_TIME_TOLERANCE || measured < expected - STEP_TIME_TOLERANCE)
            fail($sformatf("step time %0d cycles, formula %0d within %0d", measured, expected, STEP_TIME_TOLERANCE));
    endtask

    // Weight sums past 2^27 at the merge, then the guard at 65,536 tokens
    task automatic test_long();
        cycle_limit = 12000000;
        step_wait_limit = 11000000;
        setup_controller("const");
        res_mode = RES_ALWAYS;
        q_always = 1'b1;
        load_case(0, "uniform");
        load_case(1, "longest");
        run_sequential(new_job(0, 0));
        run_sequential(new_job(1, 0));
    endtask

    task automatic test_registers();
        int order [64];
        int other;
        int swap;
        int k;
        int je;
        int jl;
        int jp;
        int jq;
        bit acked;
        logic [31:0] rdata;
        logic [7:0] addr;
        logic [7:0] remaining;
        logic [31:0] status;
        logic [31:0] len_values [6];
        len_values = '{32'h0001_0000, 32'h0001_0001, 32'h0001_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFE_0005};
        setup_controller("mixed");
        random_streams();
        load_case(0, "empty");
        load_case(1, "lengths");

        // reset values, unmapped addresses included
        for (int i = 0; i < 64; i++)
            reg_expect_mirror(8'(4 * i), "after reset");
        reg_expect(8'h01, ID_VALUE, "with address bits [1:0] set");
        reg_expect(8'h03, ID_VALUE, "with address bits [1:0] set");
        reg_expect(8'h0E, SCALE_RESET, "with address bits [1:0] set");

        // every address written in random order, then all read back
        for (int i = 0; i < 64; i++)
            order[i] = i;
        for (int i = 63; i > 0; i--) begin
            other = $urandom_range(0, i);
            swap = order[i];
            order[i] = order[other];
            order[other] = swap;
        end
        for (int i = 0; i < 64; i++)
            reg_wr(8'(4 * order[i]) | 8'($urandom_range(0, 3)), $urandom);
        for (int i = 0; i < 64; i++)
            reg_expect_mirror(8'(4 * i), "after writing every address");

        // LEN clamp
        for (int v = 0; v < 6; v++) begin
            k = $urandom_range(0, CHANNELS - 1);
            addr = 8'(16 + 16 * k);
            reg_wr(addr, len_values[v]);
            reg_expect_mirror(addr, $sformatf("after writing 0x%08h", len_values[v]));
        end

        // Write LEN0 while the query pauses after word 99. The step keeps the LEN0 of its
        // word 0, and the next step takes the new one.
        load_case(2, "back2back");
        jp = new_job(2, 0);
        jq = new_job(2, 1);
        if (job_len[jp][0] == job_len[jq][0])
            fail("bench: the step after the paused query needs another LEN0");
        write_config(jp);
        q_always = 1'b1;
        q_hold_word = 100;
        q_jobs.push_back(jp);
        wait_started(jp);
        while (q_word < q_hold_word && !run_finished)
            @(posedge clk);
        repeat (10) @(posedge clk);
        reg_access(1'b1, 8'h10, 32'(job_len[jq][0]), rdata, acked);
        if (!acked) begin
            fail("a LEN0 write while the query pauses got no acknowledge");
        end else begin
            mirror[4] = 32'(job_len[jq][0]);
            $display("LEN0 written in %0d reg_clk cycles while the query pauses after word %0d", reg_latency_last, q_word - 1);
            if (reg_latency_last > REG_BUDGET)
                fail($sformatf("a LEN0 write while the query pauses took %0d reg_clk cycles, over %0d", reg_latency_last, REG_BUDGET));
        end
        if (q_job != jp || q_word != q_hold_word)
            fail($sformatf("bench: query words taken during the pause, at word %0d", q_word));
        q_hold_word = -1;
        q_always = 1'b0;
        wait_done(jp);
        check_after_step(jp);
        run_sequential(jq);

        // EMPTY and STATUS across two steps
        je = new_job(0, 0);
        run_sequential(je);
        jl = new_job(1, 0);
        write_config(jl);
        q_jobs.push_back(jl);
        wait_started(jl);
        repeat (300) @(posedge clk);
        reg_expect(ADDR_EMPTY, {16'd0, job_empty[je]}, "during the next step");
        check_status('0, job_nan[jl], 1, "during a step", status);
        wait_done(jl);
        reg_expect(ADDR_EMPTY, {16'd0, job_empty[jl]}, "after the step");
        check_status(job_nan[jl], '0, 0, "after the step", status);
        if (job_nan[jl] == '0)
            fail("bench: the lengths case sets no NaN bit, so W1C is not covered");

        // write one to clear, one NaN bit at a time
        remaining = job_nan[jl];
        reg_wr(ADDR_STATUS, 32'h0001_0000);
        check_status(remaining, '0, 0, "after writing bit 16", status);
        for (int b = 0; b < 8; b++) begin
            if (remaining[b] && (remaining & ~(8'(1) << b)) != '0) begin
                reg_wr(ADDR_STATUS, 32'(1) << (8 + b));
                remaining[b] = 1'b0;
                check_status(remaining, '0, 0, $sformatf("after clearing NaN bit %0d", b), status);
            end
        end

        // core reset returns every register to its reset value
        for (int i = 3; i < 36; i++)
            if (reg_writable(i))
                reg_wr(8'(4 * i), $urandom);
        core_reset_pulse();
        for (int i = 0; i < 64; i++)
            reg_expect_mirror(8'(4 * i), "after a core reset");
    endtask

    task automatic end_checks();
        res_mode = RES_ALWAYS;
        res_stall_left = 0;
        repeat (1500) @(posedge clk);
        for (int j = 0; j < num_jobs; j++)
            if (job_started[j] && !job_done[j] && !job_abandoned[j])
                fail($sformatf("%s never finished", job_name(j)));
        if (q_job >= 0 || q_jobs.size() != 0)
            fail("a query was never taken");
        for (int k = 0; k < CHANNELS; k++) begin
            if (gen_job[k] >= 0 || chan_jobs[k].size() != 0)
                fail($sformatf("pc%0d did not issue every read of its steps", k));
            if (pend[k].size() != 0)
                fail($sformatf("bench: pc%0d has beats left to return", k));
        end
        $display("register reads took at most %0d reg_clk cycles, writes %0d, %0d accesses dropped by port resets",
                 reg_read_latency_max, reg_write_latency_max, reg_dropped);
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period));
        void'($value$plusargs("lat=%s", lat_setting));
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($urandom(seed));
        reg_period = 4.0 * clk_period * (0.996 + real'($urandom_range(0, 800)) / 100000.0);
        reg_offset = reg_period * real'($urandom_range(50, 950)) / 1000.0;
        $display("test %s, seed %0d, clk %.3f ns, reg_clk %.4f ns from %.3f ns", test_name, seed, clk_period, reg_period, reg_offset);
        mirror_reset();
        clear_jobs();
        fork
            forever #(clk_period / 2.0) clk = ~clk;
            begin
                #(reg_offset);
                forever #(reg_period / 2.0) reg_clk = ~reg_clk;
            end
        join_none

        initial_reset();
        if (test_name == "workload")
            test_workload();
        else if (test_name == "lengths")
            test_lengths();
        else if (test_name == "empty_low")
            test_empty_low();
        else if (test_name == "core_reset")
            test_core_reset();
        else if (test_name == "reg_reset")
            test_reg_reset();
        else if (test_name == "both_resets")
            test_both_resets();
        else if (test_name == "back2back")
            test_back2back(1'b0);
        else if (test_name == "backpressure")
            test_back2back(1'b1);
        else if (test_name == "wrong_tag")
            test_wrong_tag();
        else if (test_name == "step_time")
            test_step_time();
        else if (test_name == "registers")
            test_registers();
        else if (test_name == "long")
            test_long();
        else
            fail($sformatf("unknown test %s", test_name));
        end_checks();
        finish_run();
    end

endmodule
