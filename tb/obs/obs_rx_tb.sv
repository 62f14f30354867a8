// Observation receiver unit test
`timescale 1ns/1ps

module obs_rx_tb #(
    parameter int DWELL = 32
);
    `include "check.svh"

    localparam real UI_NS   = 1000.0 / 368.64;
    localparam real TAP_NS  = 0.025;
    localparam int  NOMINAL = 2712674;
    localparam int  LOG     = 8192;

    // Largest distance in taps from the chosen tap to the eye centre
    localparam real CENTRE_TAPS = 2.0;

    // Converter board side
    logic        enable = 1'b0;
    logic        training = 1'b1;
    logic [23:0] sample = 24'h000001;
    int          bit_fs = NOMINAL;
    int          lane0_skew_ps = 0;
    int          lane1_skew_ps = 0;
    int          jitter_ps = 150;
    wire         obs_clk, sample_taken;
    wire  [1:0]  obs_data;
    wire  [23:0] sent_sample;
    wire  [31:0] samples_sent;

    obs_link_driver driver (
        .enable       (enable),
        .training     (training),
        .sample       (sample),
        .bit_fs       (bit_fs),
        .lane0_skew_ps(lane0_skew_ps),
        .lane1_skew_ps(lane1_skew_ps),
        .jitter_ps    (jitter_ps),
        .obs_clk      (obs_clk),
        .obs_data     (obs_data),
        .sample_taken (sample_taken),
        .sent_sample  (sent_sample),
        .samples_sent (samples_sent)
    );

    // Lower-right PLL and the obs edge clock, set as in the image
    wire obs_clkos, obs_clkos3, obs_pll_lock, eclk_obs, clk_obs, rst_obs;

    /* verilator lint_off PINCONNECTEMPTY */
    EHXPLLL #(
        .CLKI_DIV     (3),
        .CLKFB_DIV    (1),
        .CLKOP_DIV    (3),
        .CLKOS_DIV    (4),
        .CLKOS3_DIV   (12),
        .CLKOP_CPHASE (2),
        .CLKOS_CPHASE (3),
        .CLKOS3_CPHASE(11),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS3_ENABLE("ENABLED"),
        .FEEDBK_PATH  ("CLKOS3")
    ) pll_obs (
        .CLKI        (obs_clk),
        .CLKFB       (obs_clkos3),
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
        .CLKOP       (),
        .CLKOS       (obs_clkos),
        .CLKOS2      (),
        .CLKOS3      (obs_clkos3),
        .LOCK        (obs_pll_lock),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    ECLKSYNCB eclk_sync_obs (.ECLKI(obs_clkos), .STOP(1'b0), .ECLKO(eclk_obs));

    CLKDIVF #(.DIV("2.0")) divide_obs (.CLKI(eclk_obs), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_obs));

    reset_sync reset_obs (.clk(clk_obs), .rst_async_in(!obs_pll_lock), .rst(rst_obs));

    // Receiver
    logic        reg_read = 1'b0, reg_write = 1'b0;
    logic [11:0] reg_address = '0;
    logic [31:0] reg_write_data = '0;
    wire  [31:0] reg_read_data;
    wire  [1:0]  reg_response;
    wire         obs_valid, obs_locked;
    wire  [23:0] obs_sample;

    obs_link_rx #(.DWELL(DWELL)) dut (
        .eclk_obs      (eclk_obs),
        .clk_obs       (clk_obs),
        .rst_obs       (rst_obs),
        .rst_gearing   (rst_obs),
        .obs_data      (obs_data),
        .reg_read      (reg_read),
        .reg_write     (reg_write),
        .reg_address   (reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data (reg_read_data),
        .reg_response  (reg_response),
        .obs_valid     (obs_valid),
        .obs_sample    (obs_sample),
        .obs_locked    (obs_locked)
    );

    // Log every sample sent, traffic from a 24-bit LFSR
    logic [23:0] sent_log [LOG];
    bit          sent_training [LOG];
    int          sent_count = 0;
    bit          send_error = 1'b0;

    always @(posedge sample_taken) begin
        sent_log[samples_sent % LOG]      = sent_sample;
        sent_training[samples_sent % LOG] = training && !send_error;
        sent_count = int'(samples_sent);
        sample <= {sample[22:0], sample[23] ^ sample[22] ^ sample[21] ^ sample[16]};
    end

    // Compare every received sample with the next one sent, once the
    // receiver has been matched to the sent log
    int  next_expected = -1;
    int  compared = 0;
    int  wrong = 0;
    int  since_valid = 0;
    int  spacing_errors = 0;
    int  unlocked_valids = 0;
    int  training_valids = 0;
    bit  comparing = 1'b0;

    always @(posedge clk_obs) begin
        if (obs_valid) begin
            if (!obs_locked) unlocked_valids++;
            if (obs_sample == 24'hF0A50F) training_valids++;
            if (since_valid != 3 && obs_locked && since_valid > 0) spacing_errors++;
            since_valid = 1;
            if (comparing) begin
                if (next_expected < 0) begin
                    for (int n = 0; n < 64 && next_expected < 0; n++)
                        if (sent_log[(sent_count - n + LOG) % LOG] == obs_sample
                            && !sent_training[(sent_count - n + LOG) % LOG])
                            next_expected = sent_count - n;
                    if (next_expected < 0) wrong++;
                end else if (sent_log[next_expected % LOG] !== obs_sample) begin
                    if (wrong < 5)
                        $display("%t  FAIL  received 0x%06h, sent 0x%06h (sample %0d)", $realtime, obs_sample,
                                 sent_log[next_expected % LOG], next_expected);
                    wrong++;
                end
                if (next_expected >= 0) begin
                    next_expected++;
                    compared++;
                end
            end
        end else if (since_valid > 0) begin
            since_valid++;
        end
        if (!obs_locked) since_valid = 0;
    end

    // Register access on the slice bus, driven on the falling edge
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic [1:0] response);
        @(negedge clk_obs);
        reg_read       = !write;
        reg_write      = write;
        reg_address    = address;
        reg_write_data = data;
        @(negedge clk_obs);
        reg_read  = 1'b0;
        reg_write = 1'b0;
        read_data = reg_read_data;
        response  = reg_response;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] value);
        logic [1:0] response;
        access(1'b0, address, 32'd0, value, response);
        if (response != 2'd0) check(1'b0, $sformatf("read of 0x%03h answered %0d", address, response));
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic [1:0]  response;
        access(1'b1, address, value, unused, response);
        if (response != 2'd0) check(1'b0, $sformatf("write of 0x%03h answered %0d", address, response));
    endtask

    task automatic wait_state(input int wanted, input real limit_us, input string what);
        logic [31:0] status;
        real         start;
        start = $realtime;
        status = '0;
        while (($realtime - start) < limit_us * 1000.0) begin
            #2000;
            read_register(12'h001, status);
            if (int'(status[2:0]) == wanted) break;
        end
        check(int'(status[2:0]) == wanted, $sformatf("%s after %0.1f us (status 0x%08h)", what,
              ($realtime - start) / 1000.0, status));
    endtask

    // Phase of the edge clock against obs_clk, within one bit
    real clock_phase = 0.0;

    task automatic measure_phase();
        real rise;
        @(posedge obs_clk);
        rise = $realtime;
        @(posedge eclk_obs);
        clock_phase = $realtime - rise;
        clock_phase = clock_phase - UI_NS * $floor(clock_phase / UI_NS);
    endtask

    // Distance in taps from a tap to the centre of the eye, which lies half
    // a bit after the middle of the jitter band of the lane's transitions
    function automatic real centre_error(input int skew_ps, input int tap);
        real position, error;
        position = (skew_ps + jitter_ps / 2.0) / 1000.0 + tap * TAP_NS - clock_phase + UI_NS / 2.0;
        error    = position - UI_NS * $floor(position / UI_NS);
        if (error > UI_NS / 2.0) error = error - UI_NS;
        return error / TAP_NS;
    endfunction

    function automatic int expected_offset(input int tap0, input int tap1);
        real delay0, delay1;
        delay0 = lane0_skew_ps / 1000.0 + tap0 * TAP_NS;
        delay1 = lane1_skew_ps / 1000.0 + tap1 * TAP_NS;
        return int'($floor((delay1 - delay0) / UI_NS + 0.5));
    endfunction

    // Train from a scan and check the taps and the lane offset
    task automatic train(input string name);
        logic [31:0] status, eye0, eye1;
        int          tap0, tap1, offset;
        real         error0, error1;
        training = 1'b1;
        comparing = 1'b0;
        write_register(12'h002, 32'd1);
        wait_state(3, 1500.0, $sformatf("%s: trained", name));
        read_register(12'h001, status);
        read_register(12'h020, eye0);
        read_register(12'h021, eye1);
        tap0   = int'(eye0[6:0]);
        tap1   = int'(eye1[6:0]);
        error0 = centre_error(lane0_skew_ps, tap0);
        error1 = centre_error(lane1_skew_ps, tap1);
        check(eye0[14:8] == eye0[6:0] && eye1[14:8] == eye1[6:0], $sformatf("%s: lanes at the chosen taps", name));
        check(error0 <= CENTRE_TAPS && error0 >= -CENTRE_TAPS,
              $sformatf("%s: lane 0 tap %0d, %0.2f taps from the eye centre", name, tap0, error0));
        check(error1 <= CENTRE_TAPS && error1 >= -CENTRE_TAPS,
              $sformatf("%s: lane 1 tap %0d, %0.2f taps from the eye centre", name, tap1, error1));
        offset = int'($signed(status[23:16]));
        check(offset == expected_offset(tap0, tap1),
              $sformatf("%s: lane 1 offset %0d bits, expected %0d", name, offset, expected_offset(tap0, tap1)));
    endtask

    // Leave training and compare every received sample for a while
    task automatic traffic(input string name, input int samples);
        int limit;
        next_expected = -1;
        compared = 0;
        wrong = 0;
        spacing_errors = 0;
        training = 1'b0;
        limit = 0;
        while (!obs_locked && limit < 100) begin
            #1000;
            limit++;
        end
        check(obs_locked, $sformatf("%s: locked after training ends", name));
        comparing = 1'b1;
        limit = 0;
        while (compared < samples && limit < samples / 10 + 100) begin
            #1000;
            limit++;
        end
        comparing = 1'b0;
        check(compared >= samples && wrong == 0, $sformatf("%s: %0d samples compared, %0d wrong", name,
                                                          compared, wrong));
        check(spacing_errors == 0, $sformatf("%s: obs_valid once in three cycles (%0d gaps wrong)", name,
                                             spacing_errors));
    endtask

    // Wait for the last samples sent to pass the receiver before reading
    task automatic expect_counts(input string name, input int errors, input int losses);
        logic [31:0] value;
        #1000;
        read_register(12'h005, value);
        check(value == 32'(errors), $sformatf("%s: TRAINING_ERRORS %0d, expected %0d", name, value, errors));
        read_register(12'h006, value);
        check(value == 32'(losses), $sformatf("%s: LOCK_LOSSES %0d, expected %0d", name, value, losses));
    endtask

    // Send one sample that is not the training sample in the middle of training
    task automatic errored_training_sample();
        @(negedge sample_taken);
        send_error = 1'b1;
        training   = 1'b0;
        @(negedge sample_taken);
        send_error = 1'b0;
        training   = 1'b1;
        @(negedge sample_taken);
    endtask

    initial begin
        logic [31:0] value, scans_before;
        logic [1:0]  response;
        int          cases, cycles;
        int          skews0 [6];
        int          offsets [6];
        int          fractions [6];

        $timeformat(-9, 1, " ns", 12);
        cases = 6;
        void'($value$plusargs("cases=%d", cases));
        if (cases > 6) cases = 6;

        // Skews that put each lane in a different part of its bit and lane 1
        // between 6 bits early and 5 bits late
        skews0    = '{300, 1700, 900, 2500, 50, 1250};
        offsets   = '{-6, 5, 0, -3, 2, -1};
        fractions = '{400, -900, 1300, 200, -1250, 700};

        enable = 1'b1;
        wait (rst_obs === 1'b0);
        @(posedge clk_obs);
        measure_phase();
        $display("%t  edge clock lags obs_clk by %0.3f ns modulo one bit", $realtime, clock_phase);

        // Skewed lanes, each trained from a scan
        for (int k = 0; k < cases; k++) begin
            lane0_skew_ps = skews0[k];
            lane1_skew_ps = skews0[k] + int'(offsets[k] * UI_NS * 1000.0) + fractions[k];
            if (lane1_skew_ps < 0) begin
                lane0_skew_ps = lane0_skew_ps - lane1_skew_ps;
                lane1_skew_ps = 0;
            end
            $display("%t  skew case %0d: lanes at %0d and %0d ps", $realtime, k, lane0_skew_ps, lane1_skew_ps);
            train($sformatf("skew %0d", k));
            traffic($sformatf("skew %0d", k), k == 0 ? 3000 : 600);
        end
        expect_counts("after the skew cases", 0, 0);
        read_register(12'h007, value);
        check(value[15:0] == 16'(cases), $sformatf("SCANS counts %0d scans, expected %0d", value[15:0], cases));
        check(value[31:16] == 16'd0, $sformatf("SCANS counts %0d scans without a passing tap", value[31:16]));

        // Training errors are counted and cleared
        training = 1'b1;
        comparing = 1'b0;
        wait_state(3, 100.0, "errors: training seen again");
        repeat (3) errored_training_sample();
        expect_counts("three errored training samples", 3, 0);
        write_register(12'h002, 32'd2);
        expect_counts("counters cleared", 0, 0);
        traffic("after training errors", 600);

        // Training while locked: seven training samples are passed on before
        // the lock falls, and none after
        training_valids = 0;
        training = 1'b1;
        wait_state(3, 100.0, "training while locked");
        check(training_valids == 7, $sformatf("%0d training samples passed on while locked", training_valids));
        traffic("after training while locked", 600);

        // A moved word boundary on either lane is found at the next training
        lane0_skew_ps = lane0_skew_ps + int'(UI_NS * 1000.0);
        training = 1'b1;
        wait_state(3, 100.0, "lane 0 one bit later");
        expect_counts("lane 0 one bit later", 0, 1);
        traffic("lane 0 one bit later", 600);
        lane1_skew_ps = lane1_skew_ps + int'(UI_NS * 1000.0);
        training = 1'b1;
        wait_state(3, 100.0, "lane 1 one bit later");
        expect_counts("lane 1 one bit later", 0, 2);
        traffic("lane 1 one bit later", 600);

        // A retrain drops the lock and obs_valid in the second cycle after
        // the write strobe. The strobe is taken at the first edge below, so
        // the lock must read low after the next one.
        check(obs_locked, "locked before the retrain");
        @(negedge clk_obs);
        reg_write      = 1'b1;
        reg_address    = 12'h002;
        reg_write_data = 32'd1;
        @(posedge clk_obs);
        #0.1;
        reg_write = 1'b0;
        cycles = 0;
        while (obs_locked && cycles < 10) begin
            @(posedge clk_obs);
            #0.1;
            cycles++;
        end
        check(cycles == 1, $sformatf("lock fell %0d cycles after the edge that took the retrain strobe", cycles));
        training = 1'b1;
        wait_state(3, 1500.0, "retrained");
        traffic("after the retrain", 600);

        // A scan with no passing tap starts again and is counted
        read_register(12'h007, scans_before);
        training = 1'b1;
        jitter_ps = 3000;
        write_register(12'h002, 32'd1);
        #400000;
        read_register(12'h007, value);
        check(value[31:16] > scans_before[31:16],
              $sformatf("scans without a passing tap counted (%0d, before %0d)", value[31:16], scans_before[31:16]));
        check(!obs_locked, "no lock without a passing tap");
        jitter_ps = 150;
        wait_state(3, 1500.0, "trained after the jitter ends");
        traffic("after the jitter ends", 600);

        check(unlocked_valids == 0, $sformatf("obs_valid never high without obs_locked (%0d times)",
                                              unlocked_valids));
        access(1'b0, 12'h000, 32'd0, value, response);
        check(response == 2'd0 && value == 32'h6F62_0002, $sformatf("ID reads 0x%08h", value));
        finish_checks();
    end

    // Stop a run that hangs
    initial begin
        #20000000;
        check(1'b0, "time limit reached");
        finish_checks();
    end

endmodule
