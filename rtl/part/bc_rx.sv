// Broadcast receiver

module bc_rx (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [63:0]  bc_data,
    input  logic [7:0]   bc_addr,
    input  logic         bc_valid,
    input  logic         bc_sel,
    output logic         query_word,
    output logic         query_write,
    output logic [5:0]   query_addr,
    output logic [255:0] query_data,
    output logic         config_write0,
    output logic         config_write1,
    output logic [63:0]  config_data
);

    logic [63:0] port_data;
    logic [7:0]  port_addr;
    logic        port_valid;
    logic        port_sel;

    // Port registers
    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= bc_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= bc_data;
        port_addr <= bc_addr;
        port_sel  <= bc_sel;
    end

    // Decode words
    assign query_word    = port_valid & ~port_sel;
    assign config_write0 = port_valid & port_sel & (port_addr == 8'd0);
    assign config_write1 = port_valid & port_sel & (port_addr == 8'd1);
    assign config_data   = port_data;

    // Assemble four query words into one buffer word
    logic [2:0][63:0] held;

    for (genvar slot = 0; slot < 3; slot++) begin : hold
        logic slot_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (query_word & (port_addr[1:0] == 2'(slot))),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        logic [63:0] word;

        always_ff @(posedge slot_clk) begin
            word <= port_data;
        end

        assign held[slot] = word;
    end

    assign query_write = query_word & (port_addr[1:0] == 2'd3);
    assign query_addr  = port_addr[7:2];
    assign query_data  = {port_data, held[2], held[1], held[0]};

endmodule
