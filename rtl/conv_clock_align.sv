// Converter clock alignment

module conv_clock_align #(
    parameter int SETTLE_CYCLES   = 64,
    parameter int OBSERVE_EDGES   = 8,
    parameter int STEPS_PER_CYCLE = 48,
    parameter int FIRST_STEPS     = 8
) (
    input  logic       clk_bb,
    input  logic       rst_bb,
    input  logic       group_valid,
    input  logic [1:0] group_phase,
    input  logic       link_up,
    output logic [3:0] write_address,

    input  logic       clk_conv,
    input  logic       rst_conv,
    input  logic       pll_lock,
    input  logic [5:0] phase_offset,
    input  logic       realign,
    input  logic       crossing_fault,

    output logic [1:0] pll_phasesel,
    output logic       pll_phasedir,
    output logic       pll_phasestep = 1'b0,
    output logic       pll_phaseloadreg,

    output logic       aligned = 1'b0,
    output logic       marker_sample,
    output logic       marker_present = 1'b0,
    output logic       align_busy,
    output logic       align_failed = 1'b0,
    output logic [6:0] edge_step = '0
);

    // Count groups in clk_bb so the address carries the group phase
    logic [3:0] group_count = '0;
    logic       marker = 1'b0;

    assign write_address = group_valid ? {group_count[3:2], group_phase} : group_count;

    // The marker stands still while the link is down, so every relock on the
    // clk_bb side makes the clk_conv side search again. Group times run on
    // through an outage, and a relock can move clk_bb against the pins.
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            group_count <= '0;
            marker      <= 1'b0;
        end else begin
            group_count <= write_address + 4'd1;
            if (group_valid && link_up) marker <= write_address[3];
        end
    end

    // Sample the marker, the first flop being the one the search places
    logic capture = 1'b0, settled = 1'b0, previous = 1'b0;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            capture  <= 1'b0;
            settled  <= 1'b0;
            previous <= 1'b0;
        end else begin
            capture  <= marker;
            settled  <= capture;
            previous <= settled;
        end
    end

    assign marker_sample = settled;

    logic marker_edge;
    assign marker_edge = settled ^ previous;

    // Track where in an 8-cycle frame the sampled marker changes
    logic [2:0] frame_count = '0;
    logic [4:0] quiet = '0;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            frame_count    <= '0;
            quiet          <= '0;
            marker_present <= 1'b0;
        end else begin
            frame_count <= frame_count + 3'd1;
            if (marker_edge) begin
                quiet <= '0;
                if (quiet >= 5'd6 && quiet <= 5'd8) marker_present <= 1'b1;
            end else if (quiet == 5'd16) begin
                marker_present <= 1'b0;
            end else begin
                quiet <= quiet + 5'd1;
            end
        end
    end

    logic lock_synced;

    sync_bit lock_sync (
        .clk(clk_conv),
        .rst(rst_conv),
        .d  (pll_lock),
        .q  (lock_synced)
    );

    // Restart on a host request, a new crossing fault, lock loss or marker loss
    logic fault_previous = 1'b0, restart;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) fault_previous <= 1'b0;
        else          fault_previous <= crossing_fault;
    end

    assign restart = realign || (crossing_fault && !fault_previous) || !lock_synced || !marker_present;

    // Step only CLKOP, and always later
    assign pll_phasesel     = 2'b11;
    assign pll_phasedir     = 1'b0;
    assign pll_phaseloadreg = 1'b0;

    // Search for the marker edge, then move to the stored offset
    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        OBSERVE,
        STEP,
        ALIGNED,
        FAILED
    } state_t;

    state_t     state = IDLE;
    logic [6:0] settle_count = '0;
    logic [3:0] edges_seen = '0;
    logic [2:0] first_position = '0, reference = '0;
    logic       reference_valid = 1'b0, unsteady = 1'b0, moved = 1'b0;
    logic [6:0] step_count = '0, steps_since_reference = '0;
    logic [5:0] offset_left = '0;
    logic       moving = 1'b0;
    logic [1:0] step_high = '0;

    // A step lengthens one clk_conv period by a VCO eighth (169.5 ps). The PLL
    // needs PHASESTEP high for 5 ns and PHASESEL and PHASEDIR steady for 5 ns
    // before its falling edge ("ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and
    // Usage Guide", dynamic phase adjustment). No settling time is taken from
    // the guide, so two cycles high and SETTLE_CYCLES of waiting after each
    // step are a margin chosen here, not a device figure.
    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            state                 <= IDLE;
            settle_count          <= '0;
            edges_seen            <= '0;
            first_position        <= '0;
            reference             <= '0;
            reference_valid       <= 1'b0;
            unsteady              <= 1'b0;
            moved                 <= 1'b0;
            step_count            <= '0;
            steps_since_reference <= '0;
            offset_left           <= '0;
            moving                <= 1'b0;
            step_high             <= '0;
            pll_phasestep         <= 1'b0;
            aligned               <= 1'b0;
            align_failed          <= 1'b0;
            edge_step             <= '0;
        end else if (restart) begin
            state         <= IDLE;
            pll_phasestep <= 1'b0;
            aligned       <= 1'b0;
            if (realign) align_failed <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    step_count            <= '0;
                    steps_since_reference <= '0;
                    reference_valid       <= 1'b0;
                    moving                <= 1'b0;
                    settle_count          <= '0;
                    align_failed          <= 1'b0;
                    state                 <= SETTLE;
                end

                SETTLE: begin
                    settle_count <= settle_count + 7'd1;
                    if (settle_count == 7'(SETTLE_CYCLES - 1)) begin
                        settle_count <= '0;
                        edges_seen   <= '0;
                        unsteady     <= 1'b0;
                        moved        <= 1'b0;
                        if (moving && offset_left == '0) begin
                            aligned <= 1'b1;
                            state   <= ALIGNED;
                        end else if (moving) begin
                            state <= STEP;
                        end else begin
                            state <= OBSERVE;
                        end
                    end
                end

                OBSERVE: begin
                    if (marker_edge) begin
                        edges_seen <= edges_seen + 4'd1;
                        if (edges_seen == '0) first_position <= frame_count;
                        else if (frame_count != first_position) unsteady <= 1'b1;
                        if (reference_valid && frame_count != reference) moved <= 1'b1;
                    end

                    if (edges_seen == 4'(OBSERVE_EDGES)) begin
                        if (!reference_valid) begin
                            if (!unsteady) begin
                                reference       <= first_position;
                                reference_valid <= 1'b1;
                            end
                            if (unsteady && step_count >= 7'(FIRST_STEPS)) state <= FAILED;
                            else                                           state <= STEP;
                        end else if (moved) begin
                            edge_step   <= step_count;
                            moving      <= 1'b1;
                            offset_left <= phase_offset;
                            if (phase_offset == '0) begin
                                aligned <= 1'b1;
                                state   <= ALIGNED;
                            end else begin
                                state <= STEP;
                            end
                        end else if (steps_since_reference >= 7'(STEPS_PER_CYCLE)) begin
                            state <= FAILED;
                        end else begin
                            state <= STEP;
                        end
                    end
                end

                STEP: begin
                    step_high     <= step_high + 2'd1;
                    pll_phasestep <= step_high != 2'd2;
                    if (step_high == 2'd2) begin
                        step_high    <= '0;
                        step_count   <= step_count + 7'd1;
                        settle_count <= '0;
                        if (reference_valid) steps_since_reference <= steps_since_reference + 7'd1;
                        if (moving) offset_left <= offset_left - 6'd1;
                        state <= SETTLE;
                    end
                end

                ALIGNED: begin
                    aligned <= 1'b1;
                end

                FAILED: begin
                    align_failed <= 1'b1;
                end

                default: state <= IDLE;
            endcase
        end
    end

    assign align_busy = state == SETTLE || state == OBSERVE || state == STEP;

endmodule
