// Partial-output accumulation

module acc (
    input  logic               clk,
    input  logic               rst,
    input  logic               tree_valid,
    input  logic signed [35:0] tree_sum,
    input  logic               tree_nan,
    input  logic [13:0]        tree_info,
    input  logic [1:0][5:0]    param_shift,
    input  logic [1:0][23:0]   param_max,
    input  logic [1:0][20:0]   param_wsum,
    input  logic [63:0]        output_data,
    output logic               acc_read,
    output logic [6:0]         acc_read_addr,
    output logic               acc_write,
    output logic [6:0]         acc_write_addr,
    output logic [63:0]        acc_write_data,
    output logic               window,
    output logic               head_done,
    output logic [31:0]        head_wsum,
    output logic               head_nan,
    output logic [25:0]        head_exponent,
    output logic               head_half
);

    // Tile sums of the value pass
    logic       value_out;
    logic       odd;
    logic [6:0] element;
    logic       tile_parity;
    logic       half;
    logic       first_tile;

    assign value_out   = tree_valid & tree_info[13];
    assign element     = tree_info[6:0];
    assign odd         = element[0];
    assign tile_parity = tree_info[8];
    assign half        = tree_info[9];
    assign first_tile  = tree_info[10];

    // Tile parameters, taken with element 0
    logic signed [23:0] pass_max;
    logic [20:0]        pass_wsum;
    logic [5:0]         pass_shift;
    logic               pass_first;
    logic               pass_last;
    logic               pass_half;
    logic               tile_start;

    always_ff @(posedge clk) begin
        if (value_out & (element == 7'd0)) begin
            pass_max   <= param_max[tile_parity];
            pass_wsum  <= param_wsum[tile_parity];
            pass_shift <= param_shift[tile_parity];
            pass_first <= first_tile;
            pass_last  <= tree_info[11];
            pass_half  <= half;
        end
    end

    // Shifts of the tile, one cycle after element 0, when the guard flag of
    // the previous tile is known even for two value passes in a row
    logic       guard_flag;
    logic [7:0] guard;
    logic [5:0] stored_shift;
    logic [5:0] sum_shift;
    logic [6:0] total_shift;
    logic [7:0] next_guard;
    logic [5:0] next_sum_shift;

    assign total_shift    = 7'(pass_shift) + 7'(guard_flag);
    assign next_guard     = pass_first ? 8'd0 : guard + 8'(guard_flag);
    assign next_sum_shift = (next_guard > 8'd32) ? 6'd32 : next_guard[5:0];

    always_ff @(posedge clk) begin
        if (tile_start) begin
            guard        <= next_guard;
            sum_shift    <= next_sum_shift;
            stored_shift <= pass_first ? 6'd0 : ((total_shift > 7'd32) ? 6'd32 : total_shift[5:0]);
        end
    end

    // Align the tile sums: an odd element on arrival, an even one in the
    // next cycle, which no element can take
    logic               align_even;
    logic signed [31:0] align_in;
    logic [5:0]         align_shift;
    logic signed [31:0] aligned;
    logic signed [31:0] even_sum;
    logic signed [31:0] odd_sum;
    logic               compute;
    logic [6:0]         compute_addr;
    logic               compute_pair0;
    logic               compute_end;

    assign align_in    = align_even ? even_sum : tree_sum[31:0];
    assign align_shift = (align_even & tile_start) ? next_sum_shift : sum_shift;
    assign aligned     = align_in >>> align_shift;

    always_ff @(posedge clk) begin
        if (rst) begin
            acc_read   <= 1'b0;
            compute    <= 1'b0;
            window     <= 1'b0;
            align_even <= 1'b0;
            tile_start <= 1'b0;
        end else begin
            acc_read   <= value_out & ~odd & ~first_tile;
            compute    <= value_out & odd;
            align_even <= value_out & ~odd;
            tile_start <= value_out & (element == 7'd0);
            if (value_out) begin
                window <= ~odd & ~first_tile;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (value_out & ~odd) begin
            even_sum      <= tree_sum[31:0];
            acc_read_addr <= {half, element[6:1]};
        end else if (align_even) begin
            even_sum <= aligned;
        end
        if (value_out & odd) begin
            odd_sum       <= aligned;
            compute_addr  <= {half, element[6:1]};
            compute_pair0 <= element == 7'd1;
            compute_end   <= element == 7'd127;
        end
    end

    // New accumulators and tile weight sum
    logic signed [31:0] old_even;
    logic signed [31:0] old_odd;
    logic signed [31:0] new_even;
    logic signed [31:0] new_odd;
    logic [31:0]        wsum;
    logic [31:0]        new_wsum;
    logic               shift_ready;
    logic [31:0]        wsum_old;
    logic [31:0]        wsum_tile;

    // Shift the weight sums of the head and the tile ahead of the first pair
    always_ff @(posedge clk) begin
        if (rst) begin
            shift_ready <= 1'b0;
        end else begin
            shift_ready <= tile_start;
        end
    end

    always_ff @(posedge clk) begin
        if (shift_ready) begin
            wsum_old  <= wsum >> stored_shift;
            wsum_tile <= 32'(pass_wsum) >> sum_shift;
        end
    end

    assign old_even = pass_first ? 32'sd0 : output_data[31:0];
    assign old_odd  = pass_first ? 32'sd0 : output_data[63:32];
    assign new_even = (old_even >>> stored_shift) + even_sum;
    assign new_odd  = (old_odd >>> stored_shift) + odd_sum;
    assign new_wsum = pass_first ? 32'(pass_wsum) : wsum_old + wsum_tile;

    logic write_pair0;
    logic write_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            acc_write <= 1'b0;
        end else begin
            acc_write <= compute;
        end
    end

    always_ff @(posedge clk) begin
        if (compute) begin
            acc_write_addr <= compute_addr;
            acc_write_data <= {new_odd, new_even};
            write_pair0    <= compute_pair0;
            write_end      <= compute_end;
        end
        if (compute & compute_pair0) begin
            wsum <= new_wsum;
        end
    end

    // Guard flag of the tile, from the words as they are written
    function automatic logic guard_reached(input logic signed [31:0] value);
        return value[31] ? (value <= -32'sd536870912) : (value >= 32'sd536870912);
    endfunction

    logic over_guard;
    logic guard_run;
    logic guard_next;

    assign over_guard = guard_reached(acc_write_data[31:0]) | guard_reached(acc_write_data[63:32]);
    assign guard_next = over_guard | (write_pair0 ? (wsum >= 32'd536870912) : guard_run);

    always_ff @(posedge clk) begin
        if (acc_write) begin
            guard_run <= guard_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            guard_flag <= 1'b0;
        end else if (acc_write & write_end) begin
            guard_flag <= guard_next;
        end
    end

    // NaN seen, by head parity
    logic [1:0] nan_seen;
    logic       head_end;

    assign head_end = acc_write & write_end & pass_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            nan_seen  <= 2'b00;
            head_done <= 1'b0;
        end else begin
            head_done <= head_end;
            if (head_end) begin
                nan_seen[pass_half] <= 1'b0;
            end
            if (tree_valid & tree_nan) begin
                nan_seen[tree_info[9]] <= 1'b1;
            end
        end
    end

    // Record header of a finished head
    always_ff @(posedge clk) begin
        if (head_end) begin
            head_wsum     <= wsum;
            head_nan      <= nan_seen[pass_half];
            head_exponent <= 26'(pass_max) + 26'(guard);
            head_half     <= pass_half;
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

    // Check the element spacing the alignment relies on
    always_ff @(posedge clk) begin
        if (!rst & checking) begin
            align_spacing: assert (!(align_even & value_out));
            weight_shift_ready: assert (!(compute & compute_pair0 & (tile_start | shift_ready)));
        end
    end

endmodule
