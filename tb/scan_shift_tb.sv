// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef KVA_TOP
    localparam int CHAINS = 41;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MAX_CYCLES = 65536;
    localparam int MAX_REPORTS = 10;
    localparam real HALF_PERIOD = 5.0;

    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    always #(HALF_PERIOD) clk = ~clk;
    always #(HALF_PERIOD) reg_clk = ~reg_clk;

    // Every functional input is held at 0
`ifdef KVA_TOP
    kva_top u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .pc0_rd_data   ('0),
        .pc0_rd_valid  (1'b0),
        .pc0_rd_tag    ('0),
        .pc0_req_data  (),
        .pc0_req_valid (),
        .pc0_req_ready (1'b0),
        .pc1_rd_data   ('0),
        .pc1_rd_valid  (1'b0),
        .pc1_rd_tag    ('0),
        .pc1_req_data  (),
        .pc1_req_valid (),
        .pc1_req_ready (1'b0),
        .pc2_rd_data   ('0),
        .pc2_rd_valid  (1'b0),
        .pc2_rd_tag    ('0),
        .pc2_req_data  (),
        .pc2_req_valid (),
        .pc2_req_ready (1'b0),
        .pc3_rd_data   ('0),
        .pc3_rd_valid  (1'b0),
        .pc3_rd_tag    ('0),
        .pc3_req_data  (),
        .pc3_req_valid (),
        .pc3_req_ready (1'b0),
        .pc4_rd_data   ('0),
        .pc4_rd_valid  (1'b0),
        .pc4_rd_tag    ('0),
        .pc4_req_data  (),
        .pc4_req_valid (),
        .pc4_req_ready (1'b0),
        .pc5_rd_data   ('0),
        .pc5_rd_valid  (1'b0),
        .pc5_rd_tag    ('0),
        .pc5_req_data  (),
        .pc5_req_valid (),
        .pc5_req_ready (1'b0),
        .pc6_rd_data   ('0),
        .pc6_rd_valid  (1'b0),
        .pc6_rd_tag    ('0),
        .pc6_req_data  (),
        .pc6_req_valid (),
        .pc6_req_ready (1'b0),
        .pc7_rd_data   ('0),
        .pc7_rd_valid  (1'b0),
        .pc7_rd_tag    ('0),
        .pc7_req_data  (),
        .pc7_req_valid (),
        .pc7_req_ready (1'b0),
        .q_data        ('0),
        .q_valid       (1'b0),
        .q_ready       (),
        .res_data      (),
        .res_valid     (),
        .res_ready     (1'b0),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      ('0),
        .reg_wdata     ('0),
        .reg_ack       (),
        .reg_rdata     (),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    kva_part u_dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rd_data   ('0),
        .rd_valid  (1'b0),
        .rd_tag    ('0),
        .req_data  (),
        .req_valid (),
        .req_ready (1'b0),
        .bc_data   ('0),
        .bc_addr   ('0),
        .bc_valid  (1'b0),
        .bc_sel    (1'b0),
        .po_data   (),
        .po_last   (),
        .po_valid  (),
        .po_ready  (1'b0),
        .part_busy (),
        .part_err  (),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    int length [CHAINS];
    logic invert [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknown [CHAINS];
    logic [CHAINS-1:0] history [MAX_CYCLES];

    int longest;
    int cycles;
    int seed;
    int failed;

    // Read the chain table written from the netlist
    task automatic read_chains();
        string path;
        int file;
        int chain;
        int chain_length;
        int inverted;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "SCAN FAIL no +chains= file");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "SCAN FAIL cannot open %s", path);
        end
        for (int index = 0; index < CHAINS; index++) begin
            length[index] = -1;
        end
        while ($fscanf(file, "%d %d %d", chain, chain_length, inverted) == 3) begin
            if (chain >= 0 && chain < CHAINS) begin
                length[chain] = chain_length;
                invert[chain] = inverted[0];
            end
        end
        $fclose(file);
        longest = 0;
        for (int index = 0; index < CHAINS; index++) begin
            if (length[index] < 1) begin
                $fatal(1, "SCAN FAIL chain %0d missing from %s", index, path);
            end
            if (length[index] > longest) begin
                longest = length[index];
            end
        end
        if (3 * longest > MAX_CYCLES) begin
            $fatal(1, "SCAN FAIL longest chain of %0d flops exceeds the history", longest);
        end
    endtask

    // Compare every scan output with the bit shifted in its chain length earlier
    task automatic check_outputs(input int cycle);
        logic expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (cycle < length[chain]) begin
                continue;
            end
            expected = history[cycle - length[chain]][chain] ^ invert[chain];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
                if ($isunknown(scan_out[chain])) begin
                    unknown[chain]++;
                end else begin
                    mismatches[chain]++;
                end
                if (mismatches[chain] + unknown[chain] <= MAX_REPORTS) begin
                    $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                             scan_out[chain], expected);
                end
            end
        end
    endtask

    // Shift a 0011 flush for one chain length, then a random pattern for two. Every bit that
    // reaches a scan output is compared, which is the flush and the first chain length of the
    // random pattern. The resets are released for the flush and asserted for the random
    // pattern, because in shift they are only data that the scan multiplexers must block.
    initial begin
        read_chains();
        cycles = 3 * longest;
        seed = 32'h4B5641;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle >= longest) begin
                history[cycle] = {$random(seed), $random(seed)};
            end else begin
                history[cycle] = {CHAINS{cycle[1]}};
            end
        end

        $display("shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest, cycles);
        scan_in = history[0];
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge clk);
            check_outputs(cycle);
            if (cycle < cycles) begin
                scan_in = history[cycle];
            end
            if (cycle % 1024 == 0) begin
                $display("shift: cycle %0d of %0d", cycle, cycles);
                $fflush;
            end
            if (cycle == longest) begin
                $display("shift: random pattern from cycle %0d, resets asserted", cycle);
                rst_n = 1'b0;
                reg_rst_n = 1'b0;
            end
        end

        // Report each chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] == 0 && unknown[chain] == 0 && compared[chain] > 0) begin
                $display("chain %0d: %0d flops, %0d bits compared, PASS", chain, length[chain],
                         compared[chain]);
            end else begin
                $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown, FAIL", chain,
                         length[chain], compared[chain], mismatches[chain], unknown[chain]);
                failed++;
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS");
            $finish;
        end
        $fatal(1, "SCAN FAIL %0d chains", failed);
    end

endmodule
