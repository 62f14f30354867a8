// Observation link driver
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */

module obs_link_driver (
    input  logic        enable,
    input  logic        training,
    input  logic [23:0] sample,
    input  int          bit_fs,
    input  int          lane0_skew_ps,
    input  int          lane1_skew_ps,
    input  int          jitter_ps,

    output logic        obs_clk,
    output logic [1:0]  obs_data,
    output logic        sample_taken,
    output logic [23:0] sent_sample,
    output int          samples_sent
);

    localparam logic [23:0] TRAINING_SAMPLE = 24'hF0A50F;
    localparam real         NOMINAL_BIT_NS  = 1000.0 / 368.64;

    logic lane0 = 1'b0;
    logic lane1 = 1'b0;

    assign obs_data = {lane1, lane0};

    initial begin
        obs_clk      = 1'b0;
        sample_taken = 1'b0;
        sent_sample  = '0;
        samples_sent = 0;
    end

    // Slots sent so far, with the time of their clock edge and their bits
    localparam int SLOTS = 64;

    real  slot_time [SLOTS];
    logic slot_bits [2][SLOTS];
    int   slot_count = 0;

    // Delay one lane bit by its skew plus a random 0 to jitter_ps
    function automatic real lane_delay(input int skew_ps);
        int delay_ps;
        delay_ps = skew_ps;
        if (jitter_ps > 0) delay_ps = delay_ps + int'($urandom_range(jitter_ps, 0));
        return delay_ps < 0 ? 0.0 : delay_ps / 1000.0;
    endfunction

    // Send one bit slot per clock edge, twelve slots per sample
    // Every edge is placed on an accumulated real time, so the rounding of
    // each delay to 1 ps never adds up over a long run.
    initial begin
        real  next_edge, bit_ns;
        int   slot;
        logic [23:0] word;

        slot = 0;
        word = TRAINING_SAMPLE;
        wait (enable === 1'b1);
        next_edge = $realtime;
        forever begin
            if (enable !== 1'b1) begin
                wait (enable === 1'b1);
                next_edge = $realtime;
            end

            // Take the next sample at its first slot
            if (slot == 0) begin
                word         = training ? TRAINING_SAMPLE : sample;
                sent_sample  = word;
                samples_sent = samples_sent + 1;
                sample_taken = 1'b1;
            end else if (slot == 6) begin
                sample_taken = 1'b0;
            end

            // Rise on even slots, MSB first, odd bits on lane 1
            obs_clk = slot % 2 == 0;
            slot_time[slot_count % SLOTS]    = $realtime;
            slot_bits[1][slot_count % SLOTS] = word[23 - 2 * slot];
            slot_bits[0][slot_count % SLOTS] = word[22 - 2 * slot];
            slot_count = slot_count + 1;

            bit_ns    = bit_fs > 0 ? bit_fs / 1.0e6 : NOMINAL_BIT_NS;
            next_edge = next_edge + bit_ns;
            slot      = slot == 11 ? 0 : slot + 1;
            #(next_edge - $realtime);
        end
    end

    // Launch each lane bit its skew after the clock edge of its slot
    // Each lane runs its own process, because a delayed assignment holds
    // its process in Verilator and drops the transitions that come during
    // the delay.
    for (genvar l = 0; l < 2; l++) begin : lane
        initial begin
            int  sent;
            real launch;
            sent = 0;
            forever begin
                wait (slot_count > sent);
                launch = slot_time[sent % SLOTS] + lane_delay(l == 0 ? lane0_skew_ps : lane1_skew_ps);
                if (launch > $realtime) #(launch - $realtime);
                if (l == 0) lane0 = slot_bits[0][sent % SLOTS];
                else        lane1 = slot_bits[1][sent % SLOTS];
                sent++;
            end
        end
    end

endmodule
