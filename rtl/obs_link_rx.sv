// Observation link receiver

module obs_link_rx #(
    parameter int DWELL  = 32,
    parameter int SETTLE = 16
) (
    input  logic        eclk_obs,
    input  logic        clk_obs,
    input  logic        rst_obs,
    input  logic        rst_gearing,
    input  logic [1:0]  obs_data,

    input  logic        reg_read,
    input  logic        reg_write,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data,
    output logic [1:0]  reg_response,

    output logic        obs_valid = 1'b0,
    output logic [23:0] obs_sample = '0,
    output logic        obs_locked = 1'b0
);

    localparam logic [23:0] TRAINING_SAMPLE = 24'hF0A50F;

    // Even bits of the training sample on lane 0, odd bits on lane 1, first
    // bit sent in bit 11
    localparam logic [23:0] LANE_PATTERNS = {12'hCC3, 12'hC33};

    // A tap is scanned for DWELL samples after the delay line has settled.
    // The result is read one cycle after the last match can arrive. DWELL
    // must stay at 64 or below, the limit of the lane run count.
    localparam int          RESULT_AT    = SETTLE + 3 * DWELL + 1;
    localparam logic [5:0]  PASS_RUN     = 6'(DWELL - 1);
    localparam logic [5:0]  STEADY_RUN   = 6'd7;
    localparam logic [11:0] ALIGN_LIMIT  = 12'd3072;

    typedef enum logic [2:0] {SCAN, CENTRE, ALIGN, TRAINING, LOCKED} state_t;

    state_t state = SCAN;

    // Register file fields and counters
    logic        retrain, clear_counts, tap_override;
    logic [6:0]  half_bit;
    logic [13:0] lane_tap;
    logic [6:0]  scan_tap = '0;
    logic [1:0][3:0] aligned_lateness = '0;
    logic signed [3:0] lane_skew = '0;
    logic [15:0] errors = '0, losses = '0, scans = '0, scan_misses = '0;

    // Count frames of three cycles, one sample each
    logic [1:0] cycle = '0;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs)            cycle <= '0;
        else if (cycle == 2'd2) cycle <= '0;
        else                    cycle <= cycle + 2'd1;
    end

    // Lanes
    logic        reload = 1'b1, track_clear, scan_start = 1'b1, scan_result, scan_last, scan_finish;
    logic [2:0]  finish_delay = '0;
    logic [1:0]  tap_busy, steady, moved, found;
    logic [1:0][6:0]  tap_now, chosen;
    logic [1:0][3:0]  lateness;
    logic [1:0][5:0]  run;
    logic [1:0][4:0]  word_position = {5'd23, 5'd23};
    logic [1:0][11:0] word;
    logic [1:0][7:0]  passing;
    logic [1:0][1:0]  edges;
    logic [1:0][7:0]  edge_first, edge_last;

    for (genvar l = 0; l < 2; l++) begin : lane
        logic [6:0] target;

        assign target = tap_override  ? lane_tap[7*l +: 7]
                      : state == SCAN ? scan_tap : chosen[l];

        obs_lane #(.PATTERN(LANE_PATTERNS[12*l +: 12])) receiver (
            .eclk_obs     (eclk_obs),
            .clk_obs      (clk_obs),
            .rst_obs      (rst_obs),
            .rst_gearing  (rst_gearing),
            .pad          (obs_data[l]),
            .tap          (target),
            .reload       (reload),
            .tap_now      (tap_now[l]),
            .tap_busy     (tap_busy[l]),
            .cycle        (cycle),
            .track_clear  (track_clear),
            .lateness     (lateness[l]),
            .run          (run[l]),
            .word_position(word_position[l]),
            .word         (word[l])
        );

        obs_lane_scan eye (
            .clk_obs   (clk_obs),
            .rst_obs   (rst_obs),
            .start     (scan_start),
            .result    (scan_result),
            .tap       (scan_tap),
            .pass      (run[l] >= PASS_RUN),
            .lateness  (lateness[l]),
            .finish    (scan_finish),
            .half_bit  (half_bit),
            .chosen    (chosen[l]),
            .found     (found[l]),
            .passing   (passing[l]),
            .edges     (edges[l]),
            .edge_first(edge_first[l]),
            .edge_last (edge_last[l])
        );

        assign steady[l] = run[l] >= STEADY_RUN;
        assign moved[l]  = steady[l] && lateness[l] != aligned_lateness[l];
    end

    // Pair lane 1 with the lane 0 sample whose end lies within six bits of its own
    logic signed [4:0] skew_now;
    logic        [4:0] skew_wrapped;

    assign skew_now     = $signed({1'b0, lateness[1]}) - $signed({1'b0, lateness[0]});
    assign skew_wrapped = skew_now >= 5'sd6  ? skew_now - 5'sd12
                        : skew_now < -5'sd6  ? skew_now + 5'sd12 : skew_now;

    // Assemble the sample from the two lane words
    logic [23:0] sample_now;
    logic        is_training;

    always_comb begin
        for (int i = 0; i < 12; i++) begin
            sample_now[2*i]     = word[0][i];
            sample_now[2*i + 1] = word[1][i];
        end
    end

    assign is_training = sample_now == TRAINING_SAMPLE;

    // Step through scan, centring, alignment, training and lock
    logic [11:0] timer = '0;
    logic [2:0]  sample_run = '0;
    logic [1:0]  pending_errors = '0;
    logic        tap_ready, aligning, restart;

    assign tap_ready   = tap_busy == 2'b00;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs)      finish_delay <= '0;
        else if (restart) finish_delay <= '0;
        else              finish_delay <= {finish_delay[1:0], scan_last};
    end

    assign track_clear = (state == SCAN && tap_ready && timer == 12'(SETTLE))
                      || (state == CENTRE && tap_ready && timer == 12'(SETTLE));
    assign scan_result = state == SCAN && tap_ready && timer == 12'(RESULT_AT);
    assign scan_last   = scan_result && scan_tap == 7'd127;
    assign scan_finish = finish_delay[2];
    assign aligning    = state == ALIGN && steady == 2'b11 && cycle == 2'd0;

    // Start again on a retrain, an alignment that timed out, or a scan that
    // found no window on a lane
    assign restart = retrain
                  || (state == ALIGN && !aligning && timer == ALIGN_LIMIT)
                  || (state == CENTRE && found != 2'b11 && !tap_override);

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            state            <= SCAN;
            scan_tap         <= '0;
            timer            <= '0;
            reload           <= 1'b1;
            scan_start       <= 1'b1;
            aligned_lateness <= '0;
            word_position    <= {5'd23, 5'd23};
            lane_skew        <= '0;
            sample_run       <= '0;
            pending_errors   <= '0;
            errors           <= '0;
            losses           <= '0;
            scans            <= '0;
            scan_misses      <= '0;
            obs_locked       <= 1'b0;
        end else begin
            reload     <= 1'b0;
            scan_start <= 1'b0;

            if (clear_counts) begin
                errors      <= '0;
                losses      <= '0;
                scans       <= '0;
                scan_misses <= '0;
            end

            if (state == CENTRE && found != 2'b11 && !tap_override && !clear_counts
                    && scan_misses != 16'hFFFF)
                scan_misses <= scan_misses + 16'd1;

            if (restart) begin
                if (tap_override) state <= CENTRE;
                else              state <= SCAN;
                scan_tap   <= '0;
                timer      <= '0;
                reload     <= !tap_override;
                scan_start <= !tap_override;
                obs_locked <= 1'b0;
            end else begin
                case (state)
                    // Hold the last tap while the lanes choose their taps
                    SCAN: begin
                        if (tap_override) begin
                            state <= CENTRE;
                            timer <= '0;
                        end else if (scan_finish) begin
                            state <= CENTRE;
                            timer <= '0;
                            if (!clear_counts && scans != 16'hFFFF) scans <= scans + 16'd1;
                        end else if (!tap_ready || scan_last) begin
                            timer <= '0;
                        end else if (scan_result) begin
                            timer    <= '0;
                            scan_tap <= scan_tap + 7'd1;
                        end else begin
                            timer <= timer + 12'd1;
                        end
                    end

                    CENTRE: begin
                        if (!tap_ready) begin
                            timer <= '0;
                        end else if (timer == 12'(SETTLE)) begin
                            state <= ALIGN;
                            timer <= '0;
                        end else begin
                            timer <= timer + 12'd1;
                        end
                    end

                    // Wait for both lanes to repeat at one lateness, then
                    // change state on a frame start so that the lane words
                    // of the next frame use the new positions
                    ALIGN: begin
                        timer <= timer + 12'd1;
                        if (aligning) begin
                            state               <= TRAINING;
                            aligned_lateness[0] <= lateness[0];
                            aligned_lateness[1] <= lateness[1];
                            word_position[0]    <= 5'd23 - 5'(lateness[0]);
                            word_position[1]    <= 5'd23 - 5'(lateness[0]) - skew_wrapped;
                            lane_skew           <= 4'(skew_wrapped);
                            sample_run          <= '0;
                            pending_errors      <= '0;
                        end
                    end

                    // Count errors between training samples, and take four
                    // other samples in a row as the end of training
                    TRAINING: begin
                        if (moved != 2'b00) begin
                            state <= ALIGN;
                            timer <= '0;
                            if (!clear_counts && losses != 16'hFFFF) losses <= losses + 16'd1;
                        end else if (cycle == 2'd0) begin
                            if (is_training) begin
                                sample_run     <= '0;
                                pending_errors <= '0;
                                if (!clear_counts)
                                    errors <= errors > 16'hFFFF - 16'(pending_errors) ? 16'hFFFF
                                                                                      : errors + 16'(pending_errors);
                            end else if (sample_run == 3'd3) begin
                                state      <= LOCKED;
                                sample_run <= '0;
                                obs_locked <= 1'b1;
                            end else begin
                                sample_run     <= sample_run + 3'd1;
                                pending_errors <= pending_errors + 2'd1;
                            end
                        end
                    end

                    // Eight training samples in a row mean the converter
                    // trains again
                    default: begin
                        if (moved != 2'b00) begin
                            state      <= ALIGN;
                            timer      <= '0;
                            obs_locked <= 1'b0;
                            if (!clear_counts && losses != 16'hFFFF) losses <= losses + 16'd1;
                        end else if (cycle == 2'd0) begin
                            if (!is_training) begin
                                sample_run <= '0;
                            end else if (sample_run == 3'd7) begin
                                state          <= TRAINING;
                                sample_run     <= '0;
                                pending_errors <= '0;
                                obs_locked     <= 1'b0;
                            end else begin
                                sample_run <= sample_run + 3'd1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Pass samples on while the lock stays, so that obs_valid is never high
    // with obs_locked low
    logic stay_locked;

    assign stay_locked = state == LOCKED && !restart && moved == 2'b00
                      && !(is_training && sample_run == 3'd7);

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            obs_valid  <= 1'b0;
            obs_sample <= '0;
        end else begin
            obs_valid <= 1'b0;
            if (cycle == 2'd0 && stay_locked) begin
                obs_valid  <= 1'b1;
                obs_sample <= sample_now;
            end
        end
    end

    // Register file
    obs_regs registers (
        .clk_obs       (clk_obs),
        .rst_obs       (rst_obs),
        .reg_read      (reg_read),
        .reg_write     (reg_write),
        .reg_address   (reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data (reg_read_data),
        .reg_response  (reg_response),
        .state         (state),
        .locked        (obs_locked),
        .found         (found),
        .lane_skew     (lane_skew),
        .lane0_lateness(aligned_lateness[0]),
        .tap_now       (tap_now),
        .chosen        (chosen),
        .passing       (passing),
        .edges         (edges),
        .edge_first    (edge_first),
        .edge_last     (edge_last),
        .errors        (errors),
        .losses        (losses),
        .scans         (scans),
        .scan_misses   (scan_misses),
        .retrain       (retrain),
        .clear_counts  (clear_counts),
        .tap_override  (tap_override),
        .half_bit      (half_bit),
        .lane_tap      (lane_tap)
    );

endmodule
