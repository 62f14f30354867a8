// Output overdrive check of one branch

module protect_overdrive (
    input  logic        clk_bb,
    input  logic        rst_bb,

    input  logic        strobe,
    input  logic        saturated,
    input  logic        armed,

    input  logic [15:0] window,
    input  logic [15:0] threshold,
    input  logic        restart,
    input  logic        total_clear,

    output logic        tripped,
    output logic [15:0] last_window,
    output logic [31:0] total
);

    // Keep the limits one below their values to shorten the compares
    logic [15:0] window_last, threshold_less;
    logic        enabled;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            window_last    <= '0;
            threshold_less <= '0;
            enabled        <= 1'b0;
        end else begin
            window_last    <= window - 16'd1;
            threshold_less <= threshold - 16'd1;
            enabled        <= threshold != 16'd0;
        end
    end

    // Count saturated samples over each window
    logic [15:0] samples, count;
    logic        window_end;

    assign window_end = samples == window_last;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            samples     <= '0;
            count       <= '0;
            last_window <= '0;
        end else if (restart) begin
            samples <= '0;
            count   <= '0;
        end else if (strobe) begin
            if (window_end) begin
                samples     <= '0;
                count       <= '0;
                last_window <= count + 16'(saturated && count != 16'hFFFF);
            end else begin
                samples <= samples + 16'd1;
                if (saturated && count != 16'hFFFF) count <= count + 16'd1;
            end
        end
    end

    // Trip on the sample that reaches the threshold
    // The flag only clears once the sequencer is disarmed, which happens only
    // after the trip latch has taken it, so the clk_hk side never misses it.
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)
            tripped <= 1'b0;
        else if (!armed)
            tripped <= 1'b0;
        else if (strobe && saturated && enabled && count >= threshold_less)
            tripped <= 1'b1;
    end

    // Count every saturated sample
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)
            total <= '0;
        else if (total_clear)
            total <= '0;
        else if (strobe && saturated && total != 32'hFFFF_FFFF)
            total <= total + 32'd1;
    end

endmodule
