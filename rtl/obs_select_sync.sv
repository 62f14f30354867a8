// Observation select in clk_conv

module obs_select_sync (
    input  logic       clk_conv,
    input  logic       rst_conv,

    input  logic [2:0] obs_select,
    input  logic       obs_select_toggle,
    output logic [2:0] obs_select_conv = '0,
    output logic       obs_select_acknowledge = 1'b0
);

    // Bring the toggle in. The select itself is held in clk_bb from before
    // its toggle changes until the acknowledge, so it is read directly.
    logic toggle_seen;

    sync_bit #(.STAGES(2)) sync_toggle (.clk(clk_conv), .rst(1'b0), .d(obs_select_toggle), .q(toggle_seen));

    // Take a new select, and the current one again after a reset
    // A select that changes in the cycle of the retake can be taken wrongly,
    // but its toggle then arrives two cycles later and is taken again.
    logic retake = 1'b1;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            obs_select_conv        <= '0;
            obs_select_acknowledge <= 1'b0;
            retake                 <= 1'b1;
        end else if (retake || toggle_seen != obs_select_acknowledge) begin
            obs_select_conv        <= obs_select;
            obs_select_acknowledge <= toggle_seen;
            retake                 <= 1'b0;
        end
    end

endmodule
