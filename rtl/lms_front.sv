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
    input  logic [12:0]        track_length,
    input  logic [7:0]         clear,
    input  logic               start,
    /* verilator lint_off SYMRSVDWORD */
    input  logic               abort,
    /* verilator lint_on SYMRSVDWORD */

    output logic               busy = 1'b0,
    output logic               done = 1'b0,
    output logic [2:0]         status = '0,
    output logic [2:0]         branch = '0,
    output logic [12:0]        used = '0,
    output logic [63:0]        error,
    output logic [63:0]        target_energy,
    output logic [5:0]         peak = '0,
    output logic signed [13:0] coarse = '0,
    output logic signed [13:0] capture_position = '0,
    output logic signed [13:0] position = '0,

    output logic [11:0]        fit_address = '0,
    output logic [6:0]         fit_meta_address = '0,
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
    localparam int LAST_STORED = 4 * (TERMS - 1);
    localparam int LANES       = 4;
    localparam int SUMS_START  = 10;
    localparam int SUMS_WORDS  = 75;
    localparam int SWEEP       = (SUMS_WORDS + 3) / 4;
    localparam int SUMS_END    = SUMS_START + SWEEP + 2;

    typedef enum logic [3:0] {
        IDLE, LOAD, ALIGN_REPLAY, BANK_TAIL, CORRELATE, PEAK_WAIT, PEAK, COARSE, REFINE,
        FINE_WAIT, LOCATE, RELOAD, ACCUMULATE, VERDICT, FINISH
    } phase_t;

    typedef enum logic [2:0] {
        SAMPLE_IDLE, SAMPLE_POWER, SAMPLE_TAPS, SAMPLE_ALIGNED, SAMPLE_READY
    } sample_t;

    localparam logic [1:0] KIND_MATRIX   = 2'd0;
    localparam logic [1:0] KIND_VECTOR_I = 2'd1;
    localparam logic [1:0] KIND_VECTOR_Q = 2'd2;
    localparam logic [1:0] KIND_POWER    = 2'd3;

    localparam logic [1:0] READ_NONE = 2'd0;
    localparam logic [1:0] READ_WORD = 2'd1;
    localparam logic [1:0] READ_LAG  = 2'd2;
    localparam logic [1:0] READ_TAP  = 2'd3;

    phase_t  phase = IDLE;
    sample_t sample_phase = SAMPLE_IDLE;

    // Hold the settings for the whole fit
    logic [17:0] gain_setting = '0;
    logic [31:0] threshold_setting = '0;
    logic [1:0]  decimation_setting = '0;
    logic [2:0]  shift_setting = '0;
    logic [11:0] min_setting = '0;
    logic [3:0]  residual_setting = '0;
    logic [12:0] track_setting = '0;

    always_ff @(posedge clk_lms) begin
        if (start && !busy) begin
            gain_setting       <= target_gain;
            threshold_setting  <= power_threshold;
            decimation_setting <= decimation;
            shift_setting      <= position_shift;
            min_setting        <= min_samples;
            residual_setting   <= residual_shift;
            if (track_length == 13'd0)        track_setting <= '0;
            else if (track_length < 13'd512)  track_setting <= 13'd512;
            else if (track_length > 13'd4096) track_setting <= 13'd4096;
            else                              track_setting <= track_length;
        end
    end

    // Words that the fit replays and checks, and the end of its refinement.
    // The last refinement term is n = fit_length - 72 rounded down to a
    // multiple of four, and its tag is one more than the term count.
    logic        tracking = 1'b0, retrying = 1'b0;
    logic [12:0] fit_length = '0;
    logic [10:0] fine_quarters;
    logic [9:0]  fine_end = '0;
    logic [11:0] fine_last = '0;

    assign fine_quarters = 11'((fit_length - 13'd80) >> 2);

    always_ff @(posedge clk_lms) begin
        fine_end  <= 10'(fine_quarters) + 10'd2;
        fine_last <= 12'({fine_quarters, 2'b00}) + 12'd11;
    end

    // A clear of the fitted branch drops the fit, because its capture was
    // taken before the clear
    logic [7:0] cleared = '0;
    logic       branch_known = 1'b0;
    logic       drop = 1'b0;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) drop <= 1'b0;
        else         drop <= busy && phase != FINISH && !drop
                             && (abort || (branch_known && (cleared[branch] || clear[branch])));
    end

    // Branch positions. The position of an unlocated branch is never read,
    // so a clear or a reset only marks the branch unlocated.
    (* ram_style = "distributed" *) logic signed [13:0] branch_position [8];
    logic [7:0]         located = '0;
    logic               update_position = 1'b0, unlocate = 1'b0;
    logic signed [13:0] located_position;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            located <= '0;
        end else begin
            if (update_position && !cleared[branch]) located[branch] <= 1'b1;
            if (unlocate)                            located[branch] <= 1'b0;
            for (int b = 0; b < 8; b++) begin
                if (clear[b]) located[b] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (update_position && !cleared[branch]) branch_position[branch] <= position;
    end

    // Read tags, one stage for each cycle of the capture read latency
    logic [1:0] read_kind [1:3] = '{READ_NONE, READ_NONE, READ_NONE};
    logic       read_first [1:3] = '{'0, '0, '0};
    logic       read_last [1:3] = '{'0, '0, '0};
    logic [9:0] read_term [1:3];
    logic [1:0] read_phase [1:3];
    logic [9:0] product_term = '0, back_term = '0;
    logic [1:0] product_phase = '0, back_phase = '0;
    logic [1:0] product_kind = READ_NONE, back_kind = READ_NONE;
    logic       product_last = 1'b0, back_last = 1'b0;
    logic       meta_valid [1:3] = '{'0, '0, '0};
    logic [6:0] meta_tag [1:3] = '{'0, '0, '0};

    // Replay
    logic               replay_param_write;
    logic               replay_state_write;
    logic               replay_step;
    logic               replay_accept;
    logic               replay_need;
    logic               replay_ready;
    logic               replay_taken;
    logic               replay_empty;
    logic [13:0]        replay_tag;
    logic [9*17-1:0]    replay_basis;
    logic signed [17:0] replay_gain_i, replay_gain_q;
    logic signed [15:0] replay_sent_i, replay_sent_q;

    assign replay_param_write = meta_valid[3] && meta_tag[3] < 7'd64;
    assign replay_state_write = meta_valid[3] && meta_tag[3] >= 7'd64 && meta_tag[3] <= 7'd74;

    logic [33:0] word;
    logic               borrow;
    logic [6*18-1:0]    borrow_a, borrow_b;
    logic [6*36-1:0]    borrow_product;
    logic [12:0] step_count = '0;
    logic        sums_wanted, store_take;

    lms_replay replay (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(drop),
        .param_write(replay_param_write), .param_address(meta_tag[3][5:0]), .param_data(fit_meta[17:0]),
        .state_write(replay_state_write), .state_address(4'(meta_tag[3] - 7'd64)), .state_data(fit_meta),
        .step(replay_step), .tag({sums_wanted, step_count}), .need(replay_need),
        .sample_i(word[15:0]), .sample_q(word[31:16]), .on(word[32]), .permit(word[33]),
        .accept(replay_accept),
        .ready(replay_ready), .taken(replay_taken), .ready_tag(replay_tag), .basis(replay_basis),
        .gain_i(replay_gain_i), .gain_q(replay_gain_q),
        .sent_i(replay_sent_i), .sent_q(replay_sent_q), .empty(replay_empty),
        .borrow(borrow), .borrow_a(borrow_a), .borrow_b(borrow_b), .borrow_product(borrow_product)
    );

    // Counters of the sequence
    logic [12:0]        next_read = '0;
    logic [12:0]        sample;
    logic [12:0]        last_sample = '0;
    logic [2:0]         first_sample = '0;
    logic               take, stepped_all, candidate;
    logic               sums_busy = 1'b0, hand_over;
    logic [2:0]         queue_count = '0, queue_credit = '0;
    logic               word_issue;
    logic [12:0]        taken_sample = '0;
    logic               bank_seen = 1'b0, bank_first = 1'b0, mixed = 1'b0;
    logic [3:0]         pass_count = '0;
    logic [5:0]         pass_base;
    logic [9:0]         term_count = '0;
    logic [3:0]         tap_count = '0;
    logic [1:0]         fine_count = '0;
    logic               fine_loaded = 1'b0;
    logic [11:0]        read_count = '0;
    logic [6:0]         sums_count = '0;
    logic [5:0]         magnitude_count = '0;
    logic signed [13:0] fine_position = '0;
    logic signed [6:0]  lag;
    logic [6:0]         lag_phase;
    logic signed [6:0]  lag_of_position;
    logic signed [13:0] accumulate_position;
    logic               peak_ready = 1'b0;
    logic               power_back = 1'b0, taps_back = 1'b0;
    logic [31:0]        sent_power;
    logic               vertex_start = 1'b0, vertex_done;
    logic signed [7:0]  vertex_offset;
    logic [31:0]        best = '0, lower = '0, upper = '0;
    logic signed [13:0] centre = '0;
    logic [4:0]         clear_count = '0;
    logic               reloaded = 1'b0;
    logic [1:0]         verdict_wait = '0;
    logic [12:0]        tap_base;
    logic [47:0]        allowed = '0, error_sum = '0, target_sum = '0;
    logic [3:0]         allowed_shift = '0;

    assign sample          = replay_tag[12:0];
    assign accumulate_position = tracking ? centre : position;
    assign candidate       = (step_count & ((13'd1 << decimation_setting) - 13'd1)) == 13'd0
                             && step_count >= 13'(first_sample) && step_count <= last_sample;
    assign sums_wanted     = phase == ACCUMULATE && candidate && word[32];
    // A tracked replay also forms t[n] of every fourth permitted sample for
    // the refinement. Without permit t[n] is zero, so the corrector is left out.
    assign replay_need     = phase == ALIGN_REPLAY ? step_count[1:0] == 2'd0
                             : sums_wanted || (tracking && step_count[1:0] == 2'd0 && word[33]);
    assign replay_step     = queue_count != 3'd0 && !drop && (phase == ALIGN_REPLAY || phase == ACCUMULATE);
    assign take            = phase == ACCUMULATE && !drop && replay_ready && replay_tag[13]
                             && sample_phase == SAMPLE_IDLE;
    assign store_take      = phase == ACCUMULATE && !drop && replay_ready && !replay_tag[13];
    // Hand a sample to the sums as soon as the last sweep cycle of the one
    // before is issued. Its products and writes finish on their own stage
    // registers, so the two samples can overlap by three cycles.
    assign hand_over       = phase == ACCUMULATE && !drop
                             && ((sample_phase == SAMPLE_ALIGNED && taps_back) || sample_phase == SAMPLE_READY)
                             && (!sums_busy || sums_count >= 7'(SUMS_START + SWEEP - 1));
    assign replay_taken    = take || store_take || (phase == ALIGN_REPLAY && replay_ready);
    assign stepped_all     = step_count > last_sample;
    assign word_issue      = queue_credit < 3'd4
                             && ((phase == ALIGN_REPLAY && next_read <= 13'(LAST_STORED))
                                 || (phase == ACCUMULATE && next_read <= last_sample && sample_phase != SAMPLE_TAPS));
    assign lag             = 7'(fine_position >>> 7);
    assign lag_phase       = fine_position[6:0];
    assign lag_of_position = 7'(accumulate_position >>> 7);
    assign tap_base        = taken_sample + 13'($signed(lag)) - 13'd5;
    assign pass_base       = {pass_count[3:2], 2'b00, pass_count[1:0]};

    // Main sequence
    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            phase            <= IDLE;
            sample_phase     <= SAMPLE_IDLE;
            busy             <= 1'b0;
            sums_busy        <= 1'b0;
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
                meta_valid[s]      <= 1'b0;
                meta_tag[s]        <= '0;
            end
            queue_credit    <= '0;
            vertex_start    <= 1'b0;
            update_position <= 1'b0;
            unlocate        <= 1'b0;
            bank_seen       <= 1'b0;
            mixed           <= 1'b0;
            tracking        <= 1'b0;
            retrying        <= 1'b0;
        end else begin
            done            <= 1'b0;
            vertex_start    <= 1'b0;
            update_position <= 1'b0;
            unlocate        <= 1'b0;

            // Shift the read tags
            read_kind[1]       <= READ_NONE;
            read_first[1]      <= 1'b0;
            read_last[1]       <= 1'b0;
            meta_valid[1]      <= 1'b0;
            for (int s = 2; s <= 3; s++) begin
                read_term[s]       <= read_term[s-1];
                read_kind[s]       <= read_kind[s-1];
                read_first[s]      <= read_first[s-1];
                read_last[s]       <= read_last[s-1];
                read_phase[s]      <= read_phase[s-1];
                meta_valid[s]      <= meta_valid[s-1];
                meta_tag[s]        <= meta_tag[s-1];
            end

            cleared <= busy ? cleared | clear : '0;

            if (replay_accept) step_count <= step_count + 13'd1;
            queue_credit <= queue_credit + 3'(word_issue) - 3'(replay_accept);

            // Take the branch and the reference words as they return
            if (meta_valid[3] && meta_tag[3] == 7'd75) begin
                branch       <= fit_meta[2:0];
                branch_known <= 1'b1;
            end
            if (read_kind[3] == READ_WORD) begin
                if (phase == ALIGN_REPLAY || phase == BANK_TAIL || (phase == ACCUMULATE && tracking)) begin
                    bank_seen <= 1'b1;
                    if (!bank_seen)                          bank_first <= fit_reference[35];
                    else if (fit_reference[35] != bank_first) mixed      <= 1'b1;
                end
            end

            if (drop) begin
                phase        <= FINISH;
                sums_busy    <= 1'b0;
                status       <= STATUS_DROPPED;
                for (int s = 1; s <= 3; s++) begin
                    read_kind[s]  <= READ_NONE;
                    meta_valid[s] <= 1'b0;
                end
                queue_credit <= '0;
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
                            tracking         <= 1'b0;
                            retrying         <= 1'b0;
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
                            next_read   <= '0;
                            step_count  <= '0;

                            // Track a located branch at its position
                            if (track_setting != 13'd0 && located[fit_meta[2:0]]) begin
                                tracking         <= 1'b1;
                                centre           <= branch_position[fit_meta[2:0]];
                                fit_length       <= track_setting;
                                phase            <= RELOAD;
                                fit_meta_address <= 7'd64;
                                meta_valid[1]    <= 1'b1;
                                meta_tag[1]      <= 7'd64;
                            end else begin
                                fit_length <= 13'(LENGTH);
                                phase      <= ALIGN_REPLAY;
                            end
                        end
                    end

                    // Replay the branch for the correlation
                    ALIGN_REPLAY: begin
                        if (word_issue) begin
                            fit_address   <= next_read[11:0];
                            read_kind[1]  <= READ_WORD;
                            read_first[1] <= 1'b1;
                            next_read     <= next_read + 13'd1;
                        end
                        if (replay_ready && sample == 13'(LAST_STORED)) phase <= BANK_TAIL;
                    end

                    // Check the bank of the words that the replay did not read
                    BANK_TAIL: begin
                        if (next_read < fit_length) begin
                            fit_address  <= next_read[11:0];
                            read_kind[1] <= READ_WORD;
                            next_read    <= next_read + 13'd1;
                        end else if (read_kind[1] == READ_NONE && read_kind[2] == READ_NONE
                                     && read_kind[3] == READ_NONE) begin
                            if (mixed) begin
                                status <= STATUS_BANK_MIXED;
                                phase  <= FINISH;
                            end else if (tracking) begin
                                fine_position <= centre - 14'sd16;
                                phase         <= REFINE;
                                fine_count    <= '0;
                                fine_loaded   <= 1'b0;
                                read_count    <= '0;
                                tap_count     <= '0;
                            end else begin
                                phase      <= CORRELATE;
                                pass_count <= '0;
                                term_count <= '0;
                            end
                        end
                    end

                    // Correlate every whole lag
                    CORRELATE: begin
                        fit_address   <= 12'({term_count, 2'b00}) + 12'(pass_base);
                        read_kind[1]  <= READ_LAG;
                        read_term[1]  <= term_count;
                        if (term_count == 10'(TERMS + LANES - 2)) begin
                            term_count <= '0;
                            pass_count <= pass_count + 4'd1;
                            if (pass_count == 4'd15) phase <= PEAK_WAIT;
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
                            fine_loaded   <= 1'b0;
                            read_count    <= '0;
                            tap_count     <= '0;
                        end
                    end

                    // Interpolate at three positions and correlate each
                    // Load the 12 taps of the position, then read each sample once
                    REFINE: begin
                        if (!fine_loaded) begin
                            tap_count <= tap_count + 4'd1;
                            if (tap_count == 4'd11) fine_loaded <= 1'b1;
                        end else begin
                            fit_address   <= 12'(13'd3 + 13'($signed(lag)) + 13'(read_count));
                            read_kind[1]  <= READ_TAP;
                            read_term[1]  <= read_count[11:2];
                            read_phase[1] <= read_count[1:0];
                            read_count    <= read_count + 12'd1;
                            if (read_count == fine_last) begin
                                read_count    <= '0;
                                tap_count     <= '0;
                                fine_loaded   <= 1'b0;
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
                            if (tracking) begin
                                phase <= VERDICT;
                            end else begin
                                phase            <= RELOAD;
                                fit_meta_address <= 7'd64;
                                meta_valid[1]    <= 1'b1;
                                meta_tag[1]      <= 7'd64;
                            end
                        end
                    end

                    // Load the snapshot again for the accumulation replay.
                    // A tracked pass also clears the capture sums here, 19
                    // words in each bank, so it waits for the last of them.
                    RELOAD: begin
                        if (meta_valid[1] && meta_tag[1] != 7'd74) begin
                            fit_meta_address <= meta_tag[1] + 7'd1;
                            meta_valid[1]    <= 1'b1;
                            meta_tag[1]      <= meta_tag[1] + 7'd1;
                        end
                        if (tracking) coarse <= centre;
                        if ((reloaded || (meta_valid[3] && meta_tag[3] == 7'd74))
                            && (!tracking || clear_count == 5'(SWEEP - 1))) begin
                            phase         <= ACCUMULATE;
                            sample_phase  <= SAMPLE_IDLE;
                            sums_busy     <= 1'b0;
                            next_read     <= '0;
                            step_count    <= '0;
                            fine_position <= accumulate_position;
                            first_sample  <= 3'(lag_of_position < 7'sd5 ? 7'sd5 - lag_of_position : 7'sd0);
                            last_sample   <= 13'(fit_length - 13'd7 - 13'(lag_of_position));
                        end
                    end

                    // Replay again and hand every candidate sample to the sums
                    ACCUMULATE: begin
                        if (word_issue) begin
                            fit_address   <= next_read[11:0];
                            read_kind[1]  <= READ_WORD;
                            read_first[1] <= 1'b1;
                            next_read     <= next_read + 13'd1;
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
                                if (taps_back && hand_over) sample_phase <= SAMPLE_IDLE;
                                else if (taps_back)         sample_phase <= SAMPLE_READY;
                            end
                            SAMPLE_READY: begin
                                if (hand_over) sample_phase <= SAMPLE_IDLE;
                            end
                            default: begin
                                if (take)                                                       sample_phase <= SAMPLE_POWER;
                                else if (stepped_all && replay_empty && !sums_busy && tracking) phase        <= BANK_TAIL;
                                else if (stepped_all && replay_empty && !sums_busy)             phase        <= VERDICT;
                            end
                        endcase

                        // Form the sums of one sample while the next is interpolated
                        if (hand_over) begin
                            sums_busy  <= 1'b1;
                            sums_count <= '0;
                        end else if (sums_busy) begin
                            sums_count <= sums_count + 7'd1;
                            if (sums_count == 7'(SUMS_END)) sums_busy <= 1'b0;
                        end
                    end

                    // Check the sample count and the error of the weights in use
                    VERDICT: begin
                        if (allowed_shift == 4'd0 && verdict_wait == 2'd0) begin
                            phase <= FINISH;
                            if (tracking && best == 32'd0) begin
                                status <= STATUS_NO_LAG;
                            end else if (used < 13'(min_setting)) begin
                                status <= STATUS_FEW_SAMPLES;
                            end else if (error_sum > allowed && tracking && !retrying) begin
                                // Track once more a sample towards the larger
                                // side magnitude, because the window can open
                                // a sample early or late
                                retrying         <= 1'b1;
                                centre           <= lower > upper ? centre - 14'sd128 : centre + 14'sd128;
                                phase            <= RELOAD;
                                fit_meta_address <= 7'd64;
                                meta_valid[1]    <= 1'b1;
                                meta_tag[1]      <= 7'd64;
                            end else if (error_sum > allowed) begin
                                status   <= STATUS_POOR_FIT;
                                unlocate <= tracking;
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

    // Count the sum words cleared and note the snapshot reloaded
    always_ff @(posedge clk_lms) begin
        if (phase != RELOAD) begin
            clear_count <= '0;
            reloaded    <= 1'b0;
        end else begin
            clear_count <= clear_count + 5'd1;
            if (meta_valid[3] && meta_tag[3] == 7'd74) reloaded <= 1'b1;
        end
    end

    // Queue the reference words of the replay
    logic [33:0] queue [4];
    logic [1:0]  queue_head = '0, queue_tail = '0;
    logic        queue_push;

    assign queue_push = read_kind[3] == READ_WORD && read_first[3];
    assign word       = queue[queue_head];

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            queue_count <= '0;
            queue_head  <= '0;
            queue_tail  <= '0;
        end else if (drop) begin
            queue_count <= '0;
            queue_head  <= '0;
            queue_tail  <= '0;
        end else begin
            queue_count <= queue_count + 3'(queue_push) - 3'(replay_accept);
            if (queue_push)    queue_tail <= queue_tail + 2'd1;
            if (replay_accept) queue_head <= queue_head + 2'd1;
        end
    end

    always_ff @(posedge clk_lms) begin
        if (queue_push) queue[queue_tail] <= fit_reference[33:0];
    end

    // Carry whole-sample jumps into the branch position, then average. Every
    // step is registered, because RELOAD, or the wait at the start of a
    // tracked VERDICT, lasts longer than the chain.
    logic signed [15:0] base = '0, difference = '0, carried = '0, move = '0;
    logic               base_located = 1'b0;
    logic [15:0]        distance, whole;

    assign distance = difference[15] ? 16'(-difference) : 16'(difference);
    assign whole    = (distance + 16'd64) & ~16'd127;
    assign located_position = 14'(carried + (move >>> shift_setting));

    always_ff @(posedge clk_lms) begin
        base         <= 16'(branch_position[branch]);
        base_located <= located[branch];
        difference   <= 16'(capture_position) - base;
        carried      <= base + (difference[15] ? -16'(whole) : 16'(whole));
        move         <= 16'(capture_position) - carried + 16'((16'd1 << shift_setting) >> 1);
        if (phase == RELOAD && !tracking) position <= base_located ? located_position : capture_position;
        if (phase == VERDICT && tracking) position <= located_position;
    end

    // Corrector output store, every fourth sample of a replay
    logic [31:0] sent_store [1024];
    logic [9:0]  store_read_address;
    logic [31:0] store_data = '0, store_delayed = '0, store_aligned = '0;
    logic signed [17:0] store_sum = '0, store_difference = '0;
    logic        store_write, store_result, zero_pending = 1'b0;
    logic [9:0]  store_write_address, zero_address = '0;

    // Write a zero for a fourth sample that the tracked replay passed by.
    // Accepted samples are four cycles apart and results at least 16, so a
    // zero waits at most one cycle for the port.
    assign store_result        = replay_taken && sample[1:0] == 2'd0
                                 && (phase == ALIGN_REPLAY || (phase == ACCUMULATE && tracking));
    assign store_write         = store_result || zero_pending;
    assign store_write_address = store_result ? sample[11:2] : zero_address;
    assign store_read_address  = phase == CORRELATE ? term_count : read_count[11:2];

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms)
            zero_pending <= 1'b0;
        else if (phase == ACCUMULATE && tracking && replay_accept && !replay_need && step_count[1:0] == 2'd0)
            zero_pending <= 1'b1;
        else if (!store_result)
            zero_pending <= 1'b0;
    end

    always_ff @(posedge clk_lms) begin
        if (replay_accept) zero_address <= step_count[11:2];
    end

    always_ff @(posedge clk_lms) begin
        if (store_write) sent_store[store_write_address] <= store_result ? {replay_sent_q, replay_sent_i} : 32'd0;
        store_data    <= sent_store[store_read_address];
        store_delayed <= store_data;
        store_aligned <= store_delayed;

        // Form the whole-lag operands -t_q - t_i and t_i - t_q once
        store_sum        <= -18'($signed(store_delayed[31:16])) - 18'($signed(store_delayed[15:0]));
        store_difference <= 18'($signed(store_delayed[15:0])) - 18'($signed(store_delayed[31:16]));
    end

    // Interpolator taps, aligned with the capture data
    logic [10:0] tap_address;
    logic [15:0] tap_data, tap_delayed = '0, tap_aligned = '0;

    // Taps of the refinement position and the sums of its open terms
    logic signed [15:0] fine_tap [12];
    logic               tap_load_valid = 1'b0;
    logic [3:0]         tap_load_index = '0;
    logic signed [27:0] fine_sum_i [3];
    logic signed [27:0] fine_sum_q [3];
    logic signed [19:0] fine_top_i, fine_top_q;
    logic               fine_back, fine_term_valid;

    assign tap_address = (11'(lag_phase) << 3) + (11'(lag_phase) << 2) + 11'(tap_count);

    lms_front_interpolator interpolator (
        .clk_lms(clk_lms), .address(tap_address), .tap(tap_data)
    );

    always_ff @(posedge clk_lms) begin
        tap_delayed <= tap_data;
        tap_aligned <= tap_delayed;
    end

    // Multiplier operands
    logic signed [17:0] operand_a [12];
    logic signed [17:0] operand_b [12];
    logic signed [35:0] product [12];
    logic signed [11:0] observed_i, observed_q;
    logic signed [15:0] stored_i, stored_q;
    logic signed [15:0] held_sent_i = '0, held_sent_q = '0;
    logic signed [15:0] aligned_i = '0, aligned_q = '0;
    logic signed [15:0] target_i = '0, target_q = '0;
    logic signed [17:0] residual_i = '0, residual_q = '0;
    logic signed [17:0] vector_i = '0, vector_q = '0;
    logic [17:0]        power_term = '0;
    logic [17:0]        weighted [10];
    logic [16:0]        phi [10];
    logic [4:0]         sweep;
    logic               lane_valid [4];
    logic [1:0]         lane_kind [4];
    logic [1:0]         lane_row [4];
    logic [3:0]         lane_column [4];
    logic [16:0]        lane_phi [4];
    logic [17:0]        lane_factor [4];
    logic signed [18:0] lane_addend [4];
    logic               fine_a = 1'b0, fine_b = 1'b0;
    logic               power_issue, sums_issue;

    assign observed_i  = fit_observation[23:12];
    assign observed_q  = fit_observation[11:0];
    assign stored_i    = store_aligned[15:0];
    assign stored_q    = store_aligned[31:16];
    assign power_issue = take;
    assign sums_issue  = phase == ACCUMULATE && sums_busy;

    // Delay the whole-lag operands by a read for each further lane
    logic signed [15:0] lane_sent_i [LANES];
    logic signed [17:0] lane_negative_sum [LANES];
    logic signed [17:0] lane_difference [LANES];
    logic signed [15:0] lane_delay_i [1:LANES-1];
    logic signed [17:0] lane_delay_sum [1:LANES-1];
    logic signed [17:0] lane_delay_difference [1:LANES-1];

    always_ff @(posedge clk_lms) begin
        for (int j = 1; j < LANES; j++) begin
            lane_delay_i[j]          <= lane_sent_i[j - 1];
            lane_delay_sum[j]        <= lane_negative_sum[j - 1];
            lane_delay_difference[j] <= lane_difference[j - 1];
        end
    end

    always_comb begin
        lane_sent_i[0]       = stored_i;
        lane_negative_sum[0] = store_sum;
        lane_difference[0]   = store_difference;
        for (int j = 1; j < LANES; j++) begin
            lane_sent_i[j]       = lane_delay_i[j];
            lane_negative_sum[j] = lane_delay_sum[j];
            lane_difference[j]   = lane_delay_difference[j];
        end
    end

    // Take the replayed values of a candidate, so the replay can go on, and
    // pass them to the sums with the interpolated observation
    logic signed [17:0] taken_gain_i = '0, taken_gain_q = '0, next_gain_i = '0, next_gain_q = '0;
    logic signed [15:0] taken_sent_i = '0, taken_sent_q = '0, next_sent_i = '0, next_sent_q = '0;
    logic signed [15:0] next_aligned_i = '0, next_aligned_q = '0;
    logic [16:0]        next_phi [1:9];

    always_ff @(posedge clk_lms) begin
        if (take) begin
            taken_sample <= sample;
            next_gain_i  <= replay_gain_i;
            next_gain_q  <= replay_gain_q;
            next_sent_i  <= replay_sent_i;
            next_sent_q  <= replay_sent_q;
            for (int k = 1; k < 10; k++) next_phi[k] <= replay_basis[17*(k-1) +: 17];
        end
        if (hand_over) begin
            taken_gain_i <= next_gain_i;
            taken_gain_q <= next_gain_q;
            taken_sent_i <= next_sent_i;
            taken_sent_q <= next_sent_q;
            phi[0]       <= '0;
            for (int k = 1; k < 10; k++) phi[k] <= next_phi[k];
        end
    end

    always_comb begin
        for (int m = 0; m < 12; m++) begin
            operand_a[m] = '0;
            operand_b[m] = '0;
        end

        // Whole-lag terms of four lags, three products each
        if (read_kind[3] == READ_LAG) begin
            for (int j = 0; j < LANES; j++) begin
                operand_a[3*j]     = 18'(lane_sent_i[j]);
                operand_b[3*j]     = 18'(observed_i) + 18'(observed_q);
                operand_a[3*j + 1] = lane_negative_sum[j];
                operand_b[3*j + 1] = 18'(observed_i);
                operand_a[3*j + 2] = lane_difference[j];
                operand_b[3*j + 2] = 18'(observed_q);
            end
        end

        // Interpolator taps from the capture data
        if (read_kind[3] == READ_TAP && phase == ACCUMULATE) begin
            operand_a[4] = 18'($signed(tap_aligned)); operand_b[4] = 18'(observed_i);
            operand_a[5] = 18'($signed(tap_aligned)); operand_b[5] = 18'(observed_q);
        end

        // Taps of three refinement terms on the borrowed multipliers
        if (read_kind[3] == READ_TAP && phase != ACCUMULATE) begin
            for (int k = 0; k < 3; k++) begin
                operand_a[6 + 2*k] = 18'($signed(fine_tap[4*k + int'(read_phase[3])]));
                operand_b[6 + 2*k] = 18'(observed_i);
                operand_a[7 + 2*k] = 18'($signed(fine_tap[4*k + int'(read_phase[3])]));
                operand_b[7 + 2*k] = 18'(observed_q);
            end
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
            operand_a[4] = 18'(replay_sent_i); operand_b[4] = 18'(replay_sent_i);
            operand_a[5] = 18'(replay_sent_q); operand_b[5] = 18'(replay_sent_q);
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
                default: begin
                    for (int m = 0; m < 4; m++) begin
                        operand_a[m] = $signed({1'b0, lane_phi[m]});
                        operand_b[m] = lane_kind[m] == KIND_MATRIX || lane_kind[m] == KIND_POWER
                                       ? $signed({1'b0, lane_factor[m][16:0]}) : lane_factor[m];
                    end
                end
            endcase
        end
    end

    for (genvar m = 0; m < 6; m++) begin : multipliers
        lms_front_multiplier multiplier (
            .clk_lms(clk_lms), .a(operand_a[m]), .b(operand_b[m]), .product(product[m])
        );
    end

    // Borrow the six replay multipliers for the correlation
    assign borrow = read_kind[3] == READ_LAG || (read_kind[3] == READ_TAP && phase != ACCUMULATE);

    for (genvar m = 0; m < 6; m++) begin : borrowed
        assign borrow_a[18*m +: 18] = operand_a[m + 6];
        assign borrow_b[18*m +: 18] = operand_b[m + 6];
        assign product[m + 6]       = $signed(borrow_product[36*m +: 36]);
    end

    // Delay the tags to the products
    logic [6:0] sums_count_a = '0, sums_count_b = '0;
    logic       sums_a = 1'b0, sums_b = 1'b0;
    logic       power_a = 1'b0;
    logic [4:0] sweep_a = '0, sweep_b = '0;
    logic       lane_valid_a [4], lane_valid_b [4];
    logic signed [18:0] lane_addend_a [4], lane_addend_b [4];
    logic       fine_a1 = 1'b0, fine_a2 = 1'b0, fine_b1 = 1'b0, fine_b2 = 1'b0;
    logic       fine_last_a = 1'b0, fine_last_b = 1'b0, fine_last_b1 = 1'b0, fine_last_b2 = 1'b0;
    logic       taps_done = 1'b0, fine_term_done;
    logic       fine_done = 1'b0;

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
            fine_a       <= fine_term_done && !drop;
            fine_b       <= fine_a && !drop;
            fine_a1      <= fine_a && !drop;
            fine_a2      <= fine_a1 && !drop;
            fine_b1      <= fine_b && !drop;
            fine_b2      <= fine_b1 && !drop;
            fine_done    <= fine_b2 && fine_last_b2 && !drop;
        end
    end

    always_ff @(posedge clk_lms) begin
        product_last       <= read_last[3];
        product_term       <= read_term[3];
        back_term          <= product_term;
        product_phase      <= read_phase[3];
        back_phase         <= product_phase;
        back_last          <= product_last;
        fine_last_a   <= back_term == fine_end;
        fine_last_b   <= fine_last_a;
        fine_last_b1  <= fine_last_b;
        fine_last_b2  <= fine_last_b1;
        sums_count_a  <= sums_count;
        sums_count_b  <= sums_count_a;
        sweep_a       <= sweep;
        sweep_b       <= sweep_a;
        for (int m = 0; m < 4; m++) begin
            lane_valid_a[m]  <= lane_valid[m];
            lane_valid_b[m]  <= lane_valid_a[m];
            lane_addend_a[m] <= lane_addend[m];
            lane_addend_b[m] <= lane_addend_a[m];
        end
    end

    // Interpolate the observation
    logic signed [27:0] tap_sum_i = '0, tap_sum_q = '0;
    logic signed [19:0] tap_top_i, tap_top_q;

    assign tap_top_i = 20'(tap_sum_i >>> 12);
    assign tap_top_q = 20'(tap_sum_q >>> 12);

    always_ff @(posedge clk_lms) begin
        if (read_kind[3] == READ_TAP && phase != ACCUMULATE && read_phase[3] == 2'd3) begin
            held_sent_i <= stored_i;
            held_sent_q <= stored_q;
        end
        // Preset the rounding half while no taps arrive
        if (back_kind == READ_TAP && phase == ACCUMULATE) begin
            tap_sum_i <= tap_sum_i + 28'(product[4]);
            tap_sum_q <= tap_sum_q + 28'(product[5]);
        end else begin
            tap_sum_i <= 28'sd2048;
            tap_sum_q <= 28'sd2048;
        end
        if (taps_done) begin
            if (&tap_top_i[19:15] || ~|tap_top_i[19:15]) next_aligned_i <= tap_top_i[15:0];
            else                                         next_aligned_i <= tap_top_i[19] ? -16'sh8000 : 16'sh7fff;
            if (&tap_top_q[19:15] || ~|tap_top_q[19:15]) next_aligned_q <= tap_top_q[15:0];
            else                                         next_aligned_q <= tap_top_q[19] ? -16'sh8000 : 16'sh7fff;
        end
        if (hand_over) begin
            aligned_i <= next_aligned_i;
            aligned_q <= next_aligned_q;
        end
        if (fine_term_done) begin
            if (&fine_top_i[19:15] || ~|fine_top_i[19:15]) aligned_i <= fine_top_i[15:0];
            else                                           aligned_i <= fine_top_i[19] ? -16'sh8000 : 16'sh7fff;
            if (&fine_top_q[19:15] || ~|fine_top_q[19:15]) aligned_q <= fine_top_q[15:0];
            else                                           aligned_q <= fine_top_q[19] ? -16'sh8000 : 16'sh7fff;
        end
    end

    // Load the taps of the refinement position
    always_ff @(posedge clk_lms) begin
        tap_load_valid <= phase == REFINE && !fine_loaded;
        tap_load_index <= tap_count;
        if (tap_load_valid) fine_tap[tap_load_index] <= tap_data;
    end

    // Sum the taps of three refinement terms at once. Sample s of a pass is
    // tap 4 k + s mod 4 of term s / 4 - k, and sum k holds term s / 4 - k, so
    // the sums move up by one at every fourth sample. The interpolated
    // observation stays below 2^14, so 28 bits hold every sum.
    assign fine_back      = back_kind == READ_TAP && phase != ACCUMULATE;
    assign fine_term_valid = back_term >= 10'd2 && back_term <= fine_end;
    assign fine_top_i     = 20'((fine_sum_i[2] + 28'(product[10])) >>> 12);
    assign fine_top_q     = 20'((fine_sum_q[2] + 28'(product[11])) >>> 12);
    assign fine_term_done = fine_back && fine_term_valid && back_phase == 2'd3;

    logic signed [27:0] fine_base_i [3];
    logic signed [27:0] fine_base_q [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            fine_base_i[k] = fine_sum_i[k];
            fine_base_q[k] = fine_sum_q[k];
        end
        if (back_phase == 2'd0) begin
            fine_base_i[0] = 28'sd2048;
            fine_base_q[0] = 28'sd2048;
            for (int k = 1; k < 3; k++) begin
                fine_base_i[k] = fine_sum_i[k - 1];
                fine_base_q[k] = fine_sum_q[k - 1];
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (fine_back) begin
            for (int k = 0; k < 3; k++) begin
                fine_sum_i[k] <= fine_base_i[k] + 28'(product[6 + 2*k]);
                fine_sum_q[k] <= fine_base_q[k] + 28'(product[7 + 2*k]);
            end
        end
    end

    // Sum the correlation terms
    logic signed [41:0] sum_i = '0, sum_q = '0;

    // Clear them once the magnitude has taken them
    always_ff @(posedge clk_lms) begin
        if (fine_done || phase == COARSE || phase == RELOAD) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            if (fine_a2) sum_i <= sum_i + 42'(product[2]) + 42'(product[3]);
            if (fine_b2) sum_q <= sum_q + 42'(product[2]) - 42'(product[3]);
        end
    end

    logic        magnitude_done, root_done, root_start = 1'b0;
    logic [31:0] magnitude, root;
    logic signed [40:0] root_sum_i, root_sum_q;

    // Sum the whole-lag terms of each lane. Lane j takes lag pass_base + 4 j
    // from terms j to 1007 + j of the pass. A lane is copied and cleared in
    // the cycle after its last term, which every lane has free before its
    // next pass.
    logic signed [40:0] lane_sum_i [LANES];
    logic signed [40:0] lane_sum_q [LANES];
    logic signed [40:0] held_sum_i [LANES];
    logic signed [40:0] held_sum_q [LANES];
    logic signed [28:0] lag_term_i [LANES];
    logic signed [28:0] lag_term_q [LANES];
    logic [LANES-1:0]   lag_term_valid = '0, lag_term_last = '0, lane_end = '0;
    logic               lanes_done = 1'b0;
    logic [3:0]         done_pass;

    assign done_pass = pass_count - 4'd1;

    // Add the two products of a part in a register stage first, because a
    // three-input sum costs more fabric than two carry chains. A part has
    // at most 2^27 in size, so 29 bits hold it.
    always_ff @(posedge clk_lms) begin
        for (int j = 0; j < LANES; j++) begin
            lag_term_valid[j] <= back_kind == READ_LAG && back_term >= 10'(j) && back_term <= 10'(TERMS - 1 + j);
            lag_term_last[j]  <= back_kind == READ_LAG && back_term == 10'(TERMS - 1 + j);
            lag_term_i[j]     <= 29'(product[3*j]) - 29'(product[3*j + 2]);
            lag_term_q[j]     <= 29'(product[3*j]) + 29'(product[3*j + 1]);
            lane_end[j]       <= lag_term_last[j];
            if (phase == BANK_TAIL || lane_end[j]) begin
                lane_sum_i[j] <= '0;
                lane_sum_q[j] <= '0;
            end else if (lag_term_valid[j]) begin
                lane_sum_i[j] <= lane_sum_i[j] + 41'(lag_term_i[j]);
                lane_sum_q[j] <= lane_sum_q[j] + 41'(lag_term_q[j]);
            end
            if (lane_end[j]) begin
                held_sum_i[j] <= lane_sum_i[j];
                held_sum_q[j] <= lane_sum_q[j];
            end
        end
    end

    // Take the magnitudes of the four lanes of a pass one after another
    logic [2:0]  root_lane = 3'(LANES);
    logic [1:0]  root_select = '0;
    logic        root_busy = 1'b0;
    logic [5:0]  root_base = '0, root_lag = '0;
    logic [6:0]  stored_count = '0, scan_count = '0;
    logic        correlating, scan_read = 1'b0, scan_valid = 1'b0;
    logic [31:0] scan_word = '0, scan_data = '0;
    logic [31:0] lag_magnitude [64];

    assign correlating = phase == CORRELATE || phase == PEAK_WAIT;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            lanes_done   <= 1'b0;
            root_lane    <= 3'(LANES);
            root_busy    <= 1'b0;
            root_start   <= 1'b0;
            stored_count <= '0;
            scan_count   <= '0;
            scan_read    <= 1'b0;
            scan_valid   <= 1'b0;
        end else begin
            lanes_done <= back_kind == READ_LAG && back_term == 10'(TERMS + LANES - 2) && !drop;
            root_start <= 1'b0;
            scan_read  <= 1'b0;
            scan_valid <= scan_read && !drop;
            if (drop || phase == BANK_TAIL) begin
                root_lane    <= 3'(LANES);
                root_busy    <= 1'b0;
                stored_count <= '0;
                scan_count   <= '0;
            end else begin
                if (lanes_done) begin
                    root_lane <= '0;
                    root_base <= {done_pass[3:2], 2'b00, done_pass[1:0]};
                end else if (root_lane != 3'(LANES) && !root_busy) begin
                    root_start  <= 1'b1;
                    root_busy   <= 1'b1;
                    root_select <= root_lane[1:0];
                    root_lag    <= root_base + {2'b00, root_lane[1:0], 2'b00};
                    root_lane   <= root_lane + 3'd1;
                end
                if (root_done && correlating) begin
                    root_busy    <= 1'b0;
                    stored_count <= stored_count + 7'd1;
                end

                // Read the magnitudes out in lag order once all are in
                if (phase == PEAK_WAIT && stored_count == 7'd64 && scan_count != 7'd64) begin
                    scan_count <= scan_count + 7'd1;
                    scan_read  <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (root_done && correlating) lag_magnitude[root_lag] <= root;
        scan_word <= lag_magnitude[scan_count[5:0]];
        scan_data <= scan_word;
    end

    // A refinement sum takes four more fraction bits than a whole-lag sum
    assign root_sum_i     = phase == REFINE || phase == FINE_WAIT ? 41'(sum_i >>> 4) : held_sum_i[root_select];
    assign root_sum_q     = phase == REFINE || phase == FINE_WAIT ? 41'(sum_q >>> 4) : held_sum_q[root_select];
    assign magnitude_done = scan_valid || (root_done && (phase == REFINE || phase == FINE_WAIT));
    assign magnitude      = scan_valid ? scan_data : root;

    // Magnitudes, in the order of the lags and positions
    logic [31:0] previous = '0;
    logic        want_after = 1'b0;

    lms_front_magnitude magnitude_unit (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(drop),
        .start(root_start || fine_done), .sum_i(root_sum_i), .sum_q(root_sum_q),
        .done(root_done), .magnitude(root)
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

    // Track the first largest whole-lag magnitude and its neighbours. The
    // three refinement magnitudes take the same registers after COARSE.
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
        if (phase == RELOAD && tracking) peak <= 6'(centre >>> 7);
        if (magnitude_done && (phase == REFINE || phase == FINE_WAIT)) begin
            case (magnitude_count[1:0])
                2'd0:    lower <= magnitude;
                2'd1:    best  <= magnitude;
                default: upper <= magnitude;
            endcase
        end
    end

    lms_front_vertex vertex_unit (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(drop),
        .start(vertex_start), .fine(phase != COARSE),
        .lower(lower), .centre(best), .upper(upper),
        .done(vertex_done), .offset(vertex_offset)
    );

    // Give every row of the sums to one lane, so that a lane reads few
    // bases and weights. Row j holds 12 - j words, and the lanes take rows
    // 0, 8 and 9, rows 1 and 4, rows 2 and 3, and rows 5 to 7, which is 19,
    // 19, 19 and 18 words.
    function automatic int lane_of_row(input int j);
        case (j)
            0, 8, 9: lane_of_row = 0;
            1, 4:    lane_of_row = 1;
            2, 3:    lane_of_row = 2;
            default: lane_of_row = 3;
        endcase
    endfunction

    // Basis that lane m weights the power term by in cycle c (5 to 7), taken
    // from its own rows above row 0, or 0 for none
    function automatic int power_row(input int c, input int m);
        int n;
        n = 0;
        power_row = 0;
        for (int j = 1; j < 10; j++) begin
            if (lane_of_row(j) == m) begin
                if (n == c - 5) power_row = j;
                n++;
            end
        end
    endfunction

    // Word i of lane m, with its kind, row and column. A lane forms its rows
    // in order, each as A[j][j] to A[j][9], then b_i[j] and b_q[j].
    function automatic logic [10:0] lane_word(input int m, input int i);
        int n;
        n = 0;
        lane_word = '0;
        for (int j = 0; j < 10; j++) begin
            if (lane_of_row(j) == m) begin
                for (int k = j; k < 12; k++) begin
                    if (n == i) begin
                        if (k < 10)       lane_word = {1'b1, KIND_MATRIX, 4'(j), 4'(k)};
                        else if (k == 10) lane_word = {1'b1, KIND_VECTOR_I, 4'(j), 4'd0};
                        else              lane_word = {1'b1, KIND_VECTOR_Q, 4'(j), 4'd0};
                    end
                    n++;
                end
            end
        end
    endfunction

    function automatic int first_row(input int m);
        first_row = 9;
        for (int j = 9; j >= 0; j--) begin
            if (lane_of_row(j) == m) first_row = j;
        end
    endfunction

    // Lane m in sums cycle c. Cycles 5 to 7 weight the power term by the
    // bases 1 to 9, and from cycle 10 lane m forms its word c - 10.
    function automatic logic [10:0] sums_entry(input int c, input int m);
        sums_entry = '0;
        if (c >= 5 && c <= 7) sums_entry = {1'b0, KIND_POWER, 4'(power_row(c, m)), 4'd0};
        if (c >= SUMS_START) sums_entry = lane_word(m, c - SUMS_START);
    endfunction

    // Bank and word of sum word w in the order of the readout
    function automatic logic [6:0] word_place(input int w);
        int j, k, n;
        word_place = '0;
        n = 0;
        for (int row = 0; row < 10; row++) begin
            for (int column = row; column < 10; column++) begin
                if (n == w) begin
                    j = row;
                    k = column;
                end
                n++;
            end
        end
        for (int vector = 1; vector <= 2; vector++) begin
            for (int row = 0; row < 10; row++) begin
                if (n == w) begin
                    j = row;
                    k = 9 + vector;
                end
                n++;
            end
        end
        if (w < SUMS_WORDS) begin
            n = 0;
            for (int row = 0; row < j; row++) begin
                if (lane_of_row(row) == lane_of_row(j)) n += 12 - row;
            end
            word_place = {2'(lane_of_row(j)), 5'(n + k - j)};
        end
    endfunction

    // Basis r of lane m (1 to 3), or 0 for none
    function automatic int row_of(input int m, input int r);
        int n;
        n = 0;
        row_of = 0;
        for (int j = 1; j < 10; j++) begin
            if (lane_of_row(j) == m) begin
                n++;
                if (n == r) row_of = j;
            end
        end
    endfunction

    // Factor f of lane m: weight 0 to 9, 10 and 11 the vector parts, 12 the
    // power term and 13 none
    function automatic int factor_of(input int m, input int f);
        factor_of = f + first_row(m) > 12 ? 13 : f + first_row(m);
    endfunction

    // Entry of lane m in cycle c with its basis and factor numbered within
    // the lane, so that each lane selects from a short list
    function automatic logic [8:0] local_entry(input int c, input int m);
        logic [10:0] entry;
        logic [1:0]  basis;
        logic [3:0]  factor;
        entry = sums_entry(c, m);
        basis = 0;
        for (int r = 1; r < 4; r++) begin
            if (row_of(m, r) != 0 && row_of(m, r) == int'(entry[7:4])) basis = 2'(r);
        end
        case (entry[9:8])
            KIND_MATRIX:   factor = 4'(int'(entry[3:0]) - first_row(m));
            KIND_VECTOR_I: factor = 4'(10 - first_row(m));
            KIND_VECTOR_Q: factor = 4'(11 - first_row(m));
            default:       factor = 4'(12 - first_row(m));
        endcase
        local_entry = {entry[10:8], basis, factor};
    endfunction

    logic [32*4*9-1:0]  entry_table;
    logic [8:0]         lane_entry [4];
    logic [4:0]         sums_count_next;
    logic [128*7-1:0]   place_table;
    logic [4*4*17-1:0]  phi_choices;
    logic [4*16*18-1:0] factor_choices;

    for (genvar w = 0; w < 128; w++) begin : sum_places
        localparam logic [6:0] PLACE = word_place(w);
        assign place_table[7*w +: 7] = PLACE;
    end

    for (genvar c = 0; c < 32; c++) begin : sum_cycles
        for (genvar m = 0; m < 4; m++) begin : sum_lanes
            localparam logic [8:0] ENTRY = local_entry(c, m);
            assign entry_table[9*(4*c + m) +: 9] = ENTRY;
        end
    end

    for (genvar m = 0; m < 4; m++) begin : lane_choices
        for (genvar r = 0; r < 4; r++) begin : bases
            localparam int ROW = row_of(m, r);
            if (ROW == 0) begin : none
                assign phi_choices[17*(4*m + r) +: 17] = '0;
            end else begin : basis
                assign phi_choices[17*(4*m + r) +: 17] = phi[ROW];
            end
        end
        for (genvar f = 0; f < 16; f++) begin : factors
            localparam int CODE = factor_of(m, f);
            if (CODE < 10) begin : weight
                assign factor_choices[18*(16*m + f) +: 18] = weighted[CODE];
            end else if (CODE == 10) begin : real_part
                assign factor_choices[18*(16*m + f) +: 18] = vector_i;
            end else if (CODE == 11) begin : imaginary_part
                assign factor_choices[18*(16*m + f) +: 18] = vector_q;
            end else begin : power
                assign factor_choices[18*(16*m + f) +: 18] = power_term;
            end
        end
    end

    assign sweep = 5'(sums_count - 7'(SUMS_START));

    // Look the entries up a cycle ahead, from the count that the sums take next
    assign sums_count_next = hand_over ? 5'd0
                             : phase == ACCUMULATE && !drop && sums_busy ? sums_count[4:0] + 5'd1 : sums_count[4:0];

    always_ff @(posedge clk_lms) begin
        for (int m = 0; m < 4; m++) lane_entry[m] <= entry_table[9*(4*int'(sums_count_next) + m) +: 9];
    end

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            lane_valid[m]  = lane_entry[m][8] && sums_issue;
            lane_kind[m]   = lane_entry[m][7:6];
            lane_row[m]    = lane_entry[m][5:4];
            lane_column[m] = lane_entry[m][3:0];
            lane_phi[m]    = phi_choices[17*(4*m + int'(lane_row[m])) +: 17];
            lane_factor[m] = factor_choices[18*(16*m + int'(lane_column[m])) +: 18];

            // Part of the term that the 18-bit multiplier cannot take, in
            // units of 2^17. Row 0 multiplies by a zero basis, so its product
            // is zero and the factor is added whole.
            if (lane_row[m] == 2'd0)
                lane_addend[m] = lane_kind[m] == KIND_MATRIX ? $signed({1'b0, lane_factor[m]})
                                                             : 19'($signed(lane_factor[m]));
            else if ((lane_kind[m] == KIND_MATRIX || lane_kind[m] == KIND_POWER) && lane_factor[m][17])
                lane_addend[m] = $signed({2'b00, lane_phi[m]});
            else
                lane_addend[m] = '0;
        end
    end

    // Per-sample terms from the products
    logic [26:0]        power_scaled;
    logic signed [21:0] gain_by_sent_i, gain_by_sent_q;
    logic signed [15:0] target_next_i, target_next_q;
    logic signed [37:0] pair_i, pair_q;
    logic               pair_i_difference = 1'b0, pair_q_difference = 1'b0;
    logic signed [37:0] corrected_i, corrected_q;
    logic signed [37:0] vector_wide_i, vector_wide_q;
    logic [17:0]        weighted_next [4];
    logic [47:0]        term [4];

    assign sent_power     = 32'(product[4]) + 32'(product[5]);

    // Form the two product pairs on one adder each. The I pair is a
    // difference for the corrected sample, the Q pair for the vector term.
    always_ff @(posedge clk_lms) begin
        pair_i_difference <= sums_count_a == 7'd1;
        pair_q_difference <= sums_count_a == 7'd3;
    end

    assign pair_i = 38'(product[0]) + (38'(product[1]) ^ {38{pair_i_difference}}) + 38'(pair_i_difference);
    assign pair_q = 38'(product[2]) + (38'(product[3]) ^ {38{pair_q_difference}}) + 38'(pair_q_difference);

    // The target takes the gain's bit 17 times the sample above bit 17 of
    // the product. Its rounding half goes in as a low 1 on both operands,
    // which keeps the sum to two inputs.
    assign gain_by_sent_i = $signed({21'($signed(product[2][35:17])), 1'b1})
                            + $signed({gain_setting[17] ? 21'(taken_sent_i) : 21'sd0, 1'b1});
    assign gain_by_sent_q = $signed({21'($signed(product[3][35:17])), 1'b1})
                            + $signed({gain_setting[17] ? 21'(taken_sent_q) : 21'sd0, 1'b1});
    assign target_next_i  = 16'(gain_by_sent_i >>> 2);
    assign target_next_q  = 16'(gain_by_sent_q >>> 2);

    assign power_scaled   = 27'(pair_i >>> 10);
    assign corrected_i    = (pair_i + 38'sd32768) >>> 16;
    assign corrected_q    = (pair_q + 38'sd32768) >>> 16;
    assign vector_wide_i  = (pair_i + 38'sd512) >>> 10;
    assign vector_wide_q  = (pair_q + 38'sd512) >>> 10;

    // Form the top of every lane term on one adder. In cycles 5 to 7 the
    // rounding bit of (phi m + 2^16) >> 17 goes in low on both operands.
    logic [31:0] term_top [4];
    logic        term_round [4];

    for (genvar m = 0; m < 4; m++) begin : weighted_terms
        assign term_round[m]    = sums_count_b >= 7'd5 && sums_count_b <= 7'd7 && product[m][16];
        assign term_top[m]      = {31'($signed(product[m][35:17])), term_round[m]}
                                  + {31'(lane_addend_b[m]), term_round[m]};
        assign term[m]          = {term_top[m][31:1], product[m][16:0]};
        assign weighted_next[m] = 18'(term_top[m][31:1]);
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
                7'd5, 7'd6, 7'd7: begin
                    for (int c = 5; c <= 7; c++) begin
                        for (int m = 0; m < 4; m++) begin
                            if (sums_count_b == 7'(c) && power_row(c, m) != 0)
                                weighted[power_row(c, m)] <= weighted_next[m];
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // Count used samples and sum the error and target energy. A term is
    // below 2^35 and a capture has at most 4,096 used samples, so 48 bits hold
    // both sums.
    assign error         = 64'(error_sum);
    assign target_energy = 64'(target_sum);

    always_ff @(posedge clk_lms) begin
        if (tracking ? phase == RELOAD : phase == LOCATE) begin
            used       <= '0;
            error_sum  <= '0;
            target_sum <= '0;
        end else begin
            if (phase == ACCUMULATE && sample_phase == SAMPLE_POWER && power_back && sent_power >= threshold_setting)
                used <= used + 13'd1;
            if (sums_b && sums_count_b == 7'd4) begin
                error_sum  <= error_sum + 48'(pair_i);
                target_sum <= target_sum + 48'(pair_q);
            end
        end
    end

    // Shift the target energy by the error check shift, a bit a cycle
    always_ff @(posedge clk_lms) begin
        if (phase != VERDICT) begin
            allowed       <= target_sum;
            allowed_shift <= residual_setting;
        end else if (allowed_shift != 4'd0) begin
            allowed       <= allowed >> 1;
            allowed_shift <= allowed_shift - 4'd1;
        end
    end

    // Give the position chain three more cycles after a tracked refinement
    always_ff @(posedge clk_lms) begin
        if (phase != VERDICT)         verdict_wait <= tracking ? 2'd3 : 2'd0;
        else if (verdict_wait != 2'd0) verdict_wait <= verdict_wait - 2'd1;
    end

    // Sum words in four banks of distributed RAM, one for each lane, with
    // the readout address mapped to its bank and word. Every sum fits 48
    // bits, because a term has at most 35 bits and a capture at most 4,096
    // samples.
    logic [47:0] term_held [4];
    logic [47:0] bank_word [4];
    logic [47:0] acc_word = '0;
    logic        lane_valid_c [4];
    logic [4:0]  sweep_c = '0;
    logic [4:0]  bank_read_index;
    logic [6:0]  acc_place;
    logic        stream_back, stream_write = 1'b0;

    assign stream_back     = sums_b && sums_count_b >= 7'(SUMS_START) && sums_count_b < 7'(SUMS_START + SWEEP);
    assign acc_place       = place_table[7*int'(acc_address) +: 7];
    assign bank_read_index = busy ? sweep_c : acc_place[4:0];

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) stream_write <= 1'b0;
        else         stream_write <= stream_back && !drop;
    end

    always_ff @(posedge clk_lms) begin
        sweep_c  <= sweep_b;
        acc_word <= bank_word[acc_place[6:5]];
        for (int m = 0; m < 4; m++) begin
            term_held[m]    <= term[m];
            lane_valid_c[m] <= lane_valid_b[m];
        end
    end


    for (genvar m = 0; m < 4; m++) begin : banks
        (* ram_style = "distributed" *) logic [47:0] words [32];
        logic        write;
        logic [4:0]  write_index;
        logic [47:0] write_data;

        // Add each term to the word read in the same cycle, and clear the
        // words during LOAD and before each tracked pass
        assign write        = (phase == LOAD && meta_valid[1] && meta_tag[1][1:0] == 2'(m))
                              || (phase == RELOAD && tracking) || (stream_write && lane_valid_c[m]);
        assign write_index  = phase == LOAD ? meta_tag[1][6:2] : phase == RELOAD ? clear_count : sweep_c;
        assign bank_word[m] = words[bank_read_index];
        assign write_data   = phase == LOAD || phase == RELOAD ? 48'd0 : bank_word[m] + term_held[m];

        always_ff @(posedge clk_lms) begin
            if (write) words[write_index] <= write_data;
        end
    end

    assign acc_data = 64'($signed(acc_word));

endmodule
