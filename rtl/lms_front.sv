// LMS engine front: replay, alignment and accumulation

module lms_front (
    input  logic               clk_lms,
    input  logic               rst_lms,

    input  logic [17:0]        target_gain,
    input  logic [31:0]        power_threshold,
    input  logic [1:0]         decimation,
    input  logic [2:0]         position_shift,
    input  logic [11:0]        min_samples,
    input  logic [3:0]         residual_shift,
    input  logic [7:0]         clear,
    input  logic               start,
    /* verilator lint_off SYMRSVDWORD */
    input  logic               abort,
    /* verilator lint_on SYMRSVDWORD */

    output logic               busy,
    output logic               done,
    output logic [2:0]         status,
    output logic [2:0]         branch,
    output logic [12:0]        used,
    output logic [63:0]        error,
    output logic [63:0]        target_energy,
    output logic [5:0]         peak,
    output logic signed [13:0] coarse,
    output logic signed [13:0] capture_position,
    output logic signed [13:0] position,

    output logic [11:0]        fit_address,
    output logic [6:0]         fit_meta_address,
    // The symbol-start bit of the reference word is not needed for a fit
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [35:0]        fit_reference,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [23:0]        fit_observation,
    input  logic [39:0]        fit_meta,

    input  logic [6:0]         acc_address,
    output logic [63:0]        acc_data
);

    localparam logic [2:0] STATUS_OK          = 3'd0;
    localparam logic [2:0] STATUS_BANK_MIXED  = 3'd1;
    localparam logic [2:0] STATUS_NO_LAG      = 3'd2;
    localparam logic [2:0] STATUS_FEW_SAMPLES = 3'd3;
    localparam logic [2:0] STATUS_POOR_FIT    = 3'd5;
    localparam logic [2:0] STATUS_DROPPED     = 3'd7;

    localparam int LENGTH      = 4096;
    localparam int TERMS       = 1008;
    localparam int FINE_TERMS  = 1005;
    localparam int LAST_STORED = 4 * (TERMS - 1);
    localparam int SUMS_START  = 10;
    localparam int SUMS_WORDS  = 75;
    localparam int SUMS_END    = SUMS_START + SUMS_WORDS + 2;

    typedef enum logic [3:0] {
        IDLE, LOAD, ALIGN_REPLAY, BANK_TAIL, CORRELATE, PEAK_WAIT, PEAK, COARSE, REFINE,
        FINE_WAIT, LOCATE, RELOAD, ACCUMULATE, VERDICT, FINISH
    } phase_t;

    typedef enum logic [2:0] {
        SAMPLE_IDLE, SAMPLE_POWER, SAMPLE_TAPS, SAMPLE_ALIGNED, SAMPLE_SUMS
    } sample_t;

    localparam logic [1:0] READ_NONE = 2'd0;
    localparam logic [1:0] READ_WORD = 2'd1;
    localparam logic [1:0] READ_LAG  = 2'd2;
    localparam logic [1:0] READ_TAP  = 2'd3;

    phase_t  phase;
    sample_t sample_phase;

    // Hold the settings for the whole fit
    logic [17:0] gain_setting;
    logic [31:0] threshold_setting;
    logic [1:0]  decimation_setting;
    logic [2:0]  shift_setting;
    logic [11:0] min_setting;
    logic [3:0]  residual_setting;

    always_ff @(posedge clk_lms) begin
        if (start && !busy) begin
            gain_setting       <= target_gain;
            threshold_setting  <= power_threshold;
            decimation_setting <= decimation;
            shift_setting      <= position_shift;
            min_setting        <= min_samples;
            residual_setting   <= residual_shift;
        end
    end

    // A clear of the fitted branch drops the fit, because its capture was
    // taken before the clear
    logic [7:0] cleared;
    logic       branch_known;
    logic       drop;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) drop <= 1'b0;
        else         drop <= busy && phase != FINISH && !drop
                             && (abort || (branch_known && (cleared[branch] || clear[branch])));
    end

    // Branch positions
    logic signed [13:0] branch_position [8];
    logic [7:0]         located;
    logic               update_position;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            located <= '0;
            for (int b = 0; b < 8; b++) branch_position[b] <= '0;
        end else begin
            if (update_position && !cleared[branch]) begin
                located[branch]         <= 1'b1;
                branch_position[branch] <= position;
            end
            for (int b = 0; b < 8; b++) begin
                if (clear[b]) begin
                    located[b]         <= 1'b0;
                    branch_position[b] <= '0;
                end
            end
        end
    end

    // Read tags, one stage for each cycle of the capture read latency
    logic [1:0] read_kind [1:3];
    logic       read_first [1:3];
    logic       read_last [1:3];
    logic       read_term_first [1:3];
    logic       read_term_last [1:3];
    logic [1:0] product_kind, back_kind;
    logic       product_first, back_first;
    logic       product_last, back_last;
    logic       product_term_first, back_term_first;
    logic       product_term_last, back_term_last;
    logic       meta_valid [1:3];
    logic [6:0] meta_tag [1:3];

    // Replay
    logic               replay_param_write;
    logic               replay_state_write;
    logic               replay_step;
    logic               replay_ready;
    logic [9*17-1:0]    replay_basis;
    logic signed [17:0] replay_gain_i, replay_gain_q;
    logic signed [15:0] replay_sent_i, replay_sent_q;

    assign replay_param_write = meta_valid[3] && meta_tag[3] < 7'd64;
    assign replay_state_write = meta_valid[3] && meta_tag[3] >= 7'd64 && meta_tag[3] <= 7'd74;

    logic [33:0] word;

    lms_replay replay (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(drop),
        .param_write(replay_param_write), .param_address(meta_tag[3][5:0]), .param_data(fit_meta[17:0]),
        .state_write(replay_state_write), .state_address(4'(meta_tag[3] - 7'd64)), .state_data(fit_meta),
        .step(replay_step), .sample_i(word[15:0]), .sample_q(word[31:16]),
        .on(word[32]), .permit(word[33]),
        .ready(replay_ready), .basis(replay_basis),
        .gain_i(replay_gain_i), .gain_q(replay_gain_q),
        .sent_i(replay_sent_i), .sent_q(replay_sent_q)
    );

    // Counters of the sequence
    logic [12:0]        next_read;
    logic [12:0]        sample;
    logic [12:0]        step_count;
    logic [12:0]        last_sample;
    logic [2:0]         first_sample;
    logic               word_valid, word_pending, stepped_on;
    logic               replay_idle, replay_free;
    logic               finished, finished_now, hand_on, take, replay_done;
    logic [12:0]        taken_sample;
    logic               bank_seen, bank_first, mixed;
    logic [5:0]         lag_count;
    logic [9:0]         term_count;
    logic [3:0]         tap_count;
    logic [1:0]         fine_count;
    logic [6:0]         sums_count;
    logic [5:0]         magnitude_count;
    logic signed [13:0] fine_position;
    logic signed [6:0]  lag;
    logic [6:0]         lag_phase;
    logic signed [6:0]  lag_of_position;
    logic               peak_ready;
    logic               power_back, taps_back;
    logic [31:0]        sent_power;
    logic               vertex_start, vertex_done;
    logic signed [7:0]  vertex_offset;
    logic [31:0]        best;
    logic               candidate;
    logic [12:0]        tap_base;
    logic [63:0]        allowed;
    logic [3:0]         allowed_shift;

    assign replay_free     = replay_idle || replay_ready;
    assign finished_now    = replay_ready || finished;
    assign hand_on         = phase == ACCUMULATE && !drop && finished_now
                             && (!(candidate && stepped_on) || sample_phase == SAMPLE_IDLE);
    assign take            = hand_on && candidate && stepped_on;
    assign replay_step     = word_valid && replay_free && !drop
                             && (phase == ALIGN_REPLAY || (phase == ACCUMULATE && (!finished_now || hand_on)));
    assign lag             = 7'(fine_position >>> 7);
    assign lag_phase       = fine_position[6:0];
    assign lag_of_position = 7'(position >>> 7);
    assign tap_base        = taken_sample + 13'($signed(lag)) - 13'd5;

    // Main sequence
    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            phase            <= IDLE;
            sample_phase     <= SAMPLE_IDLE;
            busy             <= 1'b0;
            done             <= 1'b0;
            status           <= '0;
            branch           <= '0;
            branch_known     <= 1'b0;
            cleared          <= '0;
            fit_address      <= '0;
            fit_meta_address <= '0;
            for (int s = 1; s <= 3; s++) begin
                read_kind[s]       <= READ_NONE;
                read_first[s]      <= 1'b0;
                read_last[s]       <= 1'b0;
                read_term_first[s] <= 1'b0;
                read_term_last[s]  <= 1'b0;
                meta_valid[s]      <= 1'b0;
                meta_tag[s]        <= '0;
            end
            word_valid      <= 1'b0;
            word_pending    <= 1'b0;
            replay_idle     <= 1'b1;
            vertex_start    <= 1'b0;
            update_position <= 1'b0;
            bank_seen       <= 1'b0;
            mixed           <= 1'b0;
        end else begin
            done            <= 1'b0;
            vertex_start    <= 1'b0;
            update_position <= 1'b0;

            // Shift the read tags
            read_kind[1]       <= READ_NONE;
            read_first[1]      <= 1'b0;
            read_last[1]       <= 1'b0;
            read_term_first[1] <= 1'b0;
            read_term_last[1]  <= 1'b0;
            meta_valid[1]      <= 1'b0;
            for (int s = 2; s <= 3; s++) begin
                read_kind[s]       <= read_kind[s-1];
                read_first[s]      <= read_first[s-1];
                read_last[s]       <= read_last[s-1];
                read_term_first[s] <= read_term_first[s-1];
                read_term_last[s]  <= read_term_last[s-1];
                meta_valid[s]      <= meta_valid[s-1];
                meta_tag[s]        <= meta_tag[s-1];
            end

            cleared <= busy ? cleared | clear : '0;

            if (replay_step)       replay_idle <= 1'b0;
            else if (replay_ready) replay_idle <= 1'b1;

            // Take the branch and the reference words as they return
            if (meta_valid[3] && meta_tag[3] == 7'd75) begin
                branch       <= fit_meta[2:0];
                branch_known <= 1'b1;
            end
            if (read_kind[3] == READ_WORD) begin
                if (phase == ALIGN_REPLAY || phase == BANK_TAIL) begin
                    bank_seen <= 1'b1;
                    if (!bank_seen)                          bank_first <= fit_reference[35];
                    else if (fit_reference[35] != bank_first) mixed      <= 1'b1;
                end
                if (read_first[3]) begin
                    word         <= fit_reference[33:0];
                    word_valid   <= 1'b1;
                    word_pending <= 1'b0;
                end
            end

            if (drop) begin
                phase        <= FINISH;
                status       <= STATUS_DROPPED;
                for (int s = 1; s <= 3; s++) begin
                    read_kind[s]  <= READ_NONE;
                    meta_valid[s] <= 1'b0;
                end
                word_valid   <= 1'b0;
                word_pending <= 1'b0;
                replay_idle  <= 1'b1;
            end else begin
                case (phase)
                    IDLE: begin
                        if (start) begin
                            busy             <= 1'b1;
                            phase            <= LOAD;
                            branch_known     <= 1'b0;
                            cleared          <= clear;
                            status           <= STATUS_OK;
                            bank_seen        <= 1'b0;
                            mixed            <= 1'b0;
                            fit_meta_address <= '0;
                            meta_valid[1]    <= 1'b1;
                            meta_tag[1]      <= '0;
                        end
                    end

                    // Read the parameter copy, the snapshot and the branch
                    LOAD: begin
                        if (meta_valid[1] && meta_tag[1] != 7'd75) begin
                            fit_meta_address <= meta_tag[1] + 7'd1;
                            meta_valid[1]    <= 1'b1;
                            meta_tag[1]      <= meta_tag[1] + 7'd1;
                        end
                        if (meta_valid[3] && meta_tag[3] == 7'd75) begin
                            phase       <= ALIGN_REPLAY;
                            next_read   <= '0;
                            step_count  <= '0;
                        end
                    end

                    // Replay the branch for the correlation
                    ALIGN_REPLAY: begin
                        if (!word_valid && !word_pending && next_read <= 13'(LAST_STORED)) begin
                            fit_address   <= next_read[11:0];
                            read_kind[1]  <= READ_WORD;
                            read_first[1] <= 1'b1;
                            next_read     <= next_read + 13'd1;
                            word_pending  <= 1'b1;
                        end
                        if (replay_step) begin
                            word_valid  <= 1'b0;
                            sample      <= step_count;
                            step_count  <= step_count + 13'd1;
                        end
                        if (replay_ready && sample == 13'(LAST_STORED)) phase <= BANK_TAIL;
                    end

                    // Check the bank of the words that the correlation does not need
                    BANK_TAIL: begin
                        if (next_read < 13'(LENGTH)) begin
                            fit_address  <= next_read[11:0];
                            read_kind[1] <= READ_WORD;
                            next_read    <= next_read + 13'd1;
                        end else if (read_kind[1] == READ_NONE && read_kind[2] == READ_NONE
                                     && read_kind[3] == READ_NONE) begin
                            if (mixed) begin
                                status <= STATUS_BANK_MIXED;
                                phase  <= FINISH;
                            end else begin
                                phase      <= CORRELATE;
                                lag_count  <= '0;
                                term_count <= '0;
                            end
                        end
                    end

                    // Correlate every whole lag
                    CORRELATE: begin
                        fit_address   <= 12'({term_count, 2'b00}) + 12'(lag_count);
                        read_kind[1]  <= READ_LAG;
                        read_first[1] <= term_count == 10'd0;
                        read_last[1]  <= term_count == 10'(TERMS - 1);
                        if (term_count == 10'(TERMS - 1)) begin
                            term_count <= '0;
                            lag_count  <= lag_count + 6'd1;
                            if (lag_count == 6'd63) phase <= PEAK_WAIT;
                        end else begin
                            term_count <= term_count + 10'd1;
                        end
                    end

                    PEAK_WAIT: begin
                        if (peak_ready) phase <= PEAK;
                    end

                    PEAK: begin
                        if (peak == 6'd0 || peak == 6'd63 || best == 32'd0) begin
                            status <= STATUS_NO_LAG;
                            phase  <= FINISH;
                        end else begin
                            phase        <= COARSE;
                            vertex_start <= 1'b1;
                        end
                    end

                    COARSE: begin
                        if (vertex_done) begin
                            coarse        <= 14'({peak, 7'd0}) + 14'(vertex_offset);
                            fine_position <= 14'({peak, 7'd0}) + 14'(vertex_offset) - 14'sd16;
                            phase         <= REFINE;
                            fine_count    <= '0;
                            term_count    <= '0;
                            tap_count     <= '0;
                        end
                    end

                    // Interpolate at three positions and correlate each
                    REFINE: begin
                        fit_address        <= 12'(13'd3 + 13'({term_count, 2'b00}) + 13'($signed(lag)) + 13'(tap_count));
                        read_kind[1]       <= READ_TAP;
                        read_first[1]      <= tap_count == 4'd0;
                        read_last[1]       <= tap_count == 4'd11;
                        read_term_first[1] <= term_count == 10'd0;
                        read_term_last[1]  <= term_count == 10'(FINE_TERMS - 1);
                        tap_count          <= tap_count + 4'd1;
                        if (tap_count == 4'd11) begin
                            tap_count  <= '0;
                            term_count <= term_count + 10'd1;
                            if (term_count == 10'(FINE_TERMS - 1)) begin
                                term_count    <= '0;
                                fine_count    <= fine_count + 2'd1;
                                fine_position <= fine_position + 14'sd16;
                                if (fine_count == 2'd2) phase <= FINE_WAIT;
                            end
                        end
                    end

                    FINE_WAIT: begin
                        if (peak_ready) begin
                            vertex_start <= 1'b1;
                            phase        <= LOCATE;
                        end
                    end

                    LOCATE: begin
                        if (vertex_done) begin
                            capture_position <= coarse + 14'(vertex_offset);
                            phase            <= RELOAD;
                            fit_meta_address <= 7'd64;
                            meta_valid[1]    <= 1'b1;
                            meta_tag[1]      <= 7'd64;
                        end
                    end

                    // Load the snapshot again for the accumulation replay
                    RELOAD: begin
                        if (meta_valid[1] && meta_tag[1] != 7'd74) begin
                            fit_meta_address <= meta_tag[1] + 7'd1;
                            meta_valid[1]    <= 1'b1;
                            meta_tag[1]      <= meta_tag[1] + 7'd1;
                        end
                        if (meta_valid[3] && meta_tag[3] == 7'd74) begin
                            phase         <= ACCUMULATE;
                            sample_phase  <= SAMPLE_IDLE;
                            finished      <= 1'b0;
                            replay_done   <= 1'b0;
                            next_read     <= '0;
                            step_count    <= '0;
                            fine_position <= position;
                            first_sample  <= 3'(lag_of_position < 7'sd5 ? 7'sd5 - lag_of_position : 7'sd0);
                            last_sample   <= 13'(13'sd4089 - 13'(lag_of_position));
                        end
                    end

                    // Replay again and hand every candidate sample to the sums
                    ACCUMULATE: begin
                        if (!word_valid && !word_pending && next_read <= last_sample && sample_phase != SAMPLE_TAPS) begin
                            fit_address   <= next_read[11:0];
                            read_kind[1]  <= READ_WORD;
                            read_first[1] <= 1'b1;
                            next_read     <= next_read + 13'd1;
                            word_pending  <= 1'b1;
                        end
                        if (replay_step) begin
                            word_valid <= 1'b0;
                            stepped_on <= word[32];
                            sample     <= step_count;
                            step_count <= step_count + 13'd1;
                            candidate  <= (step_count & ((13'd1 << decimation_setting) - 13'd1)) == 13'd0
                                          && step_count >= 13'(first_sample) && step_count <= last_sample;
                        end
                        if (replay_ready) finished <= 1'b1;
                        if (hand_on) begin
                            finished <= 1'b0;
                            if (sample == last_sample) replay_done <= 1'b1;
                        end

                        case (sample_phase)
                            SAMPLE_POWER: begin
                                if (power_back) begin
                                    tap_count    <= '0;
                                    if (sent_power >= threshold_setting) sample_phase <= SAMPLE_TAPS;
                                    else                                 sample_phase <= SAMPLE_IDLE;
                                end
                            end
                            SAMPLE_TAPS: begin
                                fit_address   <= 12'(tap_base + 13'(tap_count));
                                read_kind[1]  <= READ_TAP;
                                read_first[1] <= tap_count == 4'd0;
                                read_last[1]  <= tap_count == 4'd11;
                                tap_count     <= tap_count + 4'd1;
                                if (tap_count == 4'd11) sample_phase <= SAMPLE_ALIGNED;
                            end
                            SAMPLE_ALIGNED: begin
                                if (taps_back) begin
                                    sample_phase <= SAMPLE_SUMS;
                                    sums_count   <= '0;
                                end
                            end
                            SAMPLE_SUMS: begin
                                sums_count <= sums_count + 7'd1;
                                if (sums_count == 7'(SUMS_END)) sample_phase <= SAMPLE_IDLE;
                            end
                            default: begin
                                if (take)             sample_phase <= SAMPLE_POWER;
                                else if (replay_done) phase        <= VERDICT;
                            end
                        endcase
                    end

                    // Check the sample count and the error of the weights in use
                    VERDICT: begin
                        if (allowed_shift == 4'd0) begin
                            phase <= FINISH;
                            if (used < 13'(min_setting)) begin
                                status <= STATUS_FEW_SAMPLES;
                            end else if (error > allowed) begin
                                status <= STATUS_POOR_FIT;
                            end else begin
                                status          <= STATUS_OK;
                                update_position <= 1'b1;
                            end
                        end
                    end

                    default: begin
                        phase <= IDLE;
                        busy  <= 1'b0;
                        done  <= 1'b1;
                    end
                endcase
            end
        end
    end

    // Carry whole-sample jumps into the branch position, then average. Every
    // step is registered, because RELOAD lasts longer than the chain.
    logic signed [15:0] base, difference, carried, move;
    logic               base_located;
    logic [15:0]        distance, whole;

    assign distance = difference[15] ? 16'(-difference) : 16'(difference);
    assign whole    = (distance + 16'd64) & ~16'd127;

    always_ff @(posedge clk_lms) begin
        base         <= 16'(branch_position[branch]);
        base_located <= located[branch];
        difference   <= 16'(capture_position) - base;
        carried      <= base + (difference[15] ? -16'(whole) : 16'(whole));
        move         <= 16'(capture_position) - carried + 16'((16'd1 << shift_setting) >> 1);
        if (phase == RELOAD) position <= base_located ? 14'(carried + (move >>> shift_setting)) : capture_position;
    end

    // Corrector output store, every fourth sample of the alignment replay
    logic [31:0] sent_store [1024];
    logic [9:0]  store_read_address;
    logic [31:0] store_data, store_delayed, store_aligned;
    logic        store_write;

    assign store_write        = phase == ALIGN_REPLAY && replay_ready && sample[1:0] == 2'd0;
    assign store_read_address = phase == CORRELATE ? term_count : term_count + 10'd2;

    always_ff @(posedge clk_lms) begin
        if (store_write) sent_store[sample[11:2]] <= {replay_sent_q, replay_sent_i};
        store_data    <= sent_store[store_read_address];
        store_delayed <= store_data;
        store_aligned <= store_delayed;
    end

    // Interpolator taps, aligned with the capture data
    logic [10:0] tap_address;
    logic [15:0] tap_data, tap_delayed, tap_aligned;

    assign tap_address = (11'(lag_phase) << 3) + (11'(lag_phase) << 2) + 11'(tap_count);

    lms_front_interpolator interpolator (
        .clk_lms(clk_lms), .address(tap_address), .tap(tap_data)
    );

    always_ff @(posedge clk_lms) begin
        tap_delayed <= tap_data;
        tap_aligned <= tap_delayed;
    end

    // Multiplier operands
    logic signed [17:0] operand_a [4];
    logic signed [17:0] operand_b [4];
    logic signed [35:0] product [4];
    logic signed [11:0] observed_i, observed_q;
    logic signed [15:0] stored_i, stored_q;
    logic signed [15:0] held_sent_i, held_sent_q;
    logic signed [15:0] aligned_i, aligned_q;
    logic signed [15:0] target_i, target_q;
    logic signed [17:0] residual_i, residual_q;
    logic signed [17:0] vector_i, vector_q;
    logic [17:0]        power_term;
    logic [17:0]        weighted [10];
    logic [16:0]        phi [10];
    logic [16:0]        weighted_phi [4];
    logic [16:0]        weighted_phi_back [4];
    logic [3:0]         row, column;
    logic [1:0]         entry_kind;
    logic [6:0]         entry;
    logic               fine_a, fine_b;
    logic               power_issue, sums_issue;

    assign observed_i  = fit_observation[23:12];
    assign observed_q  = fit_observation[11:0];
    assign stored_i    = store_aligned[15:0];
    assign stored_q    = store_aligned[31:16];
    assign power_issue = take;
    assign sums_issue  = phase == ACCUMULATE && sample_phase == SAMPLE_SUMS;

    // Take the replayed values of a candidate, so the replay can go on
    logic signed [17:0] taken_gain_i, taken_gain_q;
    logic signed [15:0] taken_sent_i, taken_sent_q;

    always_ff @(posedge clk_lms) begin
        if (take) begin
            taken_sample <= sample;
            taken_gain_i <= replay_gain_i;
            taken_gain_q <= replay_gain_q;
            taken_sent_i <= replay_sent_i;
            taken_sent_q <= replay_sent_q;
            phi[0] <= '0;
            for (int k = 1; k < 10; k++) phi[k] <= replay_basis[17*(k-1) +: 17];
        end
    end

    // Bases of the three groups of weighted power terms
    always_comb begin
        for (int m = 0; m < 4; m++) weighted_phi[m] = '0;
        if (sums_count == 7'd5) begin
            for (int m = 0; m < 4; m++) weighted_phi[m] = phi[m + 1];
        end else if (sums_count == 7'd6) begin
            for (int m = 0; m < 4; m++) weighted_phi[m] = phi[m + 5];
        end else begin
            weighted_phi[0] = phi[9];
        end
    end

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            operand_a[m] = '0;
            operand_b[m] = '0;
        end

        // Whole-lag terms and interpolator taps from the capture data
        if (read_kind[3] == READ_LAG) begin
            operand_a[0] = 18'(observed_i); operand_b[0] = 18'(stored_i);
            operand_a[1] = 18'(observed_q); operand_b[1] = 18'(stored_q);
            operand_a[2] = 18'(observed_q); operand_b[2] = 18'(stored_i);
            operand_a[3] = 18'(observed_i); operand_b[3] = 18'(stored_q);
        end
        if (read_kind[3] == READ_TAP) begin
            operand_a[0] = 18'($signed(tap_aligned)); operand_b[0] = 18'(observed_i);
            operand_a[1] = 18'($signed(tap_aligned)); operand_b[1] = 18'(observed_q);
        end

        // Interpolated terms of the refinement, two cycles on the upper pair
        if (fine_a) begin
            operand_a[2] = 18'(aligned_i); operand_b[2] = 18'(held_sent_i);
            operand_a[3] = 18'(aligned_q); operand_b[3] = 18'(held_sent_q);
        end
        if (fine_b) begin
            operand_a[2] = 18'(aligned_q); operand_b[2] = 18'(held_sent_i);
            operand_a[3] = 18'(aligned_i); operand_b[3] = 18'(held_sent_q);
        end

        // Power of a candidate sample
        if (power_issue) begin
            operand_a[0] = 18'(replay_sent_i); operand_b[0] = 18'(replay_sent_i);
            operand_a[1] = 18'(replay_sent_q); operand_b[1] = 18'(replay_sent_q);
        end

        // Products of a used sample
        if (sums_issue) begin
            case (sums_count)
                7'd0: begin
                    operand_a[0] = 18'(aligned_i); operand_b[0] = 18'(aligned_i);
                    operand_a[1] = 18'(aligned_q); operand_b[1] = 18'(aligned_q);
                    operand_a[2] = $signed({1'b0, gain_setting[16:0]}); operand_b[2] = 18'(taken_sent_i);
                    operand_a[3] = $signed({1'b0, gain_setting[16:0]}); operand_b[3] = 18'(taken_sent_q);
                end
                7'd1: begin
                    operand_a[0] = taken_gain_i; operand_b[0] = 18'(aligned_i);
                    operand_a[1] = taken_gain_q; operand_b[1] = 18'(aligned_q);
                    operand_a[2] = taken_gain_i; operand_b[2] = 18'(aligned_q);
                    operand_a[3] = taken_gain_q; operand_b[3] = 18'(aligned_i);
                end
                7'd3: begin
                    operand_a[0] = 18'(aligned_i); operand_b[0] = 18'(target_i);
                    operand_a[1] = 18'(aligned_q); operand_b[1] = 18'(target_q);
                    operand_a[2] = 18'(aligned_i); operand_b[2] = 18'(target_q);
                    operand_a[3] = 18'(aligned_q); operand_b[3] = 18'(target_i);
                end
                7'd4: begin
                    operand_a[0] = residual_i;    operand_b[0] = residual_i;
                    operand_a[1] = residual_q;    operand_b[1] = residual_q;
                    operand_a[2] = 18'(target_i); operand_b[2] = 18'(target_i);
                    operand_a[3] = 18'(target_q); operand_b[3] = 18'(target_q);
                end
                7'd5, 7'd6, 7'd7: begin
                    for (int m = 0; m < 4; m++) begin
                        operand_a[m] = $signed({1'b0, weighted_phi[m]});
                        operand_b[m] = $signed({1'b0, power_term[16:0]});
                    end
                end
                default: begin
                    operand_a[0] = $signed({1'b0, phi[row]});
                    if (entry_kind == 2'd0)      operand_b[0] = $signed({1'b0, weighted[column][16:0]});
                    else if (entry_kind == 2'd1) operand_b[0] = vector_i;
                    else                         operand_b[0] = vector_q;
                end
            endcase
        end
    end

    for (genvar m = 0; m < 4; m++) begin : multipliers
        lms_front_multiplier multiplier (
            .clk_lms(clk_lms), .a(operand_a[m]), .b(operand_b[m]), .product(product[m])
        );
    end

    // Delay the tags to the products
    logic [6:0] sums_count_a, sums_count_b;
    logic       sums_a, sums_b;
    logic       power_a;
    logic [3:0] row_a, row_b, column_a, column_b;
    logic [1:0] entry_kind_a, entry_kind_b;
    logic [6:0] entry_a, entry_b;
    logic       fine_a1, fine_a2, fine_b1, fine_b2;
    logic       fine_first_a, fine_first_b, fine_first_a1, fine_first_a2, fine_first_b1, fine_first_b2;
    logic       fine_last_a, fine_last_b, fine_last_b1, fine_last_b2;
    logic       taps_done, taps_first, taps_last;
    logic       lag_done, fine_done;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            product_kind <= READ_NONE;
            back_kind    <= READ_NONE;
            sums_a     <= 1'b0;
            sums_b     <= 1'b0;
            power_a    <= 1'b0;
            power_back <= 1'b0;
            taps_done  <= 1'b0;
            taps_back  <= 1'b0;
            fine_a     <= 1'b0;
            fine_b     <= 1'b0;
            fine_a1    <= 1'b0;
            fine_a2    <= 1'b0;
            fine_b1    <= 1'b0;
            fine_b2    <= 1'b0;
            lag_done   <= 1'b0;
            fine_done  <= 1'b0;
        end else begin
            product_kind <= drop ? READ_NONE : read_kind[3];
            back_kind    <= drop ? READ_NONE : product_kind;
            sums_a       <= sums_issue && !drop;
            sums_b       <= sums_a && !drop;
            power_a      <= power_issue && !drop;
            power_back   <= power_a && !drop;
            taps_done    <= back_kind == READ_TAP && back_last && !drop;
            taps_back    <= taps_done && phase == ACCUMULATE && !drop;
            fine_a       <= taps_done && phase != ACCUMULATE && !drop;
            fine_b       <= fine_a && !drop;
            fine_a1      <= fine_a && !drop;
            fine_a2      <= fine_a1 && !drop;
            fine_b1      <= fine_b && !drop;
            fine_b2      <= fine_b1 && !drop;
            lag_done     <= back_kind == READ_LAG && back_last && !drop;
            fine_done    <= fine_b2 && fine_last_b2 && !drop;
        end
    end

    always_ff @(posedge clk_lms) begin
        product_first      <= read_first[3];
        product_last       <= read_last[3];
        product_term_first <= read_term_first[3];
        product_term_last  <= read_term_last[3];
        back_first         <= product_first;
        back_last          <= product_last;
        back_term_first    <= product_term_first;
        back_term_last     <= product_term_last;
        taps_first    <= back_term_first;
        taps_last     <= back_term_last;
        fine_first_a  <= taps_first;
        fine_last_a   <= taps_last;
        fine_first_b  <= fine_first_a;
        fine_last_b   <= fine_last_a;
        fine_first_a1 <= fine_first_a;
        fine_first_a2 <= fine_first_a1;
        fine_first_b1 <= fine_first_b;
        fine_first_b2 <= fine_first_b1;
        fine_last_b1  <= fine_last_b;
        fine_last_b2  <= fine_last_b1;
        sums_count_a  <= sums_count;
        sums_count_b  <= sums_count_a;
        row_a         <= row;
        row_b         <= row_a;
        column_a      <= column;
        column_b      <= column_a;
        entry_kind_a  <= entry_kind;
        entry_kind_b  <= entry_kind_a;
        entry_a       <= entry;
        entry_b       <= entry_a;
    end

    // Interpolate the observation
    logic signed [31:0] tap_sum_i, tap_sum_q;
    logic signed [19:0] tap_top_i, tap_top_q;

    assign tap_top_i = tap_sum_i[31:12];
    assign tap_top_q = tap_sum_q[31:12];

    always_ff @(posedge clk_lms) begin
        if (read_kind[3] == READ_TAP && read_last[3]) begin
            held_sent_i <= stored_i;
            held_sent_q <= stored_q;
        end
        if (back_kind == READ_TAP) begin
            tap_sum_i <= (back_first ? 32'sd2048 : tap_sum_i) + 32'(product[0]);
            tap_sum_q <= (back_first ? 32'sd2048 : tap_sum_q) + 32'(product[1]);
        end
        if (taps_done) begin
            if (&tap_top_i[19:15] || ~|tap_top_i[19:15]) aligned_i <= tap_top_i[15:0];
            else                                         aligned_i <= tap_top_i[19] ? -16'sh8000 : 16'sh7fff;
            if (&tap_top_q[19:15] || ~|tap_top_q[19:15]) aligned_q <= tap_top_q[15:0];
            else                                         aligned_q <= tap_top_q[19] ? -16'sh8000 : 16'sh7fff;
        end
    end

    // Sum the correlation terms
    logic signed [47:0] sum_i, sum_q;

    always_ff @(posedge clk_lms) begin
        if (back_kind == READ_LAG) begin
            sum_i <= (back_first ? 48'sd0 : sum_i) + 48'(product[0]) + 48'(product[1]);
            sum_q <= (back_first ? 48'sd0 : sum_q) + 48'(product[2]) - 48'(product[3]);
        end
        if (fine_a2) sum_i <= (fine_first_a2 ? 48'sd0 : sum_i) + 48'(product[2]) + 48'(product[3]);
        if (fine_b2) sum_q <= (fine_first_b2 ? 48'sd0 : sum_q) + 48'(product[2]) - 48'(product[3]);
    end

    // Magnitudes, in the order of the lags and positions
    logic        magnitude_done;
    logic [31:0] magnitude;
    logic [31:0] previous, lower, upper;
    logic        want_after;
    logic [31:0] fine_magnitude [3];

    lms_front_magnitude magnitude_unit (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(drop),
        .start(lag_done || fine_done), .fine(phase == REFINE || phase == FINE_WAIT),
        .sum_i(sum_i), .sum_q(sum_q),
        .done(magnitude_done), .magnitude(magnitude)
    );

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            magnitude_count <= '0;
            peak_ready      <= 1'b0;
        end else begin
            peak_ready <= magnitude_done && !drop
                          && (phase == PEAK_WAIT ? magnitude_count == 6'd63 : phase == FINE_WAIT && magnitude_count == 6'd2);
            if (phase == BANK_TAIL || phase == COARSE) magnitude_count <= '0;
            else if (magnitude_done)                   magnitude_count <= magnitude_count + 6'd1;
        end
    end

    // Track the first largest whole-lag magnitude and its neighbours
    always_ff @(posedge clk_lms) begin
        if (magnitude_done && (phase == CORRELATE || phase == PEAK_WAIT)) begin
            previous <= magnitude;
            if (magnitude_count == 6'd0 || magnitude > best) begin
                best       <= magnitude;
                peak       <= magnitude_count;
                lower     <= previous;
                want_after <= 1'b1;
            end else if (want_after) begin
                upper      <= magnitude;
                want_after <= 1'b0;
            end
        end
        if (magnitude_done && (phase == REFINE || phase == FINE_WAIT))
            fine_magnitude[magnitude_count[1:0]] <= magnitude;
    end

    lms_front_vertex vertex_unit (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(drop),
        .start(vertex_start), .fine(phase != COARSE),
        .lower(phase == COARSE ? lower : fine_magnitude[0]),
        .centre(phase == COARSE ? best : fine_magnitude[1]),
        .upper(phase == COARSE ? upper : fine_magnitude[2]),
        .done(vertex_done), .offset(vertex_offset)
    );

    // Walk the 75 sum words in the order of the readout
    always_ff @(posedge clk_lms) begin
        if (!sums_issue || sums_count < 7'(SUMS_START)) begin
            row        <= '0;
            column     <= '0;
            entry_kind <= 2'd0;
            entry      <= '0;
        end else begin
            entry <= entry + 7'd1;
            if (entry_kind == 2'd0) begin
                if (column == 4'd9) begin
                    if (row == 4'd9) begin
                        entry_kind <= 2'd1;
                        row        <= '0;
                    end else begin
                        row    <= row + 4'd1;
                        column <= row + 4'd1;
                    end
                end else begin
                    column <= column + 4'd1;
                end
            end else if (row == 4'd9) begin
                entry_kind <= 2'd2;
                row        <= '0;
            end else begin
                row <= row + 4'd1;
            end
        end
    end

    // Per-sample terms from the products
    logic [26:0]        power_scaled;
    logic signed [36:0] gain_by_sent_i, gain_by_sent_q;
    logic signed [15:0] target_next_i, target_next_q;
    logic signed [37:0] corrected_i, corrected_q;
    logic signed [37:0] vector_wide_i, vector_wide_q;
    logic [35:0]        weighted_wide [4];
    logic [16:0]        weighted_phi_a [4];

    assign sent_power     = 32'(product[0]) + 32'(product[1]);
    assign power_scaled   = 27'((37'(product[0]) + 37'(product[1])) >> 10);
    assign gain_by_sent_i = 37'(product[2]) + (gain_setting[17] ? 37'(taken_sent_i) <<< 17 : 37'sd0);
    assign gain_by_sent_q = 37'(product[3]) + (gain_setting[17] ? 37'(taken_sent_q) <<< 17 : 37'sd0);
    assign target_next_i  = 16'((gain_by_sent_i + 37'sd131072) >>> 18);
    assign target_next_q  = 16'((gain_by_sent_q + 37'sd131072) >>> 18);
    assign corrected_i    = (38'(product[0]) - 38'(product[1]) + 38'sd32768) >>> 16;
    assign corrected_q    = (38'(product[2]) + 38'(product[3]) + 38'sd32768) >>> 16;
    assign vector_wide_i  = (38'(product[0]) + 38'(product[1]) + 38'sd512) >>> 10;
    assign vector_wide_q  = (38'(product[2]) - 38'(product[3]) + 38'sd512) >>> 10;

    always_ff @(posedge clk_lms) begin
        for (int m = 0; m < 4; m++) begin
            weighted_phi_a[m]    <= weighted_phi[m];
            weighted_phi_back[m] <= weighted_phi_a[m];
        end
    end

    for (genvar m = 0; m < 4; m++) begin : weighted_terms
        assign weighted_wide[m] = 36'(product[m][34:0]) + (power_term[17] ? 36'(weighted_phi_back[m]) << 17 : 36'd0);
    end

    always_ff @(posedge clk_lms) begin
        if (sums_b) begin
            case (sums_count_b)
                7'd0: begin
                    power_term  <= |power_scaled[26:18] ? 18'd262143 : power_scaled[17:0];
                    weighted[0] <= |power_scaled[26:18] ? 18'd262143 : power_scaled[17:0];
                    target_i    <= target_next_i;
                    target_q    <= target_next_q;
                end
                7'd1: begin
                    residual_i <= 18'(corrected_i - 38'(target_i));
                    residual_q <= 18'(corrected_q - 38'(target_q));
                end
                7'd3: begin
                    if (&vector_wide_i[37:17] || ~|vector_wide_i[37:17]) vector_i <= vector_wide_i[17:0];
                    else                                                 vector_i <= vector_wide_i[37] ? -18'sd131072 : 18'sd131071;
                    if (&vector_wide_q[37:17] || ~|vector_wide_q[37:17]) vector_q <= vector_wide_q[17:0];
                    else                                                 vector_q <= vector_wide_q[37] ? -18'sd131072 : 18'sd131071;
                end
                7'd5: for (int m = 0; m < 4; m++) weighted[m + 1] <= 18'((weighted_wide[m] + 36'd65536) >> 17);
                7'd6: for (int m = 0; m < 4; m++) weighted[m + 5] <= 18'((weighted_wide[m] + 36'd65536) >> 17);
                7'd7: weighted[9] <= 18'((weighted_wide[0] + 36'd65536) >> 17);
                default: ;
            endcase
        end
    end

    // Count used samples and sum the error and target energy
    always_ff @(posedge clk_lms) begin
        if (phase == LOCATE) begin
            used          <= '0;
            error         <= '0;
            target_energy <= '0;
        end else begin
            if (phase == ACCUMULATE && sample_phase == SAMPLE_POWER && power_back && sent_power >= threshold_setting)
                used <= used + 13'd1;
            if (sums_b && sums_count_b == 7'd4) begin
                error         <= error + 64'(product[0]) + 64'(product[1]);
                target_energy <= target_energy + 64'(product[2]) + 64'(product[3]);
            end
        end
    end

    // Shift the target energy by the error check shift, a bit a cycle
    always_ff @(posedge clk_lms) begin
        if (phase != VERDICT) begin
            allowed       <= target_energy;
            allowed_shift <= residual_setting;
        end else if (allowed_shift != 4'd0) begin
            allowed       <= allowed >> 1;
            allowed_shift <= allowed_shift - 4'd1;
        end
    end

    // Sum words, cleared while the parameters load, read back after the fit
    logic [63:0] sums [128];
    logic [6:0]  sums_read_address;
    logic [6:0]  sums_write_address;
    logic [63:0] sums_write_data;
    logic        sums_write;
    logic [63:0] sums_read_data;
    logic [63:0] term, term_held;
    logic        stream_back, stream_write;
    logic [6:0]  entry_c;

    assign stream_back = sums_b && sums_count_b >= 7'(SUMS_START) && sums_count_b < 7'(SUMS_START + SUMS_WORDS);

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) stream_write <= 1'b0;
        else         stream_write <= stream_back && !drop;
    end

    always_ff @(posedge clk_lms) begin
        term_held <= term;
        entry_c   <= entry_b;
    end

    always_comb begin
        if (entry_kind_b == 2'd0) begin
            if (row_b == 4'd0) term = 64'(weighted[column_b]) << 17;
            else term = 64'(product[0][34:0]) + (weighted[column_b][17] ? 64'(phi[row_b]) << 17 : 64'd0);
        end else begin
            if (row_b == 4'd0) term = 64'($signed(entry_kind_b == 2'd1 ? vector_i : vector_q)) <<< 17;
            else term = 64'(product[0]);
        end
    end

    assign sums_read_address  = busy ? entry_b : acc_address;
    assign sums_write         = (phase == LOAD && meta_valid[1]) || stream_write;
    assign sums_write_address = phase == LOAD ? meta_tag[1] : entry_c;
    assign sums_write_data    = phase == LOAD ? 64'd0 : sums_read_data + term_held;

    always_ff @(posedge clk_lms) begin
        if (sums_write) sums[sums_write_address] <= sums_write_data;
        sums_read_data <= sums[sums_read_address];
    end

    assign acc_data = sums_read_data;

endmodule
