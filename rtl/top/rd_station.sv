// Read-beat station

module rd_station (
    input  logic         clk,
    input  logic         rst,
    input  logic [255:0] in_data,
    input  logic         in_valid,
    input  logic [4:0]   in_tag,
    output logic [255:0] out_data,
    output logic         out_valid,
    output logic [4:0]   out_tag
);

    // Drop beats in reset
    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    always_ff @(posedge clk) begin
        out_data <= in_data;
        out_tag <= in_tag;
    end

endmodule
