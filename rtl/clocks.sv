// Clocks and resets

module clocks (
    input  logic       bb_clk,
    input  logic       obs_clk,
    input  logic       osc_25m,

    input  logic       bb_alignwd,
    input  logic [1:0] conv_phasesel,
    input  logic       conv_phasedir,
    input  logic       conv_phasestep,
    input  logic       conv_phaseloadreg,
    input  logic [3:0] domain_reset,

    output logic       eclk_bb,
    output logic       clk_bb,
    output logic       eclk_conv,
    output logic       clk_conv,
    output logic       eclk_obs,
    output logic       clk_obs,
    output logic       clk_lms,
    output logic       clk_hk,

    output logic       bb_pll_lock,
    output logic       obs_pll_lock,
    output logic       rst_bb,
    output logic       rst_conv,
    output logic       rst_obs,
    output logic       rst_lms,
    output logic       rst_hk,
    output logic       rst_gearing_bb,
    output logic       rst_gearing_conv,
    output logic       rst_gearing_obs
);

    // Upper-left PLL, VCO 491.52 MHz
    logic bb_clkop;

    EHXPLLL #(
        .CLKI_DIV    (1),
        .CLKFB_DIV   (1),
        .CLKOP_DIV   (2),
        .CLKOP_CPHASE(1),
        .CLKOP_ENABLE("ENABLED"),
        .FEEDBK_PATH ("CLKOP")
    ) pll_bb (
        .CLKI        (bb_clk),
        .CLKFB       (bb_clkop),
        .PHASESEL1   (1'b0),
        .PHASESEL0   (1'b0),
        .PHASEDIR    (1'b0),
        .PHASESTEP   (1'b0),
        .PHASELOADREG(1'b0),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (bb_clkop),
        .CLKOS       (),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (bb_pll_lock),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

    // Start the bb edge clock, divider and input gearing together
    logic bb_eclk_stop, bb_gearing_ready;

    gearing_start start_bb (
        .clk_hk      (clk_hk),
        .rst_hk      (rst_hk),
        .pll_lock    (bb_pll_lock),
        .eclk_stop   (bb_eclk_stop),
        .gearing_rst (rst_gearing_bb),
        .ready       (bb_gearing_ready)
    );

    ECLKSYNCB eclk_sync_bb (.ECLKI(bb_clkop), .STOP(bb_eclk_stop), .ECLKO(eclk_bb));

    CLKDIVF #(.DIV("2.0")) divide_bb (.CLKI(eclk_bb), .RST(rst_gearing_bb), .ALIGNWD(bb_alignwd), .CDIVX(clk_bb));

    // Lower-right PLL, VCO 737.28 MHz
    // Feedback comes from CLKOS3, which is never stepped, so a phase step on
    // CLKOP moves clk_conv without disturbing the loop.
    logic obs_clkop, obs_clkos, obs_clkos3;

    EHXPLLL #(
        .CLKI_DIV     (3),
        .CLKFB_DIV    (1),
        .CLKOP_DIV    (3),
        .CLKOS_DIV    (4),
        .CLKOS2_DIV   (12),
        .CLKOS3_DIV   (12),
        .CLKOP_CPHASE (2),
        .CLKOS_CPHASE (3),
        .CLKOS2_CPHASE(11),
        .CLKOS3_CPHASE(11),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS3_ENABLE("ENABLED"),
        .FEEDBK_PATH  ("CLKOS3"),
        .DPHASE_SOURCE("ENABLED")
    ) pll_obs (
        .CLKI        (obs_clk),
        .CLKFB       (obs_clkos3),
        .PHASESEL1   (conv_phasesel[1]),
        .PHASESEL0   (conv_phasesel[0]),
        .PHASEDIR    (conv_phasedir),
        .PHASESTEP   (conv_phasestep),
        .PHASELOADREG(conv_phaseloadreg),
        .STDBY       (1'b0),
        .PLLWAKESYNC (1'b0),
        .RST         (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (obs_clkop),
        .CLKOS       (obs_clkos),
        .CLKOS2      (clk_lms),
        .CLKOS3      (obs_clkos3),
        .LOCK        (obs_pll_lock),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

    // Start each right-side edge clock, divider and gearing together
    logic conv_eclk_stop, conv_gearing_ready, obs_eclk_stop, obs_gearing_ready;

    gearing_start start_conv (
        .clk_hk      (clk_hk),
        .rst_hk      (rst_hk),
        .pll_lock    (obs_pll_lock),
        .eclk_stop   (conv_eclk_stop),
        .gearing_rst (rst_gearing_conv),
        .ready       (conv_gearing_ready)
    );

    gearing_start start_obs (
        .clk_hk      (clk_hk),
        .rst_hk      (rst_hk),
        .pll_lock    (obs_pll_lock),
        .eclk_stop   (obs_eclk_stop),
        .gearing_rst (rst_gearing_obs),
        .ready       (obs_gearing_ready)
    );

    ECLKSYNCB eclk_sync_conv (.ECLKI(obs_clkop), .STOP(conv_eclk_stop), .ECLKO(eclk_conv));

    CLKDIVF #(.DIV("2.0")) divide_conv (.CLKI(eclk_conv), .RST(rst_gearing_conv), .ALIGNWD(1'b0), .CDIVX(clk_conv));

    ECLKSYNCB eclk_sync_obs (.ECLKI(obs_clkos), .STOP(obs_eclk_stop), .ECLKO(eclk_obs));

    CLKDIVF #(.DIV("2.0")) divide_obs (.CLKI(eclk_obs), .RST(rst_gearing_obs), .ALIGNWD(1'b0), .CDIVX(clk_obs));

    assign clk_hk = osc_25m;

    // Reset every domain from its lock, the hk reset and its host bit
    // A divided domain also waits for its gearing start, which runs in clk_hk
    // because the divided clock is stopped while it runs.
    reset_sync reset_hk (.clk(clk_hk), .rst_async_in(1'b0), .rst(rst_hk));

    // Carry the bb reset on a global network
    // It reaches most flops of the device, and on general routing its
    // release took 10.9 ns from one edge of the device to the other.
    logic rst_bb_local;

    reset_sync reset_bb (
        .clk         (clk_bb),
        .rst_async_in(!bb_pll_lock || rst_hk || domain_reset[0] || !bb_gearing_ready),
        .rst         (rst_bb_local)
    );

    DCCA reset_bb_global (.CLKI(rst_bb_local), .CE(1'b1), .CLKO(rst_bb));

    reset_sync reset_conv (
        .clk         (clk_conv),
        .rst_async_in(!obs_pll_lock || rst_hk || domain_reset[1] || !conv_gearing_ready),
        .rst         (rst_conv)
    );

    reset_sync reset_obs (
        .clk         (clk_obs),
        .rst_async_in(!obs_pll_lock || rst_hk || domain_reset[2] || !obs_gearing_ready),
        .rst         (rst_obs)
    );

    reset_sync reset_lms (
        .clk         (clk_lms),
        .rst_async_in(!obs_pll_lock || rst_hk || domain_reset[3]),
        .rst         (rst_lms)
    );

endmodule

// Edge clock and gearing start

/* verilator lint_off DECLFILENAME */
module gearing_start #(
    parameter int STEP_CYCLES = 4
) (
    input  logic clk_hk,
    input  logic rst_hk,
    input  logic pll_lock,
    output logic eclk_stop = 1'b0,
    output logic gearing_rst = 1'b1,
    output logic ready = 1'b0
);

    // Bring the PLL lock in
    logic lock_seen;

    sync_bit lock_sync (.clk(clk_hk), .rst(rst_hk), .d(pll_lock), .q(lock_seen));

    // Stop the edge clock, release the divider and gearing resets while it is
    // stopped, then let it run, so that every cell starts on its first edge.
    // The order follows the start-up of the ECP5 x2 gearing in the LiteDRAM
    // ECP5 DDR3 PHY. The vendor guide itself was not read, and a step of
    // STEP_CYCLES clk_hk cycles is a margin chosen here.
    localparam int STEPS = 4;

    logic [$clog2(STEPS * STEP_CYCLES + 1)-1:0] count = '0;

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            count       <= '0;
            eclk_stop   <= 1'b0;
            gearing_rst <= 1'b1;
            ready       <= 1'b0;
        end else if (!lock_seen) begin
            count       <= '0;
            eclk_stop   <= 1'b0;
            gearing_rst <= 1'b1;
            ready       <= 1'b0;
        end else if (!ready) begin
            count <= count + 1'b1;
            if (count == ($bits(count))'(1 * STEP_CYCLES)) eclk_stop   <= 1'b1;
            if (count == ($bits(count))'(2 * STEP_CYCLES)) gearing_rst <= 1'b0;
            if (count == ($bits(count))'(3 * STEP_CYCLES)) eclk_stop   <= 1'b0;
            if (count == ($bits(count))'(4 * STEP_CYCLES)) ready       <= 1'b1;
        end
    end

endmodule
/* verilator lint_on DECLFILENAME */
