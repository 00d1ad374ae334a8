// Spine station facing a partition port

module part_station #(
    parameter int WIDTH = 28,
    parameter int DEPTH = 3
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

    localparam int QUEUE = DEPTH - 1;

    logic             ready_last;
    logic             take;
    logic             main_free;
    logic             main_load;
    logic             shift;
    logic             to_main;
    logic [QUEUE-1:0] queue_valid;
    logic [QUEUE-1:0] queue_kept;
    logic [QUEUE-1:0] queue_valid_next;
    logic             out_valid_next;
    logic [WIDTH-1:0] queue_data [QUEUE];
    logic [QUEUE-1:0] load_above;
    logic [QUEUE-1:0] load_input;
    int               count_next;
    logic             main_clk;

    // The partition registers its ready input, so a word it shows is taken if ready was
    // high the cycle before. Ready rises only when the entries can absorb the word
    // already allowed and one more.
    assign take = in_valid && ready_last;
    assign main_free = !out_valid || out_ready;
    assign shift = main_free && queue_valid[0];
    assign to_main = take && main_free && !queue_valid[0];
    assign main_load = main_free && (queue_valid[0] || take);

    // Queue entries stay packed from entry 0, a new word goes to the first free one
    assign queue_kept = shift ? (queue_valid >> 1) : queue_valid;
    assign queue_valid_next = (take && !to_main) ? ((queue_kept << 1) | QUEUE'(1)) : queue_kept;
    assign out_valid_next = main_free ? (queue_valid[0] || take) : 1'b1;

    always_comb begin
        count_next = int'(out_valid_next);
        for (int i = 0; i < QUEUE; i++)
            count_next += int'(queue_valid_next[i]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            queue_valid <= '0;
            in_ready <= 1'b0;
            ready_last <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            queue_valid <= queue_valid_next;
            in_ready <= (count_next + int'(in_ready)) <= DEPTH - 1;
            ready_last <= in_ready;
        end
    end

    // Output register
    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk) begin
        out_data <= queue_valid[0] ? queue_data[0] : in_data;
    end

    // Queue entries
    for (genvar i = 0; i < QUEUE; i++) begin : g_queue
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        if (i < QUEUE - 1) begin : g_above
            assign load_above[i] = shift && queue_valid[i+1];
        end else begin : g_top
            assign load_above[i] = 1'b0;
        end

        if (i == 0) begin : g_first
            assign load_input[i] = take && !to_main && !queue_kept[i];
        end else begin : g_next
            assign load_input[i] = take && !to_main && !queue_kept[i] && queue_kept[i-1];
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load_above[i] || load_input[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        if (i < QUEUE - 1) begin : g_shift
            always_ff @(posedge entry_clk) begin
                entry <= load_above[i] ? queue_data[i+1] : in_data;
            end
        end else begin : g_last
            always_ff @(posedge entry_clk) begin
                entry <= in_data;
            end
        end

        assign queue_data[i] = entry;
    end

endmodule
