// Capture read side

module capture_lms (
    input  logic        clk_lms,
    input  logic        rst_lms,

    input  logic        offer_toggle,
    input  logic        offer_in_reset,
    input  logic        offer_echo,
    output logic        offer_ack_toggle,
    output logic        offer_ack_in_reset,
    output logic        offer_ack_echo,
    input  logic        offer_buffer,
    input  logic [2:0]  offer_branch,

    output logic        fit_ready,
    output logic        fit_buffer,
    input  logic        fit_release,
    output logic [2:0]  fit_branch
);

    // Offer of a full buffer from clk_bb
    // The engine's release is the acknowledge, so the buffer stays with the
    // engine until then and returns to free in clk_bb after it.
    toggle_ack offer_pair (
        .clk(clk_lms), .rst(rst_lms),
        .pending(fit_ready), .finish(fit_release),
        .request_toggle(offer_toggle), .request_in_reset(offer_in_reset),
        .request_echo(offer_echo),
        .acknowledge_toggle(offer_ack_toggle), .acknowledge_in_reset(offer_ack_in_reset),
        .acknowledge_echo(offer_ack_echo)
    );

    // The buffer and branch are held in clk_bb from before the offer until
    // its acknowledge, so they are read without a synchronizer
    assign fit_buffer = offer_buffer;
    assign fit_branch = offer_branch;

endmodule
