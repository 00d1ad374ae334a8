// Query buffer

module query_buffer_ram (
    input  logic         clk,
    input  logic         rst,
    input  logic         write,
    input  logic [5:0]   write_addr,
    input  logic [255:0] write_data,
    input  logic         read,
    input  logic [5:0]   read_addr,
    output logic [255:0] read_data
);

    logic [255:0] rd_out;

    fakeram7_64x256 u_macro (
        .rd_out  (rd_out),
        .addr_in (write ? write_addr : read_addr),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (write | read)
    );

    // Capture read data
    always_ff @(posedge clk) begin
        read_data <= rd_out;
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

    // Check one access a cycle
    always_ff @(posedge clk) begin
        if (!rst & checking) begin
            query_collision: assert (!(write & read));
        end
    end

endmodule
