// Output overdrive check

module protect_overdrive (
    input  logic             clk_bb,
    input  logic             rst_bb,

    input  logic [7:0]       strobe,
    input  logic [7:0]       saturated,
    input  logic             armed,

    input  logic [15:0]      window,
    input  logic [15:0]      threshold,
    input  logic             restart,
    input  logic [7:0]       total_clear,

    output logic [7:0]       tripped = '0,
    output logic [7:0][15:0] last_window = '0,

    input  logic [2:0]       read_branch,
    output logic [31:0]      read_total
);

    // Keep the limits one below their values to shorten the compares
    logic [15:0] window_last = '0, threshold_less = '0;
    logic        enabled = 1'b0;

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

    // Count samples over each window
    // The branch units share one feed strobe, so one count serves all
    // branches. The counts clear on the clk_bb reset synchronously, so that
    // every clear uses the flop's own reset input. The reset is held for two
    // clk_bb edges after its release, so the clear always acts.
    logic [15:0] samples = '0;
    logic        window_end;

    // Compare a cycle ahead, because the window end fans out to every count
    // The early compare is stale only in the two cycles after a reset and
    // in the cycle after a restart, and the count is zero then, so the end
    // is the window of one sample.
    logic at_last = 1'b1, last_zero = 1'b1, stale = 1'b1, stale_reset = 1'b1;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            at_last     <= 1'b1;
            last_zero   <= 1'b1;
            stale       <= 1'b1;
            stale_reset <= 1'b1;
        end else begin
            at_last     <= samples == window_last;
            last_zero   <= window == 16'd1;
            stale       <= restart || stale_reset;
            stale_reset <= 1'b0;
        end
    end

    assign window_end = stale ? last_zero : at_last;

    always_ff @(posedge clk_bb) begin
        if (rst_bb || restart || strobe[0] && window_end) samples <= '0;
        else if (strobe[0])                                samples <= samples + 16'd1;
    end

    for (genvar b = 0; b < 8; b++) begin : branch
        logic        hit;
        logic [15:0] count = '0, count_next;

        assign hit        = strobe[b] && saturated[b];
        assign count_next = count + 16'(hit && count != 16'hFFFF);

        // Count saturated samples in the window
        always_ff @(posedge clk_bb) begin
            if (rst_bb || restart || strobe[b] && window_end) count <= '0;
            else                                             count <= count_next;
        end

        always_ff @(posedge clk_bb or posedge rst_bb) begin
            if (rst_bb)                                   last_window[b] <= '0;
            else if (!restart && strobe[b] && window_end) last_window[b] <= count_next;
        end

        // Trip on the sample that reaches the threshold
        // The flag only clears once the sequencer is disarmed, which happens
        // only after the trip latch has taken it, so the clk_hk side never
        // misses it.
        always_ff @(posedge clk_bb or posedge rst_bb) begin
            if (rst_bb)
                tripped[b] <= 1'b0;
            else if (!armed)
                tripped[b] <= 1'b0;
            else if (hit && enabled && count >= threshold_less)
                tripped[b] <= 1'b1;
        end
    end

    // Count every saturated sample
    // The totals are kept in distributed RAM and brought up to date one
    // branch a cycle in turn. Each branch is visited every eight cycles and
    // gathers at most two hits in between, and a read adds the hits still
    // waiting, so it shows the count of that cycle exactly.
    function automatic logic [31:0] add_hits(input logic [31:0] base, input logic [1:0] hits);
        logic [32:0] sum;

        sum = 33'(base) + 33'(hits);
        return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    (* ram_style = "distributed" *) logic [31:0] totals      [0:7];
    (* ram_style = "distributed" *) logic [31:0] totals_view [0:7];

    logic [2:0]      visit = '0, visit_next;
    logic [7:0][1:0] waiting = '0, waiting_next;
    logic [7:0]      cleared = '1, cleared_next;

    assign visit_next = visit + 3'd1;

    // Keep the hits and clears that the RAM has not taken yet
    // A reset marks every total cleared, so the RAM needs no reset.
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            if (total_clear[b]) begin
                cleared_next[b] = 1'b1;
                waiting_next[b] = '0;
            end else begin
                cleared_next[b] = cleared[b] && visit != 3'(b);
                waiting_next[b] = (visit == 3'(b) ? 2'd0 : waiting[b]) + 2'(strobe[b] && saturated[b]);
            end
        end
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            visit   <= '0;
            waiting <= '0;
            cleared <= '1;
        end else begin
            visit   <= visit_next;
            waiting <= waiting_next;
            cleared <= cleared_next;
        end
    end

    // Fold the waiting hits of one branch a cycle
    // The next branch is read a cycle ahead, seven cycles after its last
    // write, together with the hits and clear it will have then.
    logic [31:0] fold_base = '0, folded;
    logic [1:0]  fold_hits = '0;
    logic        fold_cleared = 1'b0;

    assign folded = add_hits(fold_cleared ? 32'd0 : fold_base, fold_hits);

    always_ff @(posedge clk_bb) begin
        fold_base          <= totals[visit_next];
        fold_cleared       <= cleared_next[visit_next];
        fold_hits          <= waiting_next[visit_next];
        totals[visit]      <= folded;
        totals_view[visit] <= folded;
    end

    // Look up a total in the cycle before its read
    // The register address is held a cycle before the registered bus sees
    // it, so the lookup takes the state that the read cycle will have.
    logic [31:0] read_base = '0;
    logic [1:0]  read_hits = '0;
    logic        read_cleared = 1'b0;

    always_ff @(posedge clk_bb) begin
        read_base    <= visit == read_branch ? folded : totals_view[read_branch];
        read_cleared <= cleared_next[read_branch];
        read_hits    <= waiting_next[read_branch];
    end

    assign read_total = add_hits(read_cleared ? 32'd0 : read_base, read_hits);

endmodule
