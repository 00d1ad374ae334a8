// Broadcast spine station

module bc_station (
    input  logic        clk,
    input  logic        rst,
    input  logic        query_take,
    input  logic        config_next,
    input  logic [63:0] query_word,
    input  logic [7:0]  query_addr,
    input  logic [63:0] config0,
    input  logic [63:0] config1,
    output logic [63:0] bc_data,
    output logic [7:0]  bc_addr,
    output logic        bc_valid,
    output logic        bc_sel
);

    // Each station keeps its own copy of the configuration word flags. A single pair drove
    // all 8 stations' 73 selects across the spine and missed setup by 38.6 ps at SS.
    logic config_word0;
    logic config_word1;

    // Sequence the configuration words
    always_ff @(posedge clk) begin
        if (rst) begin
            config_word0 <= 1'b0;
            config_word1 <= 1'b0;
        end else begin
            config_word0 <= config_next;
            config_word1 <= config_word0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            bc_valid <= 1'b0;
        else
            bc_valid <= query_take || config_word0 || config_word1;
    end

    // Select the word
    always_ff @(posedge clk) begin
        bc_sel <= config_word0 || config_word1;
        if (config_word0) begin
            bc_data <= config0;
            bc_addr <= 8'd0;
        end else if (config_word1) begin
            bc_data <= config1;
            bc_addr <= 8'd1;
        end else begin
            bc_data <= query_word;
            bc_addr <= query_addr;
        end
    end

endmodule
