// Station unit testbench

module station_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   passed = 0;
    int   failed = 0;
    int   send_percent = 100;
    int   drain_percent = 100;

    always #0.5 clk = ~clk;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Partition-facing stations, the sender registers the ready it sees
    logic [2:0]       part_in_valid = '0;
    logic [2:0][15:0] part_in_data;
    logic [2:0]       part_in_ready;
    logic [2:0]       part_ready_seen = '0;
    logic [2:0]       part_out_valid;
    logic [2:0][15:0] part_out_data;
    logic [2:0]       part_out_ready = '0;
    int               part_sent [3];
    int               part_got [3];

    part_station #(.WIDTH (16), .DEPTH (3)) u_part3 (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .in_valid (part_in_valid[0]), .in_data (part_in_data[0]), .in_ready (part_in_ready[0]),
        .out_valid (part_out_valid[0]), .out_data (part_out_data[0]), .out_ready (part_out_ready[0])
    );

    part_station #(.WIDTH (16), .DEPTH (2)) u_part2 (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .in_valid (part_in_valid[1]), .in_data (part_in_data[1]), .in_ready (part_in_ready[1]),
        .out_valid (part_out_valid[1]), .out_data (part_out_data[1]), .out_ready (part_out_ready[1])
    );

    // Skid station with a plain valid/ready sender
    req_station #(.WIDTH (16)) u_skid (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .in_valid (part_in_valid[2]), .in_data (part_in_data[2]), .in_ready (part_in_ready[2]),
        .out_valid (part_out_valid[2]), .out_data (part_out_data[2]), .out_ready (part_out_ready[2])
    );

    for (genvar s = 0; s < 3; s++) begin : g_check
        always @(posedge clk) begin
            bit departed;

            // A partition word leaves when ready was high the cycle before, a plain one on ready
            departed = part_in_valid[s] && ((s == 2) ? part_in_ready[s] : part_ready_seen[s]);
            part_ready_seen[s] <= part_in_ready[s];
            if (departed) begin
                part_sent[s]++;
                part_in_valid[s] <= 1'b0;
            end
            if (!rst && (!part_in_valid[s] || departed) && $urandom_range(0, 99) < send_percent) begin
                part_in_valid[s] <= 1'b1;
                part_in_data[s] <= 16'(part_sent[s]);
            end

            part_out_ready[s] <= ($urandom_range(0, 99) < drain_percent);
            if (part_out_valid[s] && part_out_ready[s]) begin
                if (part_out_data[s] !== 16'(part_got[s])) begin
                    if (failed < 10)
                        $display("FAIL station %0d word %0d: got %0d", s, part_got[s],
                                 part_out_data[s]);
                    failed++;
                end else begin
                    passed++;
                end
                part_got[s]++;
            end
        end
    end

    task automatic run(input string name, input int cycles, input int send, input int drain);
        int start [3];
        send_percent = send;
        drain_percent = drain;
        for (int s = 0; s < 3; s++)
            start[s] = part_got[s];
        repeat (cycles) @(posedge clk);
        $display("  %s: words through %0d %0d %0d in %0d cycles", name, part_got[0] - start[0],
                 part_got[1] - start[1], part_got[2] - start[2], cycles);
        if (send == 100 && drain == 100) begin
            check(part_got[0] - start[0] >= cycles - 5, "three entries keep one word a cycle");
            check(part_got[1] - start[1] >= (2 * cycles) / 3 - 5, "two entries keep two in three");
            check(part_got[2] - start[2] >= cycles - 5, "skid station keeps one word a cycle");
        end
    endtask

    initial begin
        $display("station_tb: reset");
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        $display("station_tb: streaming");
        run("full rate", 3000, 100, 100);
        $display("station_tb: random gaps and stalls");
        run("random", 20000, 70, 50);
        run("slow drain", 20000, 100, 10);
        run("slow send", 20000, 10, 100);
        run("full rate again", 3000, 100, 100);

        // Let the stations empty, then compare counts
        send_percent = 0;
        drain_percent = 100;
        repeat (20) @(posedge clk);
        for (int s = 0; s < 3; s++)
            check(part_got[s] == part_sent[s],
                  $sformatf("station %0d: %0d sent, %0d received", s, part_sent[s], part_got[s]));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "station_tb failed");
        $finish;
    end

endmodule
