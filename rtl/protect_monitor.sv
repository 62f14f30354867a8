// Output power and peak monitors

module protect_monitor (
    input  logic              clk_bb,
    input  logic              rst_bb,

    input  logic              strobe,
    input  logic [8*16-1:0]   y_i,
    input  logic [8*16-1:0]   y_q,

    input  logic [4:0]        window_shift,
    input  logic              restart,

    output logic [7:0][31:0]  power,
    output logic [7:0][31:0]  peak,
    output logic [31:0]       windows
);

    // Hold every output of the strobe
    // Every branch unit has the same latency from the shared feed strobe, so
    // the strobe of branch 0 marks the output of all eight.
    logic [8*16-1:0] held_i, held_q;
    logic [3:0]      slot, product_slot, square_slot;

    always_ff @(posedge clk_bb) begin
        if (strobe) begin
            held_i <= y_i;
            held_q <= y_q;
        end
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            slot         <= '0;
            product_slot <= '0;
            square_slot  <= '0;
        end else begin
            slot         <= {slot[2:0], strobe};
            product_slot <= slot;
            square_slot  <= product_slot;
        end
    end

    // Square four parts a sample on one multiplier per branch pair
    // A 16-bit part squares to at most 2^30, so 31 bits of the product hold
    // it and the sum of two fits 32 bits.
    logic [3:0][35:0] product;
    logic [3:0][30:0] square_even, square_odd;
    logic [3:0][31:0] power_even, power_odd;

    for (genvar m = 0; m < 4; m++) begin : pair
        logic signed [15:0] part;

        always_comb begin
            case (1'b1)
                slot[0]: part = held_i[32*m      +: 16];
                slot[1]: part = held_q[32*m      +: 16];
                slot[2]: part = held_i[32*m + 16 +: 16];
                default: part = held_q[32*m + 16 +: 16];
            endcase
        end

        branch_multiplier square (
            .clk(clk_bb), .a(18'(part)), .b(18'(part)), .product(product[m])
        );

        always_ff @(posedge clk_bb) begin
            if (square_slot[0]) square_even[m] <= product[m][30:0];
            if (square_slot[1]) power_even[m]  <= 32'(square_even[m]) + 32'(product[m][30:0]);
            if (square_slot[2]) square_odd[m]  <= product[m][30:0];
            if (square_slot[3]) power_odd[m]   <= 32'(square_odd[m]) + 32'(product[m][30:0]);
        end
    end

    // Mark the cycle on which both powers of every pair are ready
    logic power_valid;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) power_valid <= 1'b0;
        else        power_valid <= square_slot[3];
    end

    // Count samples over each window of 2^n
    // The compare is registered, because samples moves only with
    // power_valid, which comes four or more cycles apart.
    logic [19:0] samples, samples_last;
    logic        samples_at_last, window_end, window_done;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            samples_last    <= '0;
            samples_at_last <= 1'b0;
        end else begin
            samples_last    <= 20'((21'd1 << window_shift) - 21'd1);
            samples_at_last <= samples == samples_last;
        end
    end

    assign window_end = power_valid && samples_at_last;

    // Restart the count in the cycle in which the sums are cleared, so that
    // a sample in flight is dropped by both
    logic restart_late;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            samples      <= '0;
            window_done  <= 1'b0;
            restart_late <= 1'b0;
        end else begin
            window_done  <= window_end && !restart;
            restart_late <= restart;
            if (restart_late || window_end) samples <= '0;
            else if (power_valid)           samples <= samples + 20'd1;
        end
    end

    // Add up each branch and keep its largest sample
    // The peak compare is registered and applied one cycle after the sum,
    // which is safe because the powers hold for three more cycles.
    logic [7:0][31:0] value, largest, largest_next, largest_final;
    logic [7:0][51:0] sum, sum_next, sum_final;
    logic [7:0]       greater;
    logic             power_valid_late, window_end_late;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            value[2*m]     = power_even[m];
            value[2*m + 1] = power_odd[m];
        end
        for (int b = 0; b < 8; b++) begin
            sum_next[b]     = sum[b] + 52'(value[b]);
            largest_next[b] = greater[b] ? value[b] : largest[b];
        end
    end

    always_ff @(posedge clk_bb) begin
        for (int b = 0; b < 8; b++) greater[b] <= value[b] > largest[b];
    end

    // Clear the sums synchronously, so that the clear maps onto the flop's
    // own reset input instead of a multiplexer in front of every bit. The
    // clear comes one cycle after the window end or restart from its own
    // flop, which drives all 672 bits, and the next sample after a window
    // end is three cycles later still.
    logic clear_sums;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            clear_sums       <= 1'b1;
            power_valid_late <= 1'b0;
            window_end_late  <= 1'b0;
        end else begin
            clear_sums       <= restart || window_end;
            power_valid_late <= power_valid;
            window_end_late  <= window_end;
        end
    end

    always_ff @(posedge clk_bb) begin
        if (clear_sums)       sum <= '0;
        else if (power_valid) sum <= sum_next;

        if (clear_sums)            largest <= '0;
        else if (power_valid_late) largest <= largest_next;
    end

    always_ff @(posedge clk_bb) begin
        if (window_end)      sum_final     <= sum_next;
        if (window_end_late) largest_final <= largest_next;
    end

    // Publish the mean and peak of the finished window
    // One shifter serves the eight branches in turn, so the results of a
    // window appear over eight cycles and MONITOR_COUNT steps after the last.
    // The shift is split in two stages to keep each under one cycle. The
    // results are kept over a restart, to save the clear of 512 flops.
    logic [3:0]  publish;
    logic        select_valid, shift_valid;
    logic [2:0]  select_branch, shift_branch;
    logic [51:0] select_sum;
    logic [34:0] shift_sum;
    logic [31:0] select_peak, shift_peak;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            publish      <= 4'd8;
            select_valid <= 1'b0;
            shift_valid  <= 1'b0;
        end else if (restart) begin
            publish      <= 4'd8;
            select_valid <= 1'b0;
            shift_valid  <= 1'b0;
        end else begin
            if (window_done)     publish <= 4'd0;
            else if (!publish[3]) publish <= publish + 4'd1;
            select_valid <= !publish[3];
            shift_valid  <= select_valid;
        end
    end

    always_ff @(posedge clk_bb) begin
        select_branch <= publish[2:0];
        select_sum    <= sum_final[publish[2:0]];
        select_peak   <= largest_final[publish[2:0]];
        shift_branch  <= select_branch;
        shift_sum     <= 35'(select_sum >> {window_shift[4:2], 2'b00});
        shift_peak    <= select_peak;
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            power   <= '0;
            peak    <= '0;
            windows <= '0;
        end else if (restart) begin
            windows <= '0;
        end else if (shift_valid) begin
            power[shift_branch] <= 32'(shift_sum >> window_shift[1:0]);
            peak[shift_branch]  <= shift_peak;
            if (shift_branch == 3'd7) windows <= windows + 32'd1;
        end
    end

endmodule
