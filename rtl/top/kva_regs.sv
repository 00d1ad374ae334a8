// Register file

module kva_regs (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // access from the register port
    input  logic             access,
    input  logic             access_write,
    input  logic [5:0]       access_index,
    input  logic [22:0]      access_wdata,
    output logic [31:0]      access_rdata,

    // events
    input  logic [7:0]       tag_error,
    input  logic [7:0]       nan_seen,
    input  logic             step_start,
    input  logic             step_done,
    input  logic [15:0]      step_empty,

    // step configuration
    output logic [15:0]      scale,
    output logic [7:0][16:0] len,
    output logic [7:0][22:0] kbase,
    output logic [7:0][22:0] vbase
);

    localparam logic [31:0] ID_VALUE = 32'h4B56_4120;
    localparam logic [15:0] SCALE_RESET = 16'h8294;

    localparam logic [5:0] INDEX_ID = 6'd0;
    localparam logic [5:0] INDEX_STATUS = 6'd1;
    localparam logic [5:0] INDEX_EMPTY = 6'd2;
    localparam logic [5:0] INDEX_SCALE = 6'd3;

    logic        write;
    logic [7:0]  tag_status;
    logic [7:0]  nan_status;
    logic [15:0] clear;
    logic [2:0]  channel;
    logic [2:0]  steps_in_flight;
    logic [15:0] empty;
    logic [16:0] len_value;

    assign write = access && access_write;

    // Status bits, write one to clear
    assign clear = (write && access_index == INDEX_STATUS) ? access_wdata[15:0] : 16'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            tag_status <= 8'd0;
            nan_status <= 8'd0;
        end else begin
            tag_status <= (tag_status & ~clear[7:0]) | tag_error;
            nan_status <= (nan_status & ~clear[15:8]) | nan_seen;
        end
    end

    // Steps between word 0 and the last result word
    always_ff @(posedge clk) begin
        if (rst)
            steps_in_flight <= 3'd0;
        else if (step_start && !step_done)
            steps_in_flight <= steps_in_flight + 3'd1;
        else if (step_done && !step_start)
            steps_in_flight <= steps_in_flight - 3'd1;
    end

    always_ff @(posedge clk) begin
        if (rst)
            empty <= 16'd0;
        else if (step_done)
            empty <= step_empty;
    end

    // Hold LEN at 65,536 at most
    assign len_value = (access_wdata[16] && access_wdata[15:0] != 16'd0) ? 17'h10000 :
                                                                          access_wdata[16:0];

    // Configuration registers, each on its own gated clock
    register_bank #(
        .WIDTH (16),
        .RESET (SCALE_RESET)
    ) u_scale (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (write && access_index == INDEX_SCALE),
        .d       (access_wdata[15:0]),
        .q       (scale)
    );

    for (genvar k = 0; k < 8; k++) begin : g_channel
        localparam logic [5:0] INDEX_LEN = 6'(4 + 4 * k);
        localparam logic [5:0] INDEX_KBASE = 6'(5 + 4 * k);
        localparam logic [5:0] INDEX_VBASE = 6'(6 + 4 * k);

        register_bank #(
            .WIDTH (17),
            .RESET (17'd0)
        ) u_len (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (write && access_index == INDEX_LEN),
            .d       (len_value),
            .q       (len[k])
        );

        register_bank #(
            .WIDTH (23),
            .RESET (23'd0)
        ) u_kbase (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (write && access_index == INDEX_KBASE),
            .d       (access_wdata),
            .q       (kbase[k])
        );

        register_bank #(
            .WIDTH (23),
            .RESET (23'd0)
        ) u_vbase (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (write && access_index == INDEX_VBASE),
            .d       (access_wdata),
            .q       (vbase[k])
        );
    end

    // Read
    assign channel = 3'((access_index - 6'd4) >> 2);

    always_comb begin
        access_rdata = 32'd0;
        case (access_index)
            INDEX_ID:     access_rdata = ID_VALUE;
            INDEX_STATUS: access_rdata = {15'd0, steps_in_flight != 3'd0, nan_status, tag_status};
            INDEX_EMPTY:  access_rdata = {16'd0, empty};
            INDEX_SCALE:  access_rdata = {16'd0, scale};
            default: begin
                if (access_index >= 6'd4 && access_index < 6'd36) begin
                    case (access_index[1:0])
                        2'd0:    access_rdata = {15'd0, len[channel]};
                        2'd1:    access_rdata = {9'd0, kbase[channel]};
                        2'd2:    access_rdata = {9'd0, vbase[channel]};
                        default: access_rdata = 32'd0;
                    endcase
                end
            end
        endcase
    end

endmodule
