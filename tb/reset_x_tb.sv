// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_HALF = 0.5;
    localparam real REG_CLK_HALF = 2.0;
    localparam real REG_CLK_OFFSET = 0.25;
    localparam int CORE_RESET_CYCLES = 320;
    localparam int REG_RESET_CYCLES = 8;
    localparam int RESET_TAIL_CYCLES = 16;
    localparam int SETTLE_CYCLES = 16;
    localparam int SAMPLE_CYCLES = 64;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    // Offset the register clock so that no sample falls on one of its edges
    initial begin
        #(REG_CLK_OFFSET);
        forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
    end

    // Valids and requests idle, readies high, every data input unknown
`ifdef KVA_TOP
    logic [7:0] req_valid;
    logic [27:0] req_data [8];
    logic q_ready;
    logic res_valid;
    logic [63:0] res_data;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic [40:0] scan_out;

    kva_top u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .pc0_rd_data   ('x),
        .pc0_rd_valid  (1'b0),
        .pc0_rd_tag    ('x),
        .pc0_req_data  (req_data[0]),
        .pc0_req_valid (req_valid[0]),
        .pc0_req_ready (1'b1),
        .pc1_rd_data   ('x),
        .pc1_rd_valid  (1'b0),
        .pc1_rd_tag    ('x),
        .pc1_req_data  (req_data[1]),
        .pc1_req_valid (req_valid[1]),
        .pc1_req_ready (1'b1),
        .pc2_rd_data   ('x),
        .pc2_rd_valid  (1'b0),
        .pc2_rd_tag    ('x),
        .pc2_req_data  (req_data[2]),
        .pc2_req_valid (req_valid[2]),
        .pc2_req_ready (1'b1),
        .pc3_rd_data   ('x),
        .pc3_rd_valid  (1'b0),
        .pc3_rd_tag    ('x),
        .pc3_req_data  (req_data[3]),
        .pc3_req_valid (req_valid[3]),
        .pc3_req_ready (1'b1),
        .pc4_rd_data   ('x),
        .pc4_rd_valid  (1'b0),
        .pc4_rd_tag    ('x),
        .pc4_req_data  (req_data[4]),
        .pc4_req_valid (req_valid[4]),
        .pc4_req_ready (1'b1),
        .pc5_rd_data   ('x),
        .pc5_rd_valid  (1'b0),
        .pc5_rd_tag    ('x),
        .pc5_req_data  (req_data[5]),
        .pc5_req_valid (req_valid[5]),
        .pc5_req_ready (1'b1),
        .pc6_rd_data   ('x),
        .pc6_rd_valid  (1'b0),
        .pc6_rd_tag    ('x),
        .pc6_req_data  (req_data[6]),
        .pc6_req_valid (req_valid[6]),
        .pc6_req_ready (1'b1),
        .pc7_rd_data   ('x),
        .pc7_rd_valid  (1'b0),
        .pc7_rd_tag    ('x),
        .pc7_req_data  (req_data[7]),
        .pc7_req_valid (req_valid[7]),
        .pc7_req_ready (1'b1),
        .q_data        ('x),
        .q_valid       (1'b0),
        .q_ready       (q_ready),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .reg_req       (1'b0),
        .reg_write     (1'bx),
        .reg_addr      ('x),
        .reg_wdata     ('x),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (1'b0),
        .scan_in       ('x),
        .scan_out      (scan_out)
    );

    task automatic show(input string phase, input int cycle);
        for (int channel = 0; channel < 8; channel++) begin
            $display("sample %s %0d pc%0d_req_valid %b", phase, cycle, channel, req_valid[channel]);
            $display("sample %s %0d pc%0d_req_data %b", phase, cycle, channel, req_data[channel]);
        end
        $display("sample %s %0d q_ready %b", phase, cycle, q_ready);
        $display("sample %s %0d res_valid %b", phase, cycle, res_valid);
        $display("sample %s %0d res_data %b", phase, cycle, res_data);
        $display("sample %s %0d reg_ack %b", phase, cycle, reg_ack);
        $display("sample %s %0d reg_rdata %b", phase, cycle, reg_rdata);
        $display("sample %s %0d scan_out %b", phase, cycle, scan_out);
    endtask
`else
    logic req_valid;
    logic [27:0] req_data;
    logic po_valid;
    logic po_last;
    logic [63:0] po_data;
    logic part_busy;
    logic part_err;
    logic [3:0] scan_out;

    kva_part u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rd_data   ('x),
        .rd_valid  (1'b0),
        .rd_tag    ('x),
        .req_data  (req_data),
        .req_valid (req_valid),
        .req_ready (1'b1),
        .bc_data   ('x),
        .bc_addr   ('x),
        .bc_valid  (1'b0),
        .bc_sel    (1'bx),
        .po_data   (po_data),
        .po_last   (po_last),
        .po_valid  (po_valid),
        .po_ready  (1'b1),
        .part_busy (part_busy),
        .part_err  (part_err),
        .scan_en   (1'b0),
        .scan_in   ('x),
        .scan_out  (scan_out)
    );

    task automatic show(input string phase, input int cycle);
        $display("sample %s %0d req_valid %b", phase, cycle, req_valid);
        $display("sample %s %0d req_data %b", phase, cycle, req_data);
        $display("sample %s %0d po_valid %b", phase, cycle, po_valid);
        $display("sample %s %0d po_last %b", phase, cycle, po_last);
        $display("sample %s %0d po_data %b", phase, cycle, po_data);
        $display("sample %s %0d part_busy %b", phase, cycle, part_busy);
        $display("sample %s %0d part_err %b", phase, cycle, part_err);
        $display("sample %s %0d scan_out %b", phase, cycle, scan_out);
    endtask
`endif

`ifdef KVA_TOP
    // Release the register port reset after its minimum length
    initial begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("reset: reg_rst_n released at %0t ps", $time);
    end
`endif

    // Hold the core reset for its minimum length, sample its tail, release it,
    // and sample again once the synchronizer and the reset pipeline have passed
    initial begin
        $display("reset: asserted from an unknown state");
        for (int cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > CORE_RESET_CYCLES - RESET_TAIL_CYCLES) begin
                show("reset", cycle);
            end
        end
        rst_n = 1'b1;
        $display("reset: rst_n released at %0t ps", $time);
        for (int cycle = 1; cycle <= SETTLE_CYCLES + SAMPLE_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > SETTLE_CYCLES) begin
                show("run", cycle);
            end
        end
        $display("reset: done at %0t ps", $time);
        $finish;
    end

endmodule
