// Output power and peak monitors

module protect_monitor (
    input  logic              clk_bb,
    input  logic              rst_bb,

    input  logic              strobe,
    input  logic [8*16-1:0]   y_i,
    input  logic [8*16-1:0]   y_q,

    input  logic [4:0]        window_shift,
    input  logic              restart,

    input  logic [2:0]        read_branch,
    output logic              read_shown,
    output logic [31:0]       read_power,
    output logic [31:0]       read_peak,
    output logic [31:0]       windows = '0
);

    // Track the cycles after each strobe
    // Every branch unit has the same latency from the shared feed strobe, so
    // the strobe of branch 0 marks the output of all eight. The outputs hold
    // until the next strobe, which comes four or more cycles later.
    logic [14:1] after = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) after <= '0;
        else        after <= {after[13:1], strobe};
    end

    // Hold the outputs for the two lanes
    // Lane low squares branches 0 to 3 in cycles 4 to 7 after the strobe and
    // lane high squares branches 4 to 7 in cycles 8 to 11, so the upper half
    // is held twice. Each lane shifts its branches down to the multipliers.
    logic [4*16-1:0] low_i = '0, low_q = '0, high_i = '0, high_q = '0, early_i = '0, early_q = '0;

    always_ff @(posedge clk_bb) begin
        if (after[3]) begin
            low_i   <= y_i[0  +: 64];
            low_q   <= y_q[0  +: 64];
            early_i <= y_i[64 +: 64];
            early_q <= y_q[64 +: 64];
        end else if (|after[6:4]) begin
            low_i[47:0] <= low_i[63:16];
            low_q[47:0] <= low_q[63:16];
        end

        if (after[7]) begin
            high_i <= early_i;
            high_q <= early_q;
        end else if (|after[10:8]) begin
            high_i[47:0] <= high_i[63:16];
            high_q[47:0] <= high_q[63:16];
        end
    end

    // Square both parts of one branch a cycle in each lane
    // A 16-bit part squares to at most 2^30, so the sum of the two fits 32
    // bits.
    logic [3:0][35:0] square;
    logic [31:0]      low_power = '0, high_power = '0;

    branch_multiplier square_low_i (
        .clk(clk_bb), .a(18'($signed(low_i[15:0]))), .b(18'($signed(low_i[15:0]))), .product(square[0]));
    branch_multiplier square_low_q (
        .clk(clk_bb), .a(18'($signed(low_q[15:0]))), .b(18'($signed(low_q[15:0]))), .product(square[1]));
    branch_multiplier square_high_i (
        .clk(clk_bb), .a(18'($signed(high_i[15:0]))), .b(18'($signed(high_i[15:0]))), .product(square[2]));
    branch_multiplier square_high_q (
        .clk(clk_bb), .a(18'($signed(high_q[15:0]))), .b(18'($signed(high_q[15:0]))), .product(square[3]));

    always_ff @(posedge clk_bb) begin
        low_power  <= 32'(square[0][30:0]) + 32'(square[1][30:0]);
        high_power <= 32'(square[2][30:0]) + 32'(square[3][30:0]);
    end

    // Mark the sample in the window count
    logic power_valid, power_valid_late;

    assign power_valid      = after[7];
    assign power_valid_late = after[8];

    // Count samples over each window of 2^n
    // The compare is registered, because samples moves only with
    // power_valid, which comes four or more cycles apart.
    logic [19:0] samples = '0, samples_last = '0;
    logic        samples_at_last = 1'b0, window_end, window_done = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            samples_last    <= '0;
            samples_at_last <= 1'b0;
        end else begin
            for (int i = 0; i < 20; i++) samples_last[i] <= window_shift > 5'(i);
            samples_at_last <= samples == samples_last;
        end
    end

    assign window_end = power_valid && samples_at_last;

    // Restart the count one cycle after the restart, so that a sample in
    // flight is dropped by the sums as well
    logic restart_late = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            window_done  <= 1'b0;
            restart_late <= 1'b0;
        end else begin
            window_done  <= window_end && !restart;
            restart_late <= restart;
        end
    end

    always_ff @(posedge clk_bb) begin
        if (rst_bb || restart_late || window_end) samples <= '0;
        else if (power_valid)                     samples <= samples + 20'd1;
    end

    // Note the clears between samples
    // A clear of the sums follows each window end and restart by one cycle.
    // The sum of a sample starts from zero after a clear since the previous
    // sample, and its peak compare and peak hold follow the clears of one
    // cycle later, exactly as if every branch kept its own sum and peak in
    // flops that the clear reset.
    logic clear_sums = 1'b1, sum_cleared = 1'b1, peak_cleared = 1'b1;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            clear_sums   <= 1'b1;
            sum_cleared  <= 1'b1;
            peak_cleared <= 1'b1;
        end else begin
            clear_sums   <= restart || window_end;
            sum_cleared  <= power_valid ? clear_sums : sum_cleared || clear_sums;
            peak_cleared <= power_valid_late ? clear_sums : peak_cleared || clear_sums;
        end
    end

    // Carry the sample flags along both lanes
    // Each set is {sum restarts, peak compare restarts, peak restarts, last},
    // taken from the next state of the flags in the cycle before the sample
    // counts, so that both lanes see flop outputs only.
    logic [3:0] flags_next, low_flags = '0, high_flags = '0;
    logic [3:1] low_fetch_flags, high_fetch_flags;
    logic       peak_cleared_next;

    assign peak_cleared_next = power_valid_late ? clear_sums : peak_cleared || clear_sums;
    assign flags_next        = {power_valid ? clear_sums : sum_cleared || clear_sums, peak_cleared_next,
                                peak_cleared_next || restart || window_end, samples == samples_last};

    always_ff @(posedge clk_bb) begin
        if (after[6])  low_flags  <= flags_next;
        if (after[10]) high_flags <= low_flags;
    end

    assign low_fetch_flags  = after[6]  ? flags_next[3:1] : low_flags[3:1];
    assign high_fetch_flags = after[10] ? low_flags[3:1]  : high_flags[3:1];

    // Add up each branch and keep its largest sample
    // Each lane keeps the sums and peaks of its four branches in distributed
    // RAM and updates one branch a cycle, in cycles 7 to 10 (low) and 11 to
    // 14 (high) after the strobe. The peak is written a cycle after the sum,
    // to keep its compare and select apart.
    (* ram_style = "distributed" *) logic [51:0] low_sums   [0:3];
    (* ram_style = "distributed" *) logic [51:0] high_sums  [0:3];
    (* ram_style = "distributed" *) logic [31:0] low_peaks  [0:3];
    (* ram_style = "distributed" *) logic [31:0] high_peaks [0:3];

    logic       low_active, high_active, low_peak_write = 1'b0, high_peak_write = 1'b0;
    logic [1:0] low_slot, high_slot, low_peak_slot = '0, high_peak_slot = '0;

    assign low_active  = |after[10:7];
    assign high_active = |after[14:11];
    assign low_slot    = {after[9] || after[10], after[8] || after[10]};
    assign high_slot   = {after[13] || after[14], after[12] || after[14]};

    // Read each branch a cycle ahead and apply the clears on the way
    // The adder and the peak compare then start from flops. The words were
    // written at least two cycles before, by the previous sample. A peak
    // compare restart implies a peak restart, so one flag and the compare
    // base give both.
    logic [1:0]  low_fetch, high_fetch;
    logic [51:0] low_sum = '0, high_sum = '0;
    logic [31:0] low_peak = '0, high_peak = '0;
    logic        low_peak_drop = 1'b0, high_peak_drop = 1'b0;

    assign low_fetch  = {after[8] || after[9], after[7] || after[9]};
    assign high_fetch = {after[12] || after[13], after[11] || after[13]};

    always_ff @(posedge clk_bb) begin
        low_sum        <= low_fetch_flags[3] ? 52'd0 : low_sums[low_fetch];
        low_peak       <= low_fetch_flags[2] ? 32'd0 : low_peaks[low_fetch];
        low_peak_drop  <= low_fetch_flags[1];
        high_sum       <= high_fetch_flags[3] ? 52'd0 : high_sums[high_fetch];
        high_peak      <= high_fetch_flags[2] ? 32'd0 : high_peaks[high_fetch];
        high_peak_drop <= high_fetch_flags[1];
    end

    // Add the power and pick the new peak
    // The compare is written as a subtraction, so that its carry chain
    // gives one select bit. Written as a compare, synthesis folds it into
    // every result bit and the lane doubles in size.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic above(input logic [31:0] power, input logic [31:0] peak);
        logic [32:0] margin;

        margin = {1'b0, peak} - {1'b0, power};
        return margin[32];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    logic [51:0] low_sum_new, high_sum_new;
    logic [31:0] low_peak_new = '0, high_peak_new = '0;

    assign low_sum_new  = low_sum + 52'(low_power);
    assign high_sum_new = high_sum + 52'(high_power);

    always_ff @(posedge clk_bb) begin
        if (low_active)  low_sums[low_slot]   <= low_sum_new;
        if (high_active) high_sums[high_slot] <= high_sum_new;

        low_peak_new    <= above(low_power, low_peak) ? low_power : low_peak_drop ? 32'd0 : low_peak;
        high_peak_new   <= above(high_power, high_peak) ? high_power : high_peak_drop ? 32'd0 : high_peak;
        low_peak_slot   <= low_slot;
        high_peak_slot  <= high_slot;
        if (low_peak_write)  low_peaks[low_peak_slot]   <= low_peak_new;
        if (high_peak_write) high_peaks[high_peak_slot] <= high_peak_new;
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            low_peak_write  <= 1'b0;
            high_peak_write <= 1'b0;
        end else begin
            low_peak_write  <= low_active;
            high_peak_write <= high_active;
        end
    end

    // Take the final sums of a window into one stream
    // The lanes finish branch b in cycle 7 + b after the last strobe, so the
    // finals arrive one a cycle in branch order, each peak a cycle after its
    // sum. The next sample's low lane overlaps the high lane, but it never
    // ends a window as well.
    logic        high_final, high_final_late = 1'b0, final_valid = 1'b0;
    logic [2:0]  final_branch = '0;
    logic [47:0] final_sum = '0;
    logic [31:0] final_peak = '0;

    assign high_final = high_active && high_flags[0];

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) final_valid <= 1'b0;
        else        final_valid <= high_final || (low_active && low_flags[0]);
    end

    always_ff @(posedge clk_bb) begin
        final_branch    <= high_final ? {1'b1, high_slot} : {1'b0, low_slot};
        final_sum       <= high_final ? high_sum_new[51:4] : low_sum_new[51:4];
        high_final_late <= high_final;
        final_peak      <= high_final_late ? high_peak_new : low_peak_new;
    end

    // Shift the sum down by the window in three steps
    // The window is at least 2^4, so the shift past the first four bits
    // runs from 0 to 16. The shift is taken one cycle late, which matters
    // only for results that the restart after a window change never shows.
    logic [4:0]  extra = 5'd8;
    logic        coarse_valid = 1'b0, fine_valid = 1'b0;
    logic [2:0]  coarse_branch = '0, fine_branch = '0;
    logic [38:0] coarse_sum = '0;
    logic [34:0] fine_sum = '0;
    logic [31:0] fine_peak = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            extra        <= 5'd8;
            coarse_valid <= 1'b0;
            fine_valid   <= 1'b0;
        end else begin
            extra        <= window_shift - 5'd4;
            coarse_valid <= final_valid;
            fine_valid   <= coarse_valid;
        end
    end

    always_ff @(posedge clk_bb) begin
        coarse_branch <= final_branch;
        coarse_sum    <= extra[4] ? 39'(final_sum[47:16]) : extra[3] ? final_sum[46:8] : final_sum[38:0];
        fine_branch   <= coarse_branch;
        fine_peak     <= final_peak;
        fine_sum      <= extra[2] ? coarse_sum[38:4] : coarse_sum[34:0];
    end

    // Keep two result words per branch
    // The results of a window are written to the hidden word of each branch
    // in cycle 10 + b, and the branch shows them when its select flips in
    // cycle 11 + b. A restart stops the flips that are still to come, so the
    // shown results stay those of the last published window.
    logic [7:0] shown = '0, select = '0;

    (* ram_style = "distributed" *) logic [63:0] results [0:15];

    always_ff @(posedge clk_bb) begin
        if (fine_valid)
            results[{!select[fine_branch], fine_branch}] <= {32'(fine_sum >> extra[1:0]), fine_peak};
    end

    // Publish the results of the finished window
    // The results of a window appear over eight cycles and MONITOR_COUNT
    // steps after the last. The results are kept over a restart.
    logic [3:0] publish = 4'd8;
    logic       select_valid = 1'b0, shift_valid = 1'b0;
    logic [2:0] select_branch = '0, shift_branch = '0;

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
            if (window_done)      publish <= 4'd0;
            else if (!publish[3]) publish <= publish + 4'd1;
            select_valid <= !publish[3];
            shift_valid  <= select_valid;
        end
    end

    always_ff @(posedge clk_bb) begin
        select_branch <= publish[2:0];
        shift_branch  <= select_branch;
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            shown  <= '0;
            select <= '0;
        end else if (shift_valid && !restart) begin
            shown[shift_branch]  <= 1'b1;
            select[shift_branch] <= !select[shift_branch];
        end
    end

    // Count the published windows
    // The count clears on the clk_bb reset synchronously, like the sample
    // count, so that the clear uses the flop's own reset input. The reset is
    // held for two clk_bb edges after its release, so the clear always acts.
    always_ff @(posedge clk_bb) begin
        if (rst_bb || restart)
            windows <= '0;
        else if (shift_valid && shift_branch == 3'd7)
            windows <= windows + 32'd1;
    end

    // Read the shown results of one branch
    assign {read_power, read_peak} = results[{select[read_branch], read_branch}];
    assign read_shown              = shown[read_branch];

endmodule
