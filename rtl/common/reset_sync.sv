// Reset synchronizer

// The raw reset passes as data, so assertion and release both reach the
// synchronous-reset flops as timed signals.
module reset_sync (
    input  logic clk,
    input  logic rst_n_raw,
    output logic rst
);

    logic rst_n_sync;

    sync_cell u_sync (
        .clk (clk),
        .d   (rst_n_raw),
        .q   (rst_n_sync)
    );

    assign rst = ~rst_n_sync;

endmodule
