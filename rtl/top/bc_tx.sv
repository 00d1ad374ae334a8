// Query input and broadcast

module bc_tx (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    // query port
    input  logic [63:0]      q_data,
    input  logic             q_valid,
    output logic             q_ready,

    // configuration registers
    input  logic [15:0]      scale,
    input  logic [7:0][16:0] len,
    input  logic [7:0][22:0] kbase,
    input  logic [7:0][22:0] vbase,

    // partition busy after its status stations
    input  logic [7:0]       busy,

    // spine stations
    output logic [7:0][63:0] bc_data,
    output logic [7:0][7:0]  bc_addr,
    output logic [7:0]       bc_valid,
    output logic [7:0]       bc_sel,

    output logic             step_start
);

    // Cycles from the last configuration word to the first look at part_busy,
    // enough for the word to reach the partition and its busy to come back.
    localparam logic [3:0] HOLD_CYCLES = 4'd12;

    typedef enum logic [1:0] {
        OPEN,
        SEND,
        HOLD
    } phase_t;

    phase_t      phase;
    logic [3:0]  hold_count;
    logic        accept;
    logic [7:0]  word_count;
    logic        word_last;
    logic        query_take;
    logic [7:0]  query_addr;
    logic [63:0] query_word;
    logic        config_next;
    logic        config_word0;
    logic        config_word1;
    logic        start_next;

    logic [15:0]      scale_step;
    logic [7:0][16:0] len_step;
    logic [7:0][22:0] kbase_step;
    logic [7:0][22:0] vbase_step;

    assign accept = q_valid && q_ready;

    // Count query words at the pins
    always_ff @(posedge clk) begin
        if (rst) begin
            word_count <= 8'd0;
            word_last <= 1'b0;
        end else if (accept) begin
            word_count <= word_count + 8'd1;
            word_last <= (word_count == 8'd254);
        end
    end

    // South strip registers
    always_ff @(posedge clk) begin
        if (rst)
            query_take <= 1'b0;
        else
            query_take <= accept;
    end

    always_ff @(posedge clk) begin
        query_word <= q_data;
        query_addr <= word_count;
    end

    // Open and close the query port
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= HOLD;
            hold_count <= HOLD_CYCLES;
            q_ready <= 1'b0;
        end else begin
            case (phase)
                OPEN: begin
                    if (accept && word_last) begin
                        phase <= SEND;
                        q_ready <= 1'b0;
                    end
                end
                SEND: begin
                    if (config_word1) begin
                        phase <= HOLD;
                        hold_count <= HOLD_CYCLES;
                    end
                end
                default: begin
                    if (hold_count != 4'd0) begin
                        hold_count <= hold_count - 4'd1;
                    end else if (busy == 8'd0) begin
                        phase <= OPEN;
                        q_ready <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Sequence the two configuration words
    assign config_next = query_take && (query_addr == 8'd255);

    always_ff @(posedge clk) begin
        if (rst) begin
            config_word0 <= 1'b0;
            config_word1 <= 1'b0;
        end else begin
            config_word0 <= config_next;
            config_word1 <= config_word0;
        end
    end

    // Flag word 0 a cycle ahead, at the pins, rather than from query_addr
    assign start_next = accept && (word_count == 8'd0);

    always_ff @(posedge clk) begin
        if (rst)
            step_start <= 1'b0;
        else
            step_start <= start_next;
    end

    // Configuration snapshot: the register contents of the cycle in which word 0 was accepted,
    // which the configuration words carry after word 255. Writes made from the next cycle on
    // apply to the next step and are never held. Each field is a bank on its own gated clock.
    register_bank #(
        .WIDTH (16),
        .RESET (16'h8294)
    ) u_scale_step (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load    (step_start),
        .d       (scale),
        .q       (scale_step)
    );

    for (genvar k = 0; k < 8; k++) begin : g_step
        register_bank #(
            .WIDTH (17),
            .RESET (17'd0)
        ) u_len_step (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (step_start),
            .d       (len[k]),
            .q       (len_step[k])
        );

        register_bank #(
            .WIDTH (23),
            .RESET (23'd0)
        ) u_kbase_step (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (step_start),
            .d       (kbase[k]),
            .q       (kbase_step[k])
        );

        register_bank #(
            .WIDTH (23),
            .RESET (23'd0)
        ) u_vbase_step (
            .clk     (clk),
            .rst     (rst),
            .scan_en (scan_en),
            .load    (step_start),
            .d       (vbase[k]),
            .q       (vbase_step[k])
        );
    end

    // Spine stations
    for (genvar k = 0; k < 8; k++) begin : g_spine
        bc_station u_station (
            .clk         (clk),
            .rst         (rst),
            .query_take  (query_take),
            .config_next (config_next),
            .query_word  (query_word),
            .query_addr  (query_addr),
            .config0     ({16'd0, scale_step, 15'd0, len_step[k]}),
            .config1     ({9'd0, vbase_step[k], 9'd0, kbase_step[k]}),
            .bc_data     (bc_data[k]),
            .bc_addr     (bc_addr[k]),
            .bc_valid    (bc_valid[k]),
            .bc_sel      (bc_sel[k])
        );
    end

endmodule
