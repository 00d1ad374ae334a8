// Record stream

module po_tx (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        load,
    input  logic        load_copy,
    input  logic [1:0]  cfg_empty,
    input  logic        head_done,
    input  logic [31:0] head_wsum,
    input  logic        head_nan,
    input  logic [25:0] head_exponent,
    input  logic        head_half,
    input  logic        acc_read,
    input  logic        acc_write,
    input  logic        window,
    input  logic [63:0] output_data,
    output logic        drain_read,
    output logic [6:0]  drain_addr,
    output logic        half_free,
    output logic        half_free_parity,
    output logic        release_step,
    output logic        release_copy,
    output logic [63:0] po_data,
    output logic        po_last,
    output logic        po_valid,
    input  logic        po_ready
);

    // Ready from the port register
    logic ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= po_ready;
        end
    end

    // Headers of finished heads
    logic [1:0][59:0] header;
    logic [1:0]       header_valid;
    logic             header_write;
    logic             header_read;
    logic             header_pop;

    for (genvar k = 0; k < 2; k++) begin : header_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (head_done & (header_write == 1'(k))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [59:0] entry;

        always_ff @(posedge entry_clk) begin
            entry <= {head_half, head_wsum, head_nan, head_exponent};
        end

        assign header[k] = entry;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            header_valid <= 2'b00;
            header_write <= 1'b0;
            header_read  <= 1'b0;
        end else begin
            if (header_pop) begin
                header_valid[header_read] <= 1'b0;
                header_read               <= ~header_read;
            end
            if (head_done) begin
                header_valid[header_write] <= 1'b1;
                header_write               <= ~header_write;
            end
        end
    end

    // Output queue: the port register and two more entries. A drain read
    // is issued only with a free entry reserved for its data.
    logic [1:0] queue_count;
    logic [1:0] in_flight;
    logic       depart;
    logic       credit;

    assign depart = po_valid & ready;
    assign credit = 3'(po_valid) + 3'(queue_count) + 3'(in_flight) - 3'(depart) < 3'd3;

    // Steps in load order
    logic       copy;
    logic [1:0] pending;
    logic [3:0] head;
    logic       draining;
    logic [5:0] word;
    logic       half;
    logic       send_empty;
    logic       send_header;
    logic       record_end;

    assign send_empty  = pending[copy] & cfg_empty[copy] & ~draining & credit & (in_flight == 2'd0);
    assign send_header = pending[copy] & ~cfg_empty[copy] & ~draining & header_valid[header_read]
                       & credit & (in_flight == 2'd0);
    assign header_pop  = send_header;
    assign drain_read  = draining & credit & ~acc_read & ~acc_write & ~window;
    assign drain_addr  = {half, word};
    assign record_end  = send_empty | (drain_read & (word == 6'd63));

    always_ff @(posedge clk) begin
        if (rst) begin
            copy         <= 1'b0;
            pending      <= 2'b00;
            head         <= 4'd0;
            draining     <= 1'b0;
            release_step <= 1'b0;
            half_free    <= 1'b0;
        end else begin
            release_step <= record_end & (head == 4'd15);
            half_free    <= drain_read & (word == 6'd63);
            if (load) begin
                pending[load_copy] <= 1'b1;
            end
            if (send_header) begin
                draining <= 1'b1;
            end
            if (drain_read & (word == 6'd63)) begin
                draining <= 1'b0;
            end
            if (record_end) begin
                head <= head + 4'd1;
                if (head == 4'd15) begin
                    pending[copy] <= 1'b0;
                    copy          <= ~copy;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_header) begin
            half <= header[header_read][59];
            word <= 6'd0;
        end else if (drain_read) begin
            word <= word + 6'd1;
        end
        release_copy     <= copy;
        half_free_parity <= half;
    end

    // Drain data lands two cycles after its read
    logic land1;
    logic land1_last;
    logic land2;
    logic land2_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            land1 <= 1'b0;
            land2 <= 1'b0;
        end else begin
            land1 <= drain_read;
            land2 <= land1;
        end
        land1_last <= word == 6'd63;
        land2_last <= land1_last;
    end

    assign in_flight = 2'(land1) + 2'(land2);

    // Word entering the queue
    logic        push;
    logic [64:0] push_word;

    always_comb begin
        push      = send_empty | send_header | land2;
        push_word = {land2_last, output_data};
        if (send_empty) begin
            push_word = {1'b1, 32'd0, 4'd0, 1'b0, 1'b1, 26'd0};
        end else if (send_header) begin
            push_word = {1'b0, header[header_read][58:27], 4'd0, header[header_read][26],
                         1'b0, header[header_read][25:0]};
        end
    end

    // Two-entry queue behind the port register
    logic [1:0][64:0] queue;
    logic             queue_write;
    logic             queue_read;
    logic             to_port;
    logic             from_queue;

    assign to_port    = push & (~po_valid | depart) & (queue_count == 2'd0);
    assign from_queue = depart & (queue_count != 2'd0);

    for (genvar k = 0; k < 2; k++) begin : queue_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push & ~to_port & (queue_write == 1'(k))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [64:0] entry;

        always_ff @(posedge entry_clk) begin
            entry <= push_word;
        end

        assign queue[k] = entry;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
            queue_read  <= 1'b0;
            po_valid    <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, push & ~to_port} - {1'b0, from_queue};
            if (push & ~to_port) begin
                queue_write <= ~queue_write;
            end
            if (from_queue) begin
                queue_read <= ~queue_read;
            end
            po_valid <= (po_valid & ~depart) | to_port | from_queue;
        end
    end

    // Port register
    logic port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (to_port | from_queue | rst),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    logic [64:0] port_word;

    assign port_word = from_queue ? queue[queue_read] : push_word;

    always_ff @(posedge port_clk) begin
        po_data <= port_word[63:0];
        if (rst) begin
            po_last <= 1'b0;
        end else begin
            po_last <= port_word[64];
        end
    end

    // Check only after a reset of three cycles or more, since the state is
    // arbitrary before it. At the top, the reset reaches the partition
    // through two pipeline registers, which start from a random state too.
    logic [1:0] reset_history;
    logic       checking;

    initial begin
        reset_history = 2'b00;
        checking = 1'b0;
    end

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[0], rst};
        if (rst & (&reset_history)) begin
            checking <= 1'b1;
        end
    end

    // Check the queue
    always_ff @(posedge clk) begin
        if (!rst & checking) begin
            queue_overflow: assert (!(push & ~to_port & (queue_count == 2'd2) & !from_queue));
            header_overflow: assert (!(head_done & header_valid[header_write] & !(header_pop & (header_read == header_write))));
        end
    end

endmodule
