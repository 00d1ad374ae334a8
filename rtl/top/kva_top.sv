// IMPOST-KVA top level

module kva_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    input  logic [255:0] pc0_rd_data,
    input  logic         pc0_rd_valid,
    input  logic [4:0]   pc0_rd_tag,
    output logic [27:0]  pc0_req_data,
    output logic         pc0_req_valid,
    input  logic         pc0_req_ready,

    input  logic [255:0] pc1_rd_data,
    input  logic         pc1_rd_valid,
    input  logic [4:0]   pc1_rd_tag,
    output logic [27:0]  pc1_req_data,
    output logic         pc1_req_valid,
    input  logic         pc1_req_ready,

    input  logic [255:0] pc2_rd_data,
    input  logic         pc2_rd_valid,
    input  logic [4:0]   pc2_rd_tag,
    output logic [27:0]  pc2_req_data,
    output logic         pc2_req_valid,
    input  logic         pc2_req_ready,

    input  logic [255:0] pc3_rd_data,
    input  logic         pc3_rd_valid,
    input  logic [4:0]   pc3_rd_tag,
    output logic [27:0]  pc3_req_data,
    output logic         pc3_req_valid,
    input  logic         pc3_req_ready,

    input  logic [255:0] pc4_rd_data,
    input  logic         pc4_rd_valid,
    input  logic [4:0]   pc4_rd_tag,
    output logic [27:0]  pc4_req_data,
    output logic         pc4_req_valid,
    input  logic         pc4_req_ready,

    input  logic [255:0] pc5_rd_data,
    input  logic         pc5_rd_valid,
    input  logic [4:0]   pc5_rd_tag,
    output logic [27:0]  pc5_req_data,
    output logic         pc5_req_valid,
    input  logic         pc5_req_ready,

    input  logic [255:0] pc6_rd_data,
    input  logic         pc6_rd_valid,
    input  logic [4:0]   pc6_rd_tag,
    output logic [27:0]  pc6_req_data,
    output logic         pc6_req_valid,
    input  logic         pc6_req_ready,

    input  logic [255:0] pc7_rd_data,
    input  logic         pc7_rd_valid,
    input  logic [4:0]   pc7_rd_tag,
    output logic [27:0]  pc7_req_data,
    output logic         pc7_req_valid,
    input  logic         pc7_req_ready,

    input  logic [63:0]  q_data,
    input  logic         q_valid,
    output logic         q_ready,
    output logic [63:0]  res_data,
    output logic         res_valid,
    input  logic         res_ready,

    input  logic         reg_req,
    input  logic         reg_write,
    /* verilator lint_off UNUSEDSIGNAL */
    // Registers hold 23 bits at most, and accesses are whole words
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // Top-level chains 32 to 40 are inserted by the flow
    input  logic [40:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [40:0]  scan_out
);

    logic              core_rst;
    logic              reg_rst;

    logic [7:0][255:0] pin_rd_data;
    logic [7:0]        pin_rd_valid;
    logic [7:0][4:0]   pin_rd_tag;
    logic [7:0][27:0]  pin_req_data;
    logic [7:0]        pin_req_valid;
    logic [7:0]        pin_req_ready;

    logic [7:0][255:0] south_rd_data;
    logic [7:0]        south_rd_valid;
    logic [7:0][4:0]   south_rd_tag;
    logic [7:0][27:0]  spine_req_data;
    logic [7:0]        spine_req_valid;
    logic [7:0]        south_req_ready;
    logic [7:0][63:0]  spine_po_data;
    logic [7:0]        spine_po_valid;
    logic [7:0]        merge_po_ready;
    logic [7:0]        spine_busy;
    logic [7:0]        spine_error;
    logic [7:0]        center_busy;
    logic [7:0]        center_error;

    logic [7:0]        station_rst;
    logic [7:0]        part_rst_pipe;
    logic [7:0]        part_rst_n;
    logic [7:0][255:0] part_rd_data;
    logic [7:0]        part_rd_valid;
    logic [7:0][4:0]   part_rd_tag;
    logic [7:0][27:0]  part_req_data;
    logic [7:0]        part_req_valid;
    logic [7:0]        part_req_ready;
    logic [7:0][63:0]  part_bc_data;
    logic [7:0][7:0]   part_bc_addr;
    logic [7:0]        part_bc_valid;
    logic [7:0]        part_bc_sel;
    logic [7:0][63:0]  part_po_data;
    // The merge frames records by the header's empty bit and the record length
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]        part_po_last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]        part_po_valid;
    logic [7:0]        part_po_ready;
    logic [7:0]        part_busy;
    logic [7:0]        part_error;

    logic              access;
    logic              access_write;
    logic [5:0]        access_index;
    logic [22:0]       access_wdata;
    logic [31:0]       access_rdata;
    logic [15:0]       scale;
    logic [7:0][16:0]  len;
    logic [7:0][22:0]  kbase;
    logic [7:0][22:0]  vbase;
    logic              step_start;
    logic              step_done;
    logic [15:0]       step_empty;
    logic [7:0]        nan_seen;

    // Reset synchronizers
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_raw (rst_n),
        .rst       (core_rst)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_raw (reg_rst_n),
        .rst       (reg_rst)
    );

    // Channel pins
    assign pin_rd_data[0] = pc0_rd_data;
    assign pin_rd_valid[0] = pc0_rd_valid;
    assign pin_rd_tag[0] = pc0_rd_tag;
    assign pc0_req_data = pin_req_data[0];
    assign pc0_req_valid = pin_req_valid[0];
    assign pin_req_ready[0] = pc0_req_ready;

    assign pin_rd_data[1] = pc1_rd_data;
    assign pin_rd_valid[1] = pc1_rd_valid;
    assign pin_rd_tag[1] = pc1_rd_tag;
    assign pc1_req_data = pin_req_data[1];
    assign pc1_req_valid = pin_req_valid[1];
    assign pin_req_ready[1] = pc1_req_ready;

    assign pin_rd_data[2] = pc2_rd_data;
    assign pin_rd_valid[2] = pc2_rd_valid;
    assign pin_rd_tag[2] = pc2_rd_tag;
    assign pc2_req_data = pin_req_data[2];
    assign pc2_req_valid = pin_req_valid[2];
    assign pin_req_ready[2] = pc2_req_ready;

    assign pin_rd_data[3] = pc3_rd_data;
    assign pin_rd_valid[3] = pc3_rd_valid;
    assign pin_rd_tag[3] = pc3_rd_tag;
    assign pc3_req_data = pin_req_data[3];
    assign pc3_req_valid = pin_req_valid[3];
    assign pin_req_ready[3] = pc3_req_ready;

    assign pin_rd_data[4] = pc4_rd_data;
    assign pin_rd_valid[4] = pc4_rd_valid;
    assign pin_rd_tag[4] = pc4_rd_tag;
    assign pc4_req_data = pin_req_data[4];
    assign pc4_req_valid = pin_req_valid[4];
    assign pin_req_ready[4] = pc4_req_ready;

    assign pin_rd_data[5] = pc5_rd_data;
    assign pin_rd_valid[5] = pc5_rd_valid;
    assign pin_rd_tag[5] = pc5_rd_tag;
    assign pc5_req_data = pin_req_data[5];
    assign pc5_req_valid = pin_req_valid[5];
    assign pin_req_ready[5] = pc5_req_ready;

    assign pin_rd_data[6] = pc6_rd_data;
    assign pin_rd_valid[6] = pc6_rd_valid;
    assign pin_rd_tag[6] = pc6_rd_tag;
    assign pc6_req_data = pin_req_data[6];
    assign pc6_req_valid = pin_req_valid[6];
    assign pin_req_ready[6] = pc6_req_ready;

    assign pin_rd_data[7] = pc7_rd_data;
    assign pin_rd_valid[7] = pc7_rd_valid;
    assign pin_rd_tag[7] = pc7_rd_tag;
    assign pc7_req_data = pin_req_data[7];
    assign pc7_req_valid = pin_req_valid[7];
    assign pin_req_ready[7] = pc7_req_ready;

    // Stations of each channel
    for (genvar k = 0; k < 8; k++) begin : g_channel
        // Retime the reset for the spine stations. The south strip takes the synchronized
        // reset directly, so the pins go quiet within the synchronizer's latency.
        always_ff @(posedge clk) begin
            station_rst[k] <= core_rst;
        end

        rd_station u_rd_south (
            .clk       (clk),
            .rst       (core_rst),
            .in_data   (pin_rd_data[k]),
            .in_valid  (pin_rd_valid[k]),
            .in_tag    (pin_rd_tag[k]),
            .out_data  (south_rd_data[k]),
            .out_valid (south_rd_valid[k]),
            .out_tag   (south_rd_tag[k])
        );

        rd_station u_rd_spine (
            .clk       (clk),
            .rst       (station_rst[k]),
            .in_data   (south_rd_data[k]),
            .in_valid  (south_rd_valid[k]),
            .in_tag    (south_rd_tag[k]),
            .out_data  (part_rd_data[k]),
            .out_valid (part_rd_valid[k]),
            .out_tag   (part_rd_tag[k])
        );

        part_station #(
            .WIDTH (28),
            .DEPTH (3)
        ) u_req_spine (
            .clk       (clk),
            .rst       (station_rst[k]),
            .scan_en   (scan_en),
            .in_valid  (part_req_valid[k]),
            .in_data   (part_req_data[k]),
            .in_ready  (part_req_ready[k]),
            .out_valid (spine_req_valid[k]),
            .out_data  (spine_req_data[k]),
            .out_ready (south_req_ready[k])
        );

        req_station #(
            .WIDTH (28)
        ) u_req_south (
            .clk       (clk),
            .rst       (core_rst),
            .scan_en   (scan_en),
            .in_valid  (spine_req_valid[k]),
            .in_data   (spine_req_data[k]),
            .in_ready  (south_req_ready[k]),
            .out_valid (pin_req_valid[k]),
            .out_data  (pin_req_data[k]),
            .out_ready (pin_req_ready[k])
        );

        part_station #(
            .WIDTH (64),
            .DEPTH (2)
        ) u_po_spine (
            .clk       (clk),
            .rst       (station_rst[k]),
            .scan_en   (scan_en),
            .in_valid  (part_po_valid[k]),
            .in_data   (part_po_data[k]),
            .in_ready  (part_po_ready[k]),
            .out_valid (spine_po_valid[k]),
            .out_data  (spine_po_data[k]),
            .out_ready (merge_po_ready[k])
        );

        // Status stations
        always_ff @(posedge clk) begin
            if (station_rst[k]) begin
                spine_busy[k] <= 1'b0;
                spine_error[k] <= 1'b0;
                center_busy[k] <= 1'b0;
                center_error[k] <= 1'b0;
            end else begin
                spine_busy[k] <= part_busy[k];
                spine_error[k] <= part_error[k];
                center_busy[k] <= spine_busy[k];
                center_error[k] <= spine_error[k];
            end
        end

        // Reset pipeline to the partition
        always_ff @(posedge clk) begin
            part_rst_pipe[k] <= !core_rst;
            part_rst_n[k] <= part_rst_pipe[k];
        end
    end

    // Query broadcast
    bc_tx u_bc_tx (
        .clk         (clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .q_data      (q_data),
        .q_valid     (q_valid),
        .q_ready     (q_ready),
        .scale       (scale),
        .len         (len),
        .kbase       (kbase),
        .vbase       (vbase),
        .busy        (center_busy),
        .bc_data     (part_bc_data),
        .bc_addr     (part_bc_addr),
        .bc_valid    (part_bc_valid),
        .bc_sel      (part_bc_sel),
        .step_start  (step_start)
    );

    // Record merge
    merge u_merge (
        .clk        (clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .po_valid   (spine_po_valid),
        .po_data    (spine_po_data),
        .po_ready   (merge_po_ready),
        .res_data   (res_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .nan_seen   (nan_seen),
        .step_done  (step_done),
        .step_empty (step_empty)
    );

    // Registers
    reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst      (reg_rst),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_index    (reg_addr[7:2]),
        .reg_wdata    (reg_wdata[22:0]),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .clk          (clk),
        .rst          (core_rst),
        .access       (access),
        .access_write (access_write),
        .access_index (access_index),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    kva_regs u_regs (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .access       (access),
        .access_write (access_write),
        .access_index (access_index),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata),
        .tag_error    (center_error),
        .nan_seen     (nan_seen),
        .step_start   (step_start),
        .step_done    (step_done),
        .step_empty   (step_empty),
        .scale        (scale),
        .len          (len),
        .kbase        (kbase),
        .vbase        (vbase)
    );

    // Partitions
    kva_part u_pc0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .rd_data   (part_rd_data[0]),
        .rd_valid  (part_rd_valid[0]),
        .rd_tag    (part_rd_tag[0]),
        .req_data  (part_req_data[0]),
        .req_valid (part_req_valid[0]),
        .req_ready (part_req_ready[0]),
        .bc_data   (part_bc_data[0]),
        .bc_addr   (part_bc_addr[0]),
        .bc_valid  (part_bc_valid[0]),
        .bc_sel    (part_bc_sel[0]),
        .po_data   (part_po_data[0]),
        .po_last   (part_po_last[0]),
        .po_valid  (part_po_valid[0]),
        .po_ready  (part_po_ready[0]),
        .part_busy (part_busy[0]),
        .part_err  (part_error[0]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    kva_part u_pc1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .rd_data   (part_rd_data[1]),
        .rd_valid  (part_rd_valid[1]),
        .rd_tag    (part_rd_tag[1]),
        .req_data  (part_req_data[1]),
        .req_valid (part_req_valid[1]),
        .req_ready (part_req_ready[1]),
        .bc_data   (part_bc_data[1]),
        .bc_addr   (part_bc_addr[1]),
        .bc_valid  (part_bc_valid[1]),
        .bc_sel    (part_bc_sel[1]),
        .po_data   (part_po_data[1]),
        .po_last   (part_po_last[1]),
        .po_valid  (part_po_valid[1]),
        .po_ready  (part_po_ready[1]),
        .part_busy (part_busy[1]),
        .part_err  (part_error[1]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    kva_part u_pc2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .rd_data   (part_rd_data[2]),
        .rd_valid  (part_rd_valid[2]),
        .rd_tag    (part_rd_tag[2]),
        .req_data  (part_req_data[2]),
        .req_valid (part_req_valid[2]),
        .req_ready (part_req_ready[2]),
        .bc_data   (part_bc_data[2]),
        .bc_addr   (part_bc_addr[2]),
        .bc_valid  (part_bc_valid[2]),
        .bc_sel    (part_bc_sel[2]),
        .po_data   (part_po_data[2]),
        .po_last   (part_po_last[2]),
        .po_valid  (part_po_valid[2]),
        .po_ready  (part_po_ready[2]),
        .part_busy (part_busy[2]),
        .part_err  (part_error[2]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    kva_part u_pc3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .rd_data   (part_rd_data[3]),
        .rd_valid  (part_rd_valid[3]),
        .rd_tag    (part_rd_tag[3]),
        .req_data  (part_req_data[3]),
        .req_valid (part_req_valid[3]),
        .req_ready (part_req_ready[3]),
        .bc_data   (part_bc_data[3]),
        .bc_addr   (part_bc_addr[3]),
        .bc_valid  (part_bc_valid[3]),
        .bc_sel    (part_bc_sel[3]),
        .po_data   (part_po_data[3]),
        .po_last   (part_po_last[3]),
        .po_valid  (part_po_valid[3]),
        .po_ready  (part_po_ready[3]),
        .part_busy (part_busy[3]),
        .part_err  (part_error[3]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    kva_part u_pc4 (
        .clk       (clk),
        .rst_n     (part_rst_n[4]),
        .rd_data   (part_rd_data[4]),
        .rd_valid  (part_rd_valid[4]),
        .rd_tag    (part_rd_tag[4]),
        .req_data  (part_req_data[4]),
        .req_valid (part_req_valid[4]),
        .req_ready (part_req_ready[4]),
        .bc_data   (part_bc_data[4]),
        .bc_addr   (part_bc_addr[4]),
        .bc_valid  (part_bc_valid[4]),
        .bc_sel    (part_bc_sel[4]),
        .po_data   (part_po_data[4]),
        .po_last   (part_po_last[4]),
        .po_valid  (part_po_valid[4]),
        .po_ready  (part_po_ready[4]),
        .part_busy (part_busy[4]),
        .part_err  (part_error[4]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16])
    );

    kva_part u_pc5 (
        .clk       (clk),
        .rst_n     (part_rst_n[5]),
        .rd_data   (part_rd_data[5]),
        .rd_valid  (part_rd_valid[5]),
        .rd_tag    (part_rd_tag[5]),
        .req_data  (part_req_data[5]),
        .req_valid (part_req_valid[5]),
        .req_ready (part_req_ready[5]),
        .bc_data   (part_bc_data[5]),
        .bc_addr   (part_bc_addr[5]),
        .bc_valid  (part_bc_valid[5]),
        .bc_sel    (part_bc_sel[5]),
        .po_data   (part_po_data[5]),
        .po_last   (part_po_last[5]),
        .po_valid  (part_po_valid[5]),
        .po_ready  (part_po_ready[5]),
        .part_busy (part_busy[5]),
        .part_err  (part_error[5]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[23:20]),
        .scan_out  (scan_out[23:20])
    );

    kva_part u_pc6 (
        .clk       (clk),
        .rst_n     (part_rst_n[6]),
        .rd_data   (part_rd_data[6]),
        .rd_valid  (part_rd_valid[6]),
        .rd_tag    (part_rd_tag[6]),
        .req_data  (part_req_data[6]),
        .req_valid (part_req_valid[6]),
        .req_ready (part_req_ready[6]),
        .bc_data   (part_bc_data[6]),
        .bc_addr   (part_bc_addr[6]),
        .bc_valid  (part_bc_valid[6]),
        .bc_sel    (part_bc_sel[6]),
        .po_data   (part_po_data[6]),
        .po_last   (part_po_last[6]),
        .po_valid  (part_po_valid[6]),
        .po_ready  (part_po_ready[6]),
        .part_busy (part_busy[6]),
        .part_err  (part_error[6]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[27:24]),
        .scan_out  (scan_out[27:24])
    );

    kva_part u_pc7 (
        .clk       (clk),
        .rst_n     (part_rst_n[7]),
        .rd_data   (part_rd_data[7]),
        .rd_valid  (part_rd_valid[7]),
        .rd_tag    (part_rd_tag[7]),
        .req_data  (part_req_data[7]),
        .req_valid (part_req_valid[7]),
        .req_ready (part_req_ready[7]),
        .bc_data   (part_bc_data[7]),
        .bc_addr   (part_bc_addr[7]),
        .bc_valid  (part_bc_valid[7]),
        .bc_sel    (part_bc_sel[7]),
        .po_data   (part_po_data[7]),
        .po_last   (part_po_last[7]),
        .po_valid  (part_po_valid[7]),
        .po_ready  (part_po_ready[7]),
        .part_busy (part_busy[7]),
        .part_err  (part_error[7]),
        .scan_en   (scan_en),
        .scan_in   (scan_in[31:28]),
        .scan_out  (scan_out[31:28])
    );

    assign scan_out[40:32] = 9'd0;

endmodule
