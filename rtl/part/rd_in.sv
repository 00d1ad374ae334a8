// Read-beat input

module rd_in (
    input  logic         clk,
    input  logic         rst,
    input  logic [255:0] rd_data,
    input  logic         rd_valid,
    input  logic [4:0]   rd_tag,
    output logic         beat_valid,
    output logic [255:0] lane_data,
    output logic         part_err
);

    logic [255:0] port_data;
    logic [255:0] stage_data;
    logic [4:0]   port_tag;
    logic [4:0]   expected_tag;

    // Port registers, beats dropped in reset
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= rd_data;
        port_tag  <= rd_tag;
    end

    // Delay the beat to the lane inputs, level with the buffer reads
    always_ff @(posedge clk) begin
        stage_data <= port_data;
        lane_data  <= stage_data;
    end

    // Check tags in request order
    always_ff @(posedge clk) begin
        if (rst) begin
            expected_tag <= 5'd0;
            part_err     <= 1'b0;
        end else begin
            part_err <= beat_valid & (port_tag != expected_tag);
            if (beat_valid) begin
                expected_tag <= expected_tag + 5'd1;
            end
        end
    end

endmodule
