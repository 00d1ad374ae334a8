// Two-entry skid station

module req_station #(
    parameter int WIDTH = 28
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             take;
    logic             main_free;
    logic             main_load;
    logic             skid_valid_next;
    logic             main_clk;
    logic             skid_clk;

    assign take = in_valid && in_ready;
    assign main_free = !out_valid || out_ready;
    assign main_load = main_free && (skid_valid || take);

    // Park a word in the skid entry while the output stalls
    assign skid_valid_next = main_free ? 1'b0 : (skid_valid || take);

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (main_free)
                out_valid <= skid_valid || take;
            skid_valid <= skid_valid_next;
            in_ready <= !skid_valid_next;
        end
    end

    // Gate the data registers instead of holding them with muxes
    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
