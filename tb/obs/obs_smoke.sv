// Observation receiver smoke test
`timescale 1ns/1ps

module obs_smoke #(
    parameter int DWELL = 32
);
    `include "check.svh"

    localparam real UI_NS    = 1000.0 / 368.64;
    localparam real TAP_NS   = 0.025;
    localparam int  NOMINAL  = 2712674;
    localparam int  COMPARED = 300;
    localparam int  LOG      = 4096;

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

    logic domain_reset = 1'b0;

    reset_sync reset_obs (.clk(clk_obs), .rst_async_in(!obs_pll_lock || domain_reset), .rst(rst_obs));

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

    // Feed traffic from a 24-bit LFSR and log every sample sent
    logic [23:0] sent_log [LOG];
    real         sent_time [LOG];

    always @(posedge sample_taken) begin
        sent_log[samples_sent % LOG]  = sent_sample;
        sent_time[samples_sent % LOG] = $realtime;
        sample <= {sample[22:0], sample[23] ^ sample[22] ^ sample[21] ^ sample[16]};
    end

    // Log every sample received and check the spacing of obs_valid
    logic [23:0] received_log [LOG];
    real         received_time [LOG];
    int          received_count = 0;
    int          since_valid = 0;
    int          spacing_errors = 0;
    int          unlocked_valids = 0;
    int          training_valids = 0;

    always @(posedge clk_obs) begin
        if (obs_valid) begin
            if (!obs_locked) unlocked_valids++;
            if (obs_sample == 24'hF0A50F) training_valids++;
            if (received_count > 0 && since_valid != 3) spacing_errors++;
            received_log[received_count % LOG]  = obs_sample;
            received_time[received_count % LOG] = $realtime;
            received_count++;
            since_valid = 1;
        end else begin
            since_valid++;
        end
        if (!obs_locked) received_count = 0;
    end

    // Register access on the slice bus, answer in the next cycle
    // The strobe is driven on the falling edge, because an assignment from
    // this process would race the receiver's rising edge.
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

    // Poll the state field until it reads the wanted state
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

    // Phase of the edge clock against obs_clk, in ns within one bit
    real clock_phase = 0.0;

    task automatic measure_phase();
        real rise;
        @(posedge obs_clk);
        rise = $realtime;
        @(posedge eclk_obs);
        clock_phase = $realtime - rise;
        clock_phase = clock_phase - UI_NS * $floor(clock_phase / UI_NS);
        $display("%t  edge clock lags obs_clk by %0.3f ns modulo one bit", $realtime, clock_phase);
    endtask

    // Distance in taps from a tap to the nearest centre of a bit, taking
    // the mean of the jitter that the driver adds
    function automatic real centre_error(input int skew_ps, input int tap);
        real position, error;
        position = (skew_ps + jitter_ps / 2.0) / 1000.0 + tap * TAP_NS - clock_phase + UI_NS / 2.0;
        error    = position - UI_NS * $floor(position / UI_NS);
        if (error > UI_NS / 2.0) error = error - UI_NS;
        return error / TAP_NS;
    endfunction

    // Whole bits by which lane 1 arrives after lane 0 at their taps
    function automatic int expected_skew(input int tap0, input int tap1);
        real delay0, delay1;
        delay0 = lane0_skew_ps / 1000.0 + tap0 * TAP_NS;
        delay1 = lane1_skew_ps / 1000.0 + tap1 * TAP_NS;
        return int'($floor((delay1 - delay0) / UI_NS + 0.5));
    endfunction

    // Check the taps, the lane offset and the counters of a trained link
    task automatic check_training(input string name, input bit scanned, output int tap0, output int tap1);
        logic [31:0] status, eye0, eye1, edges0, edges1;
        int          skew, wanted;
        read_register(12'h001, status);
        read_register(12'h020, eye0);
        read_register(12'h021, eye1);
        read_register(12'h030, edges0);
        read_register(12'h031, edges1);
        tap0 = int'(eye0[6:0]);
        tap1 = int'(eye1[6:0]);
        $display("%t  %s: taps %0d and %0d, %0d and %0d passing taps", $realtime, name, tap0, tap1,
                 eye0[23:16], eye1[23:16]);
        $display("%t  %s: lane 0 %0d edges at %0.1f to %0.1f, lane 1 %0d edges at %0.1f to %0.1f", $realtime,
                 name, eye0[25:24], edges0[7:0] / 2.0, edges0[15:8] / 2.0, eye1[25:24], edges1[7:0] / 2.0,
                 edges1[15:8] / 2.0);
        if (scanned) begin
            check(eye0[14:8] == eye0[6:0] && eye1[14:8] == eye1[6:0], $sformatf("%s: lanes sit at the chosen taps", name));
            check(centre_error(lane0_skew_ps, tap0) <= 3.0 && centre_error(lane0_skew_ps, tap0) >= -3.0,
                  $sformatf("%s: lane 0 tap %0d is %0.1f taps from the bit centre", name, tap0,
                            centre_error(lane0_skew_ps, tap0)));
            check(centre_error(lane1_skew_ps, tap1) <= 3.0 && centre_error(lane1_skew_ps, tap1) >= -3.0,
                  $sformatf("%s: lane 1 tap %0d is %0.1f taps from the bit centre", name, tap1,
                            centre_error(lane1_skew_ps, tap1)));
        end
        skew   = int'($signed(status[23:16]));
        wanted = expected_skew(tap0, tap1);
        check(skew == wanted, $sformatf("%s: lane 1 offset %0d bits, expected %0d", name, skew, wanted));
    endtask

    // Leave training and compare the received samples with the sent ones
    task automatic check_traffic(input string name);
        int  first, errors, timeout;
        real latency, lowest, highest;
        training = 1'b0;
        timeout  = 0;
        while (received_count < COMPARED + 8 && timeout < 200) begin
            #1000;
            timeout++;
        end
        check(obs_locked, $sformatf("%s: locked after training ends", name));

        // Find the first received sample among the last ones sent
        first = -1;
        for (int n = 0; n < LOG / 2 && first < 0; n++)
            if (sent_log[(int'(samples_sent) - n + LOG) % LOG] == received_log[0]) first = int'(samples_sent) - n;
        errors = 0;
        for (int n = 0; n < COMPARED; n++)
            if (first < 0 || received_log[n] !== sent_log[(first + n) % LOG]) errors++;
        check(first >= 0 && errors == 0, $sformatf("%s: %0d samples received in order, %0d wrong", name,
                                                    COMPARED, errors));

        // Measure the latency from the first bit at the pins to obs_valid
        lowest  = 1.0e9;
        highest = 0.0;
        for (int n = 0; n < COMPARED && first >= 0; n++) begin
            latency = received_time[n] - sent_time[(first + n) % LOG];
            if (latency < lowest)  lowest = latency;
            if (latency > highest) highest = latency;
        end
        check(first >= 0 && highest - lowest < 0.1, $sformatf("%s: latency %0.2f to %0.2f ns", name,
                                                             lowest, highest));
        check(spacing_errors == 0, $sformatf("%s: obs_valid once every three cycles (%0d gaps wrong)",
                                             name, spacing_errors));
    endtask

    task automatic check_counts(input string name, input int losses_wanted);
        logic [31:0] errors, losses;
        read_register(12'h005, errors);
        read_register(12'h006, losses);
        check(errors == 32'd0, $sformatf("%s: %0d training errors", name, errors));
        check(losses == 32'(losses_wanted), $sformatf("%s: %0d lock losses, expected %0d", name, losses,
                                                       losses_wanted));
    endtask

    initial begin
        logic [31:0] value;
        logic [1:0]  response;
        int          skew_bits, tap0, tap1, override0, override1;

        $timeformat(-9, 1, " ns", 12);
        skew_bits = 3;
        void'($value$plusargs("skew_bits=%d", skew_bits));

        // Case A: lane 1 some bits late, nominal rate
        lane0_skew_ps = 1100;
        lane1_skew_ps = 1100 + int'(skew_bits * UI_NS * 1000.0) + 900;
        void'($value$plusargs("lane0_skew_ps=%d", lane0_skew_ps));
        void'($value$plusargs("lane1_skew_ps=%d", lane1_skew_ps));
        void'($value$plusargs("jitter_ps=%d", jitter_ps));
        $display("%t  case A: skews %0d and %0d ps, jitter %0d ps", $realtime, lane0_skew_ps,
                 lane1_skew_ps, jitter_ps);
        enable = 1'b1;
        wait (rst_obs === 1'b0);
        $display("%t  obs reset released", $realtime);
        @(posedge clk_obs);
        #1;
        check(obs_locked === 1'b0 && obs_valid === 1'b0 && reg_response === 2'd0,
              "lock, obs_valid and the register answer known and low after reset");
        measure_phase();

        // Registers
        access(1'b0, 12'h000, 32'd0, value, response);
        check(response == 2'd0 && value == 32'h6F62_0002, $sformatf("ID reads 0x%08h", value));
        access(1'b1, 12'h000, 32'd1, value, response);
        check(response == 2'd1, "write to ID refused");
        access(1'b0, 12'h0FF, 32'd0, value, response);
        check(response == 2'd2, "missing register answers no such register");
        access(1'b1, 12'h004, 32'd128, value, response);
        check(response == 2'd1, "HALF_BIT above 127 refused");
        read_register(12'h004, value);
        check(value == 32'd54, $sformatf("HALF_BIT reads %0d", value));

        wait_state(3, 1000.0, "case A: trained");
        check_training("case A", 1'b1, tap0, tap1);
        check_traffic("case A");
        check_counts("case A", 0);

        // Case B: lane 1 two bits early, 100 ppm fast, retrain
        training = 1'b1;
        bit_fs = NOMINAL - 271;
        lane0_skew_ps = 2400 + int'(2.0 * UI_NS * 1000.0);
        lane1_skew_ps = 1900;
        $display("%t  case B: skews %0d and %0d ps, bit period %0d fs", $realtime, lane0_skew_ps,
                 lane1_skew_ps, bit_fs);
        write_register(12'h002, 32'd1);
        #100;
        check(!obs_locked, "case B: lock falls on retrain");
        write_register(12'h002, 32'd2);
        wait_state(3, 1000.0, "case B: trained");
        check_training("case B", 1'b1, tap0, tap1);
        check_traffic("case B");
        check_counts("case B", 0);

        // Case C: the lane 0 word boundary moves by a bit while locked, and
        // the next training finds it at the new place
        lane0_skew_ps = lane0_skew_ps + int'(UI_NS * 1000.0);
        training = 1'b1;
        $display("%t  case C: lane 0 one bit later, training again", $realtime);
        wait_state(3, 100.0, "case C: trained again");
        check_training("case C", 1'b0, tap0, tap1);
        check_counts("case C", 1);
        check_traffic("case C");

        // Case D: taps from the registers, no scan
        training = 1'b1;
        override0 = tap0 + 2;
        override1 = tap1 - 2;
        write_register(12'h010, 32'(override0));
        write_register(12'h011, 32'(override1));
        write_register(12'h003, 32'd1);
        write_register(12'h002, 32'd3);
        $display("%t  case D: taps %0d and %0d from the registers", $realtime, override0, override1);
        wait_state(3, 50.0, "case D: trained without a scan");
        check_training("case D", 1'b0, tap0, tap1);
        check(tap0 == override0 && tap1 == override1, $sformatf("case D: lanes at taps %0d and %0d",
                                                                tap0, tap1));
        check_traffic("case D");
        check_counts("case D", 0);

        // Case E: the converter trains again while the link is locked
        training_valids = 0;
        training = 1'b1;
        $display("%t  case E: training again while locked", $realtime);
        wait_state(3, 50.0, "case E: training seen");
        check(training_valids == 7, $sformatf("case E: %0d training samples passed on before the lock fell",
                                              training_valids));
        check_counts("case E", 0);
        check_traffic("case E");

        // Case F: a clk_obs reset in traffic, an access in the first cycle
        // after it, then taps from the registers
        $display("%t  case F: clk_obs reset in traffic", $realtime);
        @(posedge obs_valid);
        #1;
        domain_reset = 1'b1;
        #20;
        check(!obs_locked && !obs_valid, "case F: lock and obs_valid low in reset");
        domain_reset = 1'b0;
        @(negedge rst_obs);
        access(1'b0, 12'h000, 32'd0, value, response);
        check(response == 2'd0 && value == 32'h6F62_0002, "case F: ID read in the first cycle after the reset");
        read_register(12'h001, value);
        check(value[3:0] == 4'd0, $sformatf("case F: receiver back in the scan (status 0x%08h)", value));
        read_register(12'h003, value);
        check(value == 32'd0, "case F: TAP_OVERRIDE back at 0");
        check_counts("case F", 0);
        training = 1'b1;
        write_register(12'h010, 32'(override0));
        write_register(12'h011, 32'(override1));
        write_register(12'h003, 32'd1);
        write_register(12'h002, 32'd1);
        wait_state(3, 50.0, "case F: trained again");
        check_traffic("case F");

        check(unlocked_valids == 0, $sformatf("obs_valid never high without obs_locked (%0d times)",
                                              unlocked_valids));

        finish_checks();
    end

    // Stop a run that hangs
    initial begin
        #5000000;
        check(1'b0, "time limit reached");
        finish_checks();
    end

endmodule
