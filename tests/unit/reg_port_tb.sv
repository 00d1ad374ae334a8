// Register port and register file unit testbench

module reg_port_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CLK_PERIOD = 1.0;
    localparam real REG_PERIOD = 4.0037;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    logic        core_rst;
    logic        reg_rst;
    logic        access;
    logic        access_write;
    logic [5:0]  access_index;
    logic [22:0] access_wdata;
    logic [31:0] access_rdata;
    logic [7:0]  tag_error = '0;
    logic [7:0]  nan_seen = '0;
    logic        step_start = 1'b0;
    logic        step_done = 1'b0;
    logic [15:0] step_empty = '0;
    logic [15:0]      scale;
    logic [7:0][16:0] len;
    logic [7:0][22:0] kbase;
    logic [7:0][22:0] vbase;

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

    reg_port dut (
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
        .scan_en      (1'b0),
        .access       (access),
        .access_write (access_write),
        .access_index (access_index),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata),
        .tag_error    (tag_error),
        .nan_seen     (nan_seen),
        .step_start   (step_start),
        .step_done    (step_done),
        .step_empty   (step_empty),
        .scale        (scale),
        .len          (len),
        .kbase        (kbase),
        .vbase        (vbase)
    );

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #1.7;
        forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", what);
        end
    endtask

    // Acknowledge monitor
    int  ack_count = 0;
    bit  ack_last = 1'b0;
    real ack_time = 0.0;

    always @(posedge reg_clk) begin
        if (reg_ack) begin
            ack_count++;
            ack_time = $realtime;
            if (ack_last) begin
                failed++;
                $display("FAIL reg_ack high for two cycles at %t", $realtime);
            end
        end
        ack_last = reg_ack;
    end

    // Core-side access monitor, sampled away from the clk edge
    int  access_count = 0;
    real access_time = 0.0;

    always @(negedge clk) begin
        if (access) begin
            access_count++;
            access_time = $realtime;
        end
    end

    // Drive the core reset and note when it falls and rises. The times are taken here rather
    // than on the rst_n edges, which race with the checks at the end of a fork.
    real core_fall_time = 0.0;
    real core_rise_time = 0.0;

    task automatic drive_core_reset(input logic value);
        if (rst_n && !value)
            core_fall_time = $realtime;
        else if (!rst_n && value)
            core_rise_time = $realtime;
        rst_n = value;
    endtask

    // Host access: hold the request until the acknowledge, then drop it for a cycle.
    // With abandon set, the host also gives up when it resets the register port.
    real raise_time = 0.0;

    task automatic host_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit acked,
                               input bit abandon = 1'b0, input int limit = 400);
        acked = 1'b0;
        rdata = 'x;
        @(posedge reg_clk);
        raise_time = $realtime;
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= addr;
        reg_wdata <= wdata;
        for (int i = 0; i < limit; i++) begin
            @(posedge reg_clk);
            if (reg_ack) begin
                acked = 1'b1;
                rdata = reg_rdata;
                break;
            end
            if (abandon && !reg_rst_n)
                break;
        end
        reg_req <= 1'b0;
        reg_write <= 1'b0;
        reg_addr <= $urandom();
        reg_wdata <= $urandom();
        @(posedge reg_clk);
    endtask

    task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
        logic [31:0] rdata;
        bit          acked;
        int          acks_before = ack_count;
        host_access(1'b1, addr, wdata, rdata, acked);
        check(acked && ack_count == acks_before + 1, $sformatf("write %h acknowledged once", addr));
    endtask

    task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
        bit acked;
        int acks_before = ack_count;
        host_access(1'b0, addr, 32'd0, rdata, acked);
        check(acked && ack_count == acks_before + 1, $sformatf("read %h acknowledged once", addr));
    endtask

    task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input string what);
        logic [31:0] rdata;
        read_reg(addr, rdata);
        check(rdata === want, $sformatf("%s: read %h = %h, expected %h", what, addr, rdata, want));
    endtask

    // Reference contents
    function automatic logic [31:0] model_write(input logic [7:0] addr, input logic [31:0] wdata);
        int index = addr[7:2];
        if (index == 3)
            return {16'd0, wdata[15:0]};
        if (index >= 4 && index < 36) begin
            case ((index - 4) % 4)
                0: return (wdata[16] && wdata[15:0] != 0) ? 32'h10000 : {15'd0, wdata[16:0]};
                1, 2: return {9'd0, wdata[22:0]};
                default: return 32'd0;
            endcase
        end
        return 32'd0;
    endfunction

    function automatic logic [31:0] reset_value(input logic [7:0] addr);
        case (addr[7:2])
            6'd0: return 32'h4B56_4120;
            6'd3: return 32'h0000_8294;
            default: return 32'd0;
        endcase
    endfunction

    function automatic bit writable(input logic [7:0] addr);
        int index = addr[7:2];
        return index == 3 || (index >= 4 && index < 36 && (index - 4) % 4 != 3);
    endfunction

    task automatic pulse_events(input logic [7:0] tags, input logic [7:0] nans);
        @(posedge clk);
        tag_error <= tags;
        nan_seen <= nans;
        @(posedge clk);
        tag_error <= '0;
        nan_seen <= '0;
    endtask

    // Start the host access and the reset apart by an offset of either sign
    task automatic host_delay(input real offset);
        if (offset < 0.0)
            #(-offset);
    endtask

    task automatic reset_delay(input real offset);
        if (offset > 0.0)
            #(offset);
    endtask

    task automatic core_reset(input real delay_ns, input real low_ns);
        #(delay_ns);
        drive_core_reset(1'b0);
        #(low_ns);
        drive_core_reset(1'b1);
    endtask

    // Handshake phase seen by the register side when a reset reaches it
    int phase_hits [string];

    function automatic string phase_name();
        return $sformatf("state%0d req%0d seen%0d ack%0d ackseen%0d", dut.state, dut.req_level,
                         dut.req_seen, dut.ack_level, dut.ack_seen);
    endfunction

    logic core_rst_last = 1'b0;
    logic reg_rst_last = 1'b0;

    always @(posedge clk) begin
        if (core_rst && !core_rst_last)
            phase_hits[{"core ", phase_name()}]++;
        core_rst_last <= u_core_reset.rst;
    end

    always @(posedge reg_clk) begin
        if (reg_rst && !reg_rst_last)
            phase_hits[{"reg ", phase_name()}]++;
        reg_rst_last <= reg_rst;
    end

    initial begin
        logic [31:0] rdata;
        logic [31:0] value;
        logic [31:0] shadow [64];
        bit          acked;
        int          acks_before;
        int          no_ack;
        int          made_after;
        int          landed_writes;
        logic [7:0]  addr;

        $display("reg_port_tb: reset");
        #40;
        rst_n = 1'b1;
        #20;
        reg_rst_n = 1'b1;
        #40;

        $display("reg_port_tb: reset values");
        for (int index = 0; index < 64; index++) begin
            shadow[index] = reset_value(8'(index * 4));
            expect_reg(8'(index * 4), shadow[index], "reset value");
        end

        $display("reg_port_tb: writes and reads");
        for (int round = 0; round < 3; round++) begin
            for (int index = 0; index < 64; index++) begin
                addr = 8'(index * 4 + $urandom_range(0, 3));
                value = $urandom();
                if (round == 1 && index >= 4 && (index - 4) % 4 == 0)
                    value[16:0] = 17'($urandom_range(65530, 65540));
                write_reg(addr, value);
                if (writable(addr))
                    shadow[index] = model_write(addr, value);
            end
            for (int index = 0; index < 64; index++)
                expect_reg(8'(index * 4 + $urandom_range(0, 3)), shadow[index], "write and read");
        end
        check(scale == shadow[3][15:0] && len[7] == shadow[32][16:0] &&
              kbase[2] == shadow[13][22:0] && vbase[5] == shadow[26][22:0],
              "configuration outputs follow the registers");

        $display("reg_port_tb: status and empty");
        pulse_events(8'h5A, 8'h81);
        expect_reg(8'h04, 32'h0000_815A, "status bits set");
        write_reg(8'h04, 32'h0000_0102);
        expect_reg(8'h04, 32'h0000_8058, "status write one to clear");
        @(posedge clk);
        step_start <= 1'b1;
        @(posedge clk);
        step_start <= 1'b0;
        expect_reg(8'h04, 32'h0001_8058, "step in flight");
        @(posedge clk);
        step_done <= 1'b1;
        step_empty <= 16'hA5C3;
        @(posedge clk);
        step_done <= 1'b0;
        expect_reg(8'h04, 32'h0000_8058, "step finished");
        expect_reg(8'h08, 32'h0000_A5C3, "EMPTY of the last step");
        write_reg(8'h08, 32'hFFFF_FFFF);
        write_reg(8'h00, 32'hFFFF_FFFF);
        expect_reg(8'h08, 32'h0000_A5C3, "EMPTY is read-only");
        expect_reg(8'h00, 32'h4B56_4120, "ID is read-only");
        write_reg(8'h04, 32'hFFFF_FFFF);
        expect_reg(8'h04, 32'h0000_0000, "status cleared");

        // Core reset at every point of an access. An access that the core made before the reset
        // reads or writes the old contents, and one that the reset held off or cut is made after it.
        $display("reg_port_tb: core reset during an access");
        made_after = 0;
        for (int step = 0; step < 140; step++) begin
            bit          write;
            bit          after;
            logic [31:0] pattern;
            real         offset;
            write = step[0];
            pattern = $urandom();
            offset = 0.31 * step - 12.93;
            write_reg(8'h0C, 32'h1234);
            acks_before = ack_count;
            fork
                begin
                    host_delay(offset);
                    host_access(write, 8'h0C, pattern, rdata, acked);
                end
                begin
                    reset_delay(offset);
                    core_reset(0.0, 330.0);
                end
            join
            after = access_time > core_rise_time;
            made_after += after;
            check(acked && ack_count == acks_before + 1,
                  $sformatf("access %0d around a core reset acknowledged once", step));
            if (raise_time > core_fall_time)
                check(after && ack_time > core_rise_time,
                      $sformatf("access %0d raised in a core reset served after it", step));
            if (!write)
                check(rdata === (after ? 32'h8294 : 32'h1234),
                      $sformatf("read %0d around a core reset, made %s it: %h", step, after ? "after" : "before", rdata));
            #30;
            check(ack_count == acks_before + 1, "no late acknowledge after a core reset");
            expect_reg(8'h0C, (write && after) ? {16'd0, pattern[15:0]} : 32'h8294,
                       $sformatf("SCALE after a core reset, %s %0d made %s it", write ? "write" : "read", step,
                                 after ? "after" : "before"));
        end
        $display("  %0d accesses made before the core reset, %0d after it", 140 - made_after, made_after);
        check(made_after > 20 && made_after < 120, "accesses made on both sides of a core reset");

        // An access raised in a core reset waits for its end and is served once
        $display("reg_port_tb: accesses raised in a core reset");
        for (int step = 0; step < 2; step++) begin
            write_reg(8'h0C, 32'h2468);
            drive_core_reset(1'b0);
            #40;
            acks_before = ack_count;
            fork
                host_access(step[0], step[0] ? 8'h0C : 8'h00, 32'h5555, rdata, acked);
                begin
                    #300;
                    drive_core_reset(1'b1);
                end
            join
            check(acked && ack_count == acks_before + 1 && ack_time > core_rise_time,
                  $sformatf("%s raised in a core reset served once after it", step[0] ? "write" : "read"));
            #60;
            check(ack_count == acks_before + 1, "no second acknowledge after a core reset");
            if (step[0])
                expect_reg(8'h0C, 32'h5555, "write raised in a core reset");
            else
                check(rdata === 32'h4B56_4120, $sformatf("read raised in a core reset: %h", rdata));
        end

        // Accesses raised at the first reg_clk edge after a core reset, with the release stepped
        // over one reg_clk period
        $display("reg_port_tb: accesses at the first reg_clk edge after a core reset");
        for (int step = 0; step < 64; step++) begin
            bit  write;
            real lead;
            write = !step[0];
            lead = REG_PERIOD * (real'(step / 2) + 0.5) / 32.0;
            value = $urandom();
            if (value[15:0] == 16'h8294)
                value[15:0] = 16'h1234;
            drive_core_reset(1'b0);
            #330;
            @(posedge reg_clk);
            #(REG_PERIOD - lead);
            drive_core_reset(1'b1);
            acks_before = ack_count;
            host_access(write, write ? 8'h0C : 8'h00, value, rdata, acked);
            check(acked && ack_count == acks_before + 1,
                  $sformatf("%s raised %.3f ns after a core reset acknowledged once", write ? "write" : "read", lead));
            if (write)
                expect_reg(8'h0C, {16'd0, value[15:0]}, $sformatf("write raised %.3f ns after a core reset", lead));
            else
                check(rdata === 32'h4B56_4120, $sformatf("read of ID raised %.3f ns after a core reset: %h", lead, rdata));
        end
        write_reg(8'h14, 32'h00AB_CDEF);
        expect_reg(8'h14, 32'h002B_CDEF, "access after core resets");

        // Register port reset at every point of an access, with the host holding on
        $display("reg_port_tb: register port reset, host holds the request");
        for (int step = 0; step < 90; step++) begin
            real offset;
            offset = 0.53 * step - 15.89;
            value = $urandom();
            acks_before = ack_count;
            fork
                begin
                    host_delay(offset);
                    host_access(1'b1, 8'h18, value, rdata, acked);
                end
                begin
                    reset_delay(offset);
                    reg_rst_n = 1'b0;
                    #(10 * REG_PERIOD);
                    reg_rst_n = 1'b1;
                end
            join
            check(acked && ack_count == acks_before + 1,
                  $sformatf("held access %0d across a port reset acknowledged once", step));
            expect_reg(8'h18, {9'd0, value[22:0]}, "held write across a port reset");
        end

        // Register port reset at every point of an access, with the host giving up
        $display("reg_port_tb: register port reset, host abandons the access");
        no_ack = 0;
        for (int step = 0; step < 90; step++) begin
            logic [31:0] old;
            real         reset_time;
            real         offset;
            offset = 0.53 * step - 15.89;
            read_reg(8'h28, old);
            value = $urandom();
            acks_before = ack_count;
            fork
                begin
                    host_delay(offset);
                    host_access(1'b1, 8'h28, value, rdata, acked, 1'b1);
                end
                begin
                    reset_delay(offset);
                    reg_rst_n = 1'b0;
                    reset_time = $realtime;
                    #(10 * REG_PERIOD);
                    reg_rst_n = 1'b1;
                end
            join
            // Within the synchronizer's two cycles an access can still complete
            check(ack_count == acks_before + (acked ? 1 : 0) ||
                  (ack_count == acks_before + 1 && ack_time < reset_time + 3 * REG_PERIOD),
                  $sformatf("abandoned access %0d: no acknowledge after the reset", step));
            if (!acked)
                no_ack++;
            read_reg(8'h28, rdata);
            check(rdata === old || rdata === {9'd0, value[22:0]},
                  $sformatf("abandoned write %0d lands or not: %h", step, rdata));
        end
        check(no_ack > 45, $sformatf("most abandoned accesses got no acknowledge (%0d)", no_ack));

        // Both resets together
        $display("reg_port_tb: both resets during an access");
        write_reg(8'h0C, 32'h8294);
        landed_writes = 0;
        for (int step = 0; step < 40; step++) begin
            bit reg_first;
            bit landed;
            reg_first = step[0];
            acks_before = ack_count;
            fork
                host_access(step[1], 8'h0C, 32'h7777, rdata, acked, step[2]);
                begin
                    #(0.71 * step + 0.05);
                    drive_core_reset(1'b0);
                    reg_rst_n = 1'b0;
                    #(reg_first ? 40.0 : 330.0);
                    if (reg_first)
                        reg_rst_n = 1'b1;
                    else
                        drive_core_reset(1'b1);
                    #(reg_first ? 290.0 : 40.0);
                    drive_core_reset(1'b1);
                    reg_rst_n = 1'b1;
                end
            join
            check(ack_count <= acks_before + 1 && (acked || step[2]),
                  $sformatf("access %0d across both resets", step));
            if (acked && !step[1])
                check(rdata === 32'h8294, $sformatf("read %0d across both resets: %h", step, rdata));
            landed = acked && step[1] && ack_time > core_rise_time;
            landed_writes += landed;
            #50;

            // A write acknowledged after the core reset is made after it and stays. One made
            // before it, or given up in the port reset, leaves the reset value.
            read_reg(8'h0C, rdata);
            check(rdata === (landed ? 32'h7777 : 32'h8294),
                  $sformatf("SCALE after both resets %0d: %h", step, rdata));
            write_reg(8'h0C, 32'h8294);
        end
        $display("  %0d writes made after both resets", landed_writes);

        // A request raised while the port is in reset is served once it ends
        $display("reg_port_tb: request raised during a port reset");
        for (int step = 0; step < 8; step++) begin
            reg_rst_n = 1'b0;
            #(3 * REG_PERIOD + 0.4 * step);
            acks_before = ack_count;
            fork
                host_access(1'b1, 8'h1C + 8'(16 * step), 32'h99, rdata, acked);
                begin
                    #(6 * REG_PERIOD);
                    reg_rst_n = 1'b1;
                end
            join
            check(acked && ack_count == acks_before + 1, "request from a port reset served once");
            write_reg(8'h24, 32'(step));
            expect_reg(8'h24, 32'(step), "first access after a port reset");
        end

        $display("reg_port_tb: phases hit by a reset");
        foreach (phase_hits[name])
            $display("  %s: %0d", name, phase_hits[name]);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "reg_port_tb failed");
        $finish;
    end

endmodule
