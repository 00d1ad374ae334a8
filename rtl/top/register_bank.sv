// Register on a gated clock

module register_bank #(
    parameter int               WIDTH = 16,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;

    // The gate opens in reset too, so the reset value is loaded
    clock_gate u_gate (
        .clk         (clk),
        .enable      (load || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst)
            q <= RESET;
        else
            q <= d;
    end

endmodule
