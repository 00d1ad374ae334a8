// Tile buffer

module tile_buffer_ram (
    input  logic         clk,
    input  logic         rst,
    input  logic         weight_read,
    input  logic [5:0]   weight_addr,
    input  logic         score_write,
    input  logic [5:0]   score_addr,
    input  logic         convert_read,
    input  logic         convert_write,
    input  logic [5:0]   convert_addr,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    logic [255:0] rd_out;
    logic [5:0]   addr;

    // Select the address by priority
    always_comb begin
        if (weight_read) begin
            addr = weight_addr;
        end else if (score_write) begin
            addr = score_addr;
        end else begin
            addr = convert_addr;
        end
    end

    fakeram7_64x256 u_macro (
        .rd_out  (rd_out),
        .addr_in (addr),
        .we_in   (score_write | convert_write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (weight_read | score_write | convert_read | convert_write)
    );

    // Capture read data
    always_ff @(posedge clk) begin
        read_data <= rd_out;
    end

    // Check one access a cycle
    logic [2:0] requests;

    assign requests = 3'(weight_read) + 3'(score_write) + 3'(convert_read) + 3'(convert_write);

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
            tile_collision: assert (requests <= 3'd1);
        end
    end

endmodule
