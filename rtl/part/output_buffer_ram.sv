// Partial-output buffer

module output_buffer_ram (
    input  logic        clk,
    input  logic        rst,
    input  logic        acc_read,
    input  logic [6:0]  acc_read_addr,
    input  logic        acc_write,
    input  logic [6:0]  acc_write_addr,
    input  logic [63:0] acc_write_data,
    input  logic        drain_read,
    input  logic [6:0]  drain_addr,
    output logic [63:0] read_data
);

    logic [63:0] rd_out;
    logic [6:0]  addr;

    // Select the address by priority
    always_comb begin
        if (acc_read) begin
            addr = acc_read_addr;
        end else if (acc_write) begin
            addr = acc_write_addr;
        end else begin
            addr = drain_addr;
        end
    end

    fakeram7_128x64 u_macro (
        .rd_out  (rd_out),
        .addr_in (addr),
        .we_in   (acc_write),
        .wd_in   (acc_write_data),
        .clk     (clk),
        .ce_in   (acc_read | acc_write | drain_read)
    );

    // Capture read data
    always_ff @(posedge clk) begin
        read_data <= rd_out;
    end

    // Check one access a cycle
    logic [1:0] requests;

    assign requests = 2'(acc_read) + 2'(acc_write) + 2'(drain_read);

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

    always_ff @(posedge clk) begin
        if (!rst & checking) begin
            output_collision: assert (requests <= 2'd1);
        end
    end

endmodule
