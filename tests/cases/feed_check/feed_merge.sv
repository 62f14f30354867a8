// Planted case for scripts/check_feed.py
// Eight branches take their own kept copy of a feed word. The monitor
// registers the same word. Without the keep on its process, synthesis merges
// the monitor's register into one of the branch copies, which the check must
// report; with it (KEEP_MONITOR defined) the check must pass.

module feed_branch (
    input  logic       clk,
    input  logic [3:0] word,
    output logic [3:0] result
);
    logic [3:0] total = '0;

    always_ff @(posedge clk) total <= total + word;

    assign result = total;
endmodule

module feed_monitor (
    input  logic       clk,
    input  logic [3:0] word,
    output logic       seen_high
);
    logic [3:0] seen = '0;

`ifdef KEEP_MONITOR
    (* keep *)
`endif
    always_ff @(posedge clk) seen <= word;

    assign seen_high = seen > 4'd9;
endmodule

module feed_top (
    input  logic        clk,
    input  logic [3:0]  word,
    output logic [31:0] results,
    output logic        seen_high
);
    logic [8*4-1:0] feed_word = '0;

    for (genvar b = 0; b < 8; b++) begin : branch
        (* keep *)
        always_ff @(posedge clk) feed_word[4*b +: 4] <= word;

        feed_branch unit (.clk(clk), .word(feed_word[4*b +: 4]), .result(results[4*b +: 4]));
    end

    feed_monitor monitor (.clk(clk), .word(word), .seen_high(seen_high));
endmodule
