// IMPOST-KVA partition

module kva_part (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] rd_data,
    input  logic         rd_valid,
    input  logic [4:0]   rd_tag,
    output logic [27:0]  req_data,
    output logic         req_valid,
    input  logic         req_ready,
    input  logic [63:0]  bc_data,
    input  logic [7:0]   bc_addr,
    input  logic         bc_valid,
    input  logic         bc_sel,
    output logic [63:0]  po_data,
    output logic         po_last,
    output logic         po_valid,
    input  logic         po_ready,
    output logic         part_busy,
    output logic         part_err,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int LANES = 32;

    // Tie off scan outputs, chains come from the flow
    assign scan_out = 4'd0;

    // Reset register
    logic rst;

    always_ff @(posedge clk) begin
        rst <= ~rst_n;
    end

    // Read beats
    logic         beat_valid;
    logic [255:0] lane_data;

    rd_in u_rd_in (
        .clk        (clk),
        .rst        (rst),
        .rd_data    (rd_data),
        .rd_valid   (rd_valid),
        .rd_tag     (rd_tag),
        .beat_valid (beat_valid),
        .lane_data  (lane_data),
        .part_err   (part_err)
    );

    // Broadcast words
    logic         query_word;
    logic         query_write;
    logic [5:0]   query_write_addr;
    logic [255:0] query_write_data;
    logic         config_write0;
    logic         config_write1;
    logic [63:0]  config_data;

    bc_rx u_bc_rx (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .bc_data       (bc_data),
        .bc_addr       (bc_addr),
        .bc_valid      (bc_valid),
        .bc_sel        (bc_sel),
        .query_word    (query_word),
        .query_write   (query_write),
        .query_addr    (query_write_addr),
        .query_data    (query_write_data),
        .config_write0 (config_write0),
        .config_write1 (config_write1),
        .config_data   (config_data)
    );

    // Schedule and descriptors
    logic             load;
    logic             load_copy;
    logic [1:0]       cfg_empty;
    logic [1:0][7:0]  cfg_tiles_m1;
    logic [1:0][7:0]  cfg_last_m1;
    logic [1:0][15:0] cfg_scale;
    logic [1:0][22:0] cfg_kbase;
    logic [1:0][22:0] cfg_vbase;
    logic             query_read;
    logic [5:0]       query_read_addr;
    logic             weight_read;
    logic             weight_parity;
    logic [5:0]       weight_addr;
    logic             conv_go;
    logic             value_end;
    logic             value_end_parity;
    logic             lane_valid;
    logic             lane_key;
    logic [31:0]      lane_mask;
    logic             tree_valid;
    logic             tree_value;
    logic             tree_first;
    logic             tree_last;
    logic [13:0]      tree_info;
    logic             release_step;
    logic             release_copy;

    part_ctrl u_part_ctrl (
        .clk              (clk),
        .rst              (rst),
        .query_word       (query_word),
        .config_write0    (config_write0),
        .config_write1    (config_write1),
        .config_data      (config_data),
        .release_step     (release_step),
        .release_copy     (release_copy),
        .beat_valid       (beat_valid),
        .load             (load),
        .load_copy        (load_copy),
        .cfg_empty        (cfg_empty),
        .cfg_tiles_m1     (cfg_tiles_m1),
        .cfg_last_m1      (cfg_last_m1),
        .cfg_scale        (cfg_scale),
        .cfg_kbase        (cfg_kbase),
        .cfg_vbase        (cfg_vbase),
        .query_read       (query_read),
        .query_addr       (query_read_addr),
        .weight_read      (weight_read),
        .weight_parity    (weight_parity),
        .weight_addr      (weight_addr),
        .conv_go          (conv_go),
        .value_end        (value_end),
        .value_end_parity (value_end_parity),
        .lane_valid       (lane_valid),
        .lane_key         (lane_key),
        .lane_mask        (lane_mask),
        .tree_valid       (tree_valid),
        .tree_value       (tree_value),
        .tree_first       (tree_first),
        .tree_last        (tree_last),
        .tree_info        (tree_info),
        .part_busy        (part_busy)
    );

    // Read requests
    logic conv_done;
    logic half_free;
    logic half_free_parity;

    rd_seq u_rd_seq (
        .clk              (clk),
        .rst              (rst),
        .load             (load),
        .load_copy        (load_copy),
        .cfg_empty        (cfg_empty),
        .cfg_tiles_m1     (cfg_tiles_m1),
        .cfg_last_m1      (cfg_last_m1),
        .cfg_kbase        (cfg_kbase),
        .cfg_vbase        (cfg_vbase),
        .conv_done        (conv_done),
        .half_free        (half_free),
        .half_free_parity (half_free_parity),
        .req_data         (req_data),
        .req_valid        (req_valid),
        .req_ready        (req_ready)
    );

    // Query buffer
    logic [255:0] query_data;

    query_buffer_ram u_query_ram (
        .clk        (clk),
        .rst        (rst),
        .write      (query_write),
        .write_addr (query_write_addr),
        .write_data (query_write_data),
        .read       (query_read),
        .read_addr  (query_read_addr),
        .read_data  (query_data)
    );

    // Tile buffer
    logic         score_write;
    logic [5:0]   score_addr;
    logic         convert_read;
    logic         convert_write;
    logic [5:0]   convert_addr;
    logic [255:0] tile_write_data;
    logic [255:0] tile_data;

    tile_buffer_ram u_tile_ram (
        .clk           (clk),
        .rst           (rst),
        .weight_read   (weight_read),
        .weight_addr   (weight_addr),
        .score_write   (score_write),
        .score_addr    (score_addr),
        .convert_read  (convert_read),
        .convert_write (convert_write),
        .convert_addr  (convert_addr),
        .write_data    (tile_write_data),
        .read_data     (tile_data)
    );

    // Lanes
    logic [LANES-1:0]   lane_sign;
    logic [LANES*8-1:0] lane_sig;
    logic [LANES*5-1:0] lane_exp;
    logic [LANES-1:0]   lane_nan;
    logic [255:0]       operand_b;

    assign operand_b = lane_key ? query_data : tile_data;

    for (genvar k = 0; k < LANES; k++) begin : lanes
        lane u_lane (
            .clk          (clk),
            .valid        (lane_valid),
            .operand_a    (lane_data[8*k +: 8]),
            .operand_b    (operand_b[8*k +: 8]),
            .masked       (lane_mask[k]),
            .product_sign (lane_sign[k]),
            .product_sig  (lane_sig[8*k +: 8]),
            .product_exp  (lane_exp[5*k +: 5]),
            .nan_seen     (lane_nan[k])
        );
    end

    // Adder tree
    logic               sum_valid;
    logic signed [35:0] sum;
    logic               sum_nan;
    logic [13:0]        sum_info;

    align_tree #(
        .LANES      (LANES),
        .INFO_WIDTH (14)
    ) u_align_tree (
        .clk        (clk),
        .rst        (rst),
        .valid      (tree_valid),
        .value_pass (tree_value),
        .first      (tree_first),
        .last       (tree_last),
        .info       (tree_info),
        .lane_sign  (lane_sign),
        .lane_sig   (lane_sig),
        .lane_exp   (lane_exp),
        .lane_nan   (lane_nan),
        .out_valid  (sum_valid),
        .out_sum    (sum),
        .out_nan    (sum_nan),
        .out_info   (sum_info)
    );

    // Scores and weights
    logic [1:0][5:0]  param_shift;
    logic [1:0][23:0] param_max;
    logic [1:0][20:0] param_wsum;

    softmax u_softmax (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .tree_valid       (sum_valid),
        .tree_sum         (sum),
        .tree_info        (sum_info),
        .cfg_scale        (cfg_scale),
        .weight_read      (weight_read),
        .weight_parity    (weight_parity),
        .conv_go          (conv_go),
        .value_end        (value_end),
        .value_end_parity (value_end_parity),
        .tile_data        (tile_data),
        .score_write      (score_write),
        .score_addr       (score_addr),
        .convert_read     (convert_read),
        .convert_write    (convert_write),
        .convert_addr     (convert_addr),
        .write_data       (tile_write_data),
        .param_shift      (param_shift),
        .param_max        (param_max),
        .param_wsum       (param_wsum),
        .conv_done        (conv_done)
    );

    // Accumulation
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
        .tree_valid     (sum_valid),
        .tree_sum       (sum),
        .tree_nan       (sum_nan),
        .tree_info      (sum_info),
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

    // Partial-output buffer
    logic       drain_read;
    logic [6:0] drain_addr;

    output_buffer_ram u_output_ram (
        .clk            (clk),
        .rst            (rst),
        .acc_read       (acc_read),
        .acc_read_addr  (acc_read_addr),
        .acc_write      (acc_write),
        .acc_write_addr (acc_write_addr),
        .acc_write_data (acc_write_data),
        .drain_read     (drain_read),
        .drain_addr     (drain_addr),
        .read_data      (output_data)
    );

    // Records
    po_tx u_po_tx (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .load             (load),
        .load_copy        (load_copy),
        .cfg_empty        (cfg_empty),
        .head_done        (head_done),
        .head_wsum        (head_wsum),
        .head_nan         (head_nan),
        .head_exponent    (head_exponent),
        .head_half        (head_half),
        .acc_read         (acc_read),
        .acc_write        (acc_write),
        .window           (window),
        .output_data      (output_data),
        .drain_read       (drain_read),
        .drain_addr       (drain_addr),
        .half_free        (half_free),
        .half_free_parity (half_free_parity),
        .release_step     (release_step),
        .release_copy     (release_copy),
        .po_data          (po_data),
        .po_last          (po_last),
        .po_valid         (po_valid),
        .po_ready         (po_ready)
    );

endmodule
