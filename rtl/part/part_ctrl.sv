// Step schedule, configuration copies and beat descriptors

module part_ctrl (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  query_word,
    input  logic                  config_write0,
    input  logic                  config_write1,
    input  logic [63:0]           config_data,
    input  logic                  release_step,
    input  logic                  release_copy,
    input  logic                  beat_valid,
    output logic                  load,
    output logic                  load_copy,
    output logic [1:0]            cfg_empty,
    output logic [1:0][7:0]       cfg_tiles_m1,
    output logic [1:0][7:0]       cfg_last_m1,
    output logic [1:0][15:0]      cfg_scale,
    output logic [1:0][22:0]      cfg_kbase,
    output logic [1:0][22:0]      cfg_vbase,
    output logic                  query_read,
    output logic [5:0]            query_addr,
    output logic                  weight_read,
    output logic                  weight_parity,
    output logic [5:0]            weight_addr,
    output logic                  conv_go,
    output logic                  value_end,
    output logic                  value_end_parity,
    output logic                  lane_valid,
    output logic                  lane_key,
    output logic [31:0]           lane_mask,
    output logic                  tree_valid,
    output logic                  tree_value,
    output logic                  tree_first,
    output logic                  tree_last,
    output logic [13:0]           tree_info,
    output logic                  part_busy
);

    // Configuration copies
    logic [1:0]  loaded;
    logic [1:0]  keys_done;
    logic        query_pending;
    logic [16:0] length;
    logic [16:0] length_m1;

    assign length    = (config_data[16:0] > 17'd65536) ? 17'd65536 : config_data[16:0];
    assign length_m1 = length - 17'd1;
    assign load      = config_write1;

    always_ff @(posedge clk) begin
        if (config_write0) begin
            cfg_empty[load_copy]    <= length == 17'd0;
            cfg_tiles_m1[load_copy] <= length_m1[15:8];
            cfg_last_m1[load_copy]  <= length_m1[7:0];
            cfg_scale[load_copy]    <= config_data[47:32];
        end
        if (config_write1) begin
            cfg_kbase[load_copy] <= config_data[22:0];
            cfg_vbase[load_copy] <= config_data[54:32];
        end
    end

    // Mirror of the request schedule
    logic       mirror_copy;
    logic [1:0] mirror_pending;
    logic       mirror_start;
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

    logic       mirror_next;
    logic       mirror_end;

    // Start the next step in the cycle of the last beat, since its first
    // beat can follow at once
    assign mirror_end   = beat_valid & step_end;
    assign mirror_next  = mirror_copy ^ mirror_end;
    assign mirror_start = (~active | mirror_end) & mirror_pending[mirror_next] & ~cfg_empty[mirror_next];

    pass_walker u_mirror (
        .clk              (clk),
        .rst              (rst),
        .start            (mirror_start),
        .tiles_m1         (cfg_tiles_m1[mirror_next]),
        .last_m1          (cfg_last_m1[mirror_next]),
        .advance          (beat_valid),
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

    // Step bookkeeping
    logic keys_end;

    assign keys_end = beat_valid & active & key & pass_last & key_final;

    always_ff @(posedge clk) begin
        if (rst) begin
            load_copy      <= 1'b0;
            loaded         <= 2'b00;
            keys_done      <= 2'b00;
            query_pending  <= 1'b0;
            mirror_copy    <= 1'b0;
            mirror_pending <= 2'b00;
        end else begin
            if (query_word) begin
                query_pending <= 1'b1;
            end
            if (config_write1) begin
                query_pending             <= 1'b0;
                load_copy                 <= ~load_copy;
                loaded[load_copy]         <= 1'b1;
                keys_done[load_copy]      <= cfg_empty[load_copy];
                mirror_pending[load_copy] <= 1'b1;
            end
            if (release_step) begin
                loaded[release_copy] <= 1'b0;
            end
            if (keys_end) begin
                keys_done[mirror_copy] <= 1'b1;
            end
            if (~active & mirror_pending[mirror_copy] & cfg_empty[mirror_copy]) begin
                mirror_pending[mirror_copy] <= 1'b0;
                mirror_copy                 <= ~mirror_copy;
            end
            if (mirror_end) begin
                mirror_pending[mirror_copy] <= 1'b0;
                mirror_copy                 <= ~mirror_copy;
            end
        end
    end

    // Busy while a key pass of the newest step is to come, or two steps are held
    always_ff @(posedge clk) begin
        if (rst) begin
            part_busy <= 1'b0;
        end else begin
            part_busy <= query_pending
                       | (loaded[0] & ~keys_done[0])
                       | (loaded[1] & ~keys_done[1])
                       | (&loaded);
        end
    end

    // Buffer reads of the beat in the port register
    assign query_read    = beat_valid & key;
    assign query_addr    = {key_head, beat};
    assign weight_read   = beat_valid & ~key;
    assign weight_parity = value_parity;
    assign weight_addr   = {value_parity, 2'b00, group};

    // Tile events
    assign conv_go          = beat_valid & pass_last & (key ? first_pass : ~value_final);
    assign value_end        = beat_valid & ~key & pass_last;
    assign value_end_parity = value_parity;

    // Descriptor of the beat
    logic [13:0] info;

    assign info[7:0] = key ? token : {1'b0, element};
    assign info[8]   = key ? key_parity : value_parity;
    assign info[9]   = key ? key_head[0] : value_head[0];
    assign info[10]  = key ? key_first_tile : value_first_tile;
    assign info[11]  = key ? (token == key_size_m1) : value_last_tile;
    assign info[12]  = mirror_copy;
    assign info[13]  = ~key;

    // Buffer read stage
    logic        stage_valid;
    logic        stage_key;
    logic        stage_first;
    logic        stage_last;
    logic [13:0] stage_info;
    logic [2:0]  stage_group;
    logic [7:0]  stage_size_m1;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_key     <= key;
        stage_first   <= key ? (beat == 2'd0) : (group == 3'd0);
        stage_last    <= unit_last;
        stage_info    <= info;
        stage_group   <= group;
        stage_size_m1 <= value_size_m1;
    end

    // Mask token slots at or beyond the tile size
    logic [31:0] mask;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            if (stage_key | (stage_group < stage_size_m1[7:5])) begin
                mask[i] = 1'b0;
            end else if (stage_group == stage_size_m1[7:5]) begin
                mask[i] = 5'(i) > stage_size_m1[4:0];
            end else begin
                mask[i] = 1'b1;
            end
        end
    end

    // Lane input stage
    logic        lane_first;
    logic        lane_last;
    logic [13:0] lane_info;

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_key   <= stage_key;
        lane_first <= stage_first;
        lane_last  <= stage_last;
        lane_info  <= stage_info;
        lane_mask  <= mask;
    end

    // Tree input stage, level with the lane registers
    always_ff @(posedge clk) begin
        if (rst) begin
            tree_valid <= 1'b0;
        end else begin
            tree_valid <= lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        tree_value <= ~lane_key;
        tree_first <= lane_first;
        tree_last  <= lane_last;
        tree_info  <= lane_info;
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

    // Check beats against the schedule
    always_ff @(posedge clk) begin
        if (!rst & checking) begin
            beat_in_step: assert (!beat_valid | active);
            config_copy_free: assert (!config_write1 | !loaded[load_copy]);
        end
    end

endmodule
