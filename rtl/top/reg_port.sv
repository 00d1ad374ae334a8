// Register port and clock crossing

module reg_port (
    // register clock side
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [5:0]  reg_index,
    input  logic [22:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // core clock side
    input  logic        clk,
    input  logic        rst,
    output logic        access,
    output logic        access_write,
    output logic [5:0]  access_index,
    output logic [22:0] access_wdata,
    input  logic [31:0] access_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        BUSY,
        DONE
    } state_t;

    state_t      state;
    logic        req_pin;
    logic        write_pin;
    logic [5:0]  index_pin;
    logic [22:0] wdata_pin;
    logic        req_level;
    logic        ack_seen;
    logic        start;
    logic        finish;

    logic        hold_write;
    logic [5:0]  hold_index;
    logic [22:0] hold_wdata;

    logic        req_seen;
    logic        ack_level;
    logic [31:0] hold_rdata;

    // Pin registers
    always_ff @(posedge reg_clk) begin
        req_pin <= reg_req;
        write_pin <= reg_write;
        index_pin <= reg_index;
        wdata_pin <= reg_wdata;
    end

    sync_cell u_ack_sync (
        .clk (reg_clk),
        .d   (ack_level),
        .q   (ack_seen)
    );

    // A new handshake waits until the core has dropped the previous acknowledge. An access
    // completes only on the core's acknowledge, so one made in a core reset waits for its end.
    assign start = (state == IDLE) && req_pin && !ack_seen;
    assign finish = (state == BUSY) && ack_seen;

    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            state <= IDLE;
            req_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= finish;
            if (start) begin
                state <= BUSY;
                req_level <= 1'b1;
            end else if (finish) begin
                state <= DONE;
                req_level <= 1'b0;
            end else if (state == DONE && !req_pin) begin
                state <= IDLE;
            end
        end
    end

    // Hold the access for the core side
    always_ff @(posedge reg_clk) begin
        if (start) begin
            hold_write <= write_pin;
            hold_index <= index_pin;
            hold_wdata <= wdata_pin;
        end
    end

    // Take the read data once the acknowledge is seen, it is still by then
    always_ff @(posedge reg_clk) begin
        if (finish)
            reg_rdata <= hold_rdata;
    end

    // Core side of the handshake
    sync_cell u_req_sync (
        .clk (clk),
        .d   (req_level),
        .q   (req_seen)
    );

    // Nothing is accessed in a core reset: the access waits for its end. A reset clears the
    // acknowledge, so an access made just before it is made once more after it.
    assign access = req_seen && !ack_level && !rst;
    assign access_write = hold_write;
    assign access_index = hold_index;
    assign access_wdata = hold_wdata;

    always_ff @(posedge clk) begin
        if (rst)
            ack_level <= 1'b0;
        else if (access)
            ack_level <= 1'b1;
        else if (!req_seen)
            ack_level <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (access)
            hold_rdata <= hold_write ? 32'd0 : access_rdata;
    end

endmodule
