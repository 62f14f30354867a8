// Baseband link receiver

module bb_link_rx (
    input  logic            eclk_bb,
    input  logic            clk_bb,
    input  logic            rst_bb,
    input  logic            rst_gearing,
    input  logic [15:0]     bb_data,
    input  logic            bb_frame,

    input  logic [17*7-1:0] lane_tap,
    input  logic            retrain,
    input  logic            clear_counts,
    output logic            clkdiv_alignwd = 1'b0,

    output logic            rx_valid = 1'b0,
    output logic [63:0]     rx_word = '0,
    output logic [1:0]      rx_phase = '0,
    output logic            rx_start = 1'b0,
    output logic [7:0]      rx_mask = '0,

    output logic [116:0]    status,
    output logic            framing_lost = 1'b0
);

    localparam int          LANES         = 17;
    localparam int          FRAME         = 16;
    localparam logic [15:0] TRAINING_WORD = 16'hF400;

    // Eight bits cover a lane up to six bits late and keep the frame lane on
    // nibble boundaries, so the delay never depends on the offsets found.
    localparam logic [3:0]  FRAME_DELAY   = 4'd8;

    typedef enum logic [1:0] {SEARCH, SLIP, FRAMED, LINKED} state_t;

    state_t state = SEARCH;
    logic [1:0] raw_phase = '0;
    logic [1:0] aligned_phase;
    logic       training = 1'b0;
    logic       odd_parity = 1'b0;

    logic [LANES-1:0]      lane_pad;
    wire  [LANES-1:0]      lane_locked;
    wire  [LANES-1:0][3:0] lane_offset;
    logic [LANES-1:0][3:0] lane_delay = {LANES{FRAME_DELAY}};
    wire  [LANES-1:0][3:0] lane_match;
    wire  [LANES-1:0][3:0] lane_aligned;

    assign lane_pad = {bb_frame, bb_data};

    // Lanes
    for (genvar n = 0; n < LANES; n++) begin : lane
        localparam bit DATA_LANE = n != FRAME;

        bb_lane receiver (
            .eclk_bb    (eclk_bb),
            .clk_bb     (clk_bb),
            .rst_bb     (rst_bb),
            .rst_gearing(rst_gearing),
            .pad        (lane_pad[n]),
            .tap        (lane_tap[7*n +: 7]),
            .bit_step   (odd_parity),
            .frame_phase(raw_phase),
            .lock_enable(DATA_LANE && state == FRAMED && training),
            .lock_clear (state == SEARCH || state == SLIP),
            .locked     (lane_locked[n]),
            .offset     (lane_offset[n]),
            .delay_bits (lane_delay[n]),
            .match      (lane_match[n]),
            .aligned    (lane_aligned[n])
        );

        // Delay each lane by eight bits less its offset
        always_ff @(posedge clk_bb or posedge rst_bb) begin
            if (rst_bb)
                lane_delay[n] <= FRAME_DELAY;
            else if (DATA_LANE && lane_locked[n])
                lane_delay[n] <= FRAME_DELAY - lane_offset[n];
            else
                lane_delay[n] <= FRAME_DELAY;
        end
    end

    // Find the frame position and move it to zero, then hold the phase
    // ALIGNWD slips the divided clock by two bits, so an odd position first
    // takes the one-bit step of every lane, which moves it one bit earlier.
    // Each parity then ends at one phase of clk_bb to the pins, whatever the
    // CLKDIVF start.
    logic [3:0] frame_match;
    logic [1:0] frame_position;
    logic       slip_needed;
    logic [2:0] frame_since = '1;
    logic [1:0] frame_count = '0;
    logic [1:0] last_position = '0;
    logic [3:0] slip_wait = '0;
    logic       frame_consistent;
    logic       lose_framing;
    logic       leave_training;

    assign frame_match = lane_match[FRAME];

    always_comb begin
        frame_position = 2'd0;
        for (int k = 0; k < 4; k++)
            if (frame_match[k]) frame_position = 2'(k);
    end

    // Slip at position two, also where the step toggle lands an odd one there
    assign slip_needed = frame_position == 2'd2 || frame_position == (odd_parity ? 2'd1 : 2'd3);

    assign frame_consistent = frame_since == 3'd3 && frame_position == last_position;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            state          <= SEARCH;
            raw_phase      <= '0;
            last_position  <= '0;
            frame_since    <= '1;
            frame_count    <= '0;
            slip_wait      <= '0;
            odd_parity     <= 1'b0;
            clkdiv_alignwd <= 1'b0;
        end else begin
            raw_phase      <= raw_phase + 2'd1;
            clkdiv_alignwd <= 1'b0;
            if (frame_since != 3'd7) frame_since <= frame_since + 3'd1;

            if (retrain) begin
                state       <= SEARCH;
                frame_since <= '1;
                frame_count <= '0;
            end else begin
                case (state)
                    SEARCH: if (frame_match != 4'b0000) begin
                        frame_since   <= '0;
                        last_position <= frame_position;
                        frame_count   <= frame_consistent ? frame_count + 2'd1 : 2'd0;
                        if (frame_consistent && frame_count == 2'd2) begin
                            frame_count <= '0;
                            if (frame_position == 2'd0) begin
                                state     <= FRAMED;
                                raw_phase <= 2'd2;
                            end else begin
                                state          <= SLIP;
                                odd_parity     <= odd_parity ^ frame_position[0];
                                clkdiv_alignwd <= slip_needed;
                                slip_wait      <= '1;
                            end
                        end
                    end
                    SLIP: begin
                        frame_since <= '1;
                        slip_wait   <= slip_wait - 4'd1;
                        if (slip_wait == 4'd0) state <= SEARCH;
                    end
                    default: if (lose_framing) begin
                        state       <= SEARCH;
                        frame_since <= '1;
                    end else if (state == FRAMED && leave_training) begin
                        state <= LINKED;
                    end
                endcase
            end
        end
    end

    // Gather the aligned cycle word and the control word
    logic [63:0] aligned_word;
    logic [11:0] frame_history = '0;
    logic [15:0] control;
    logic        decode;

    always_comb begin
        for (int l = 0; l < 16; l++)
            aligned_word[4*l +: 4] = lane_aligned[l];
    end

    // The aligned frame lane runs three cycles behind the raw one
    assign aligned_phase = raw_phase + 2'd1;
    assign control       = {frame_history, lane_aligned[FRAME]};
    assign decode        = aligned_phase == 2'd3 && (state == FRAMED || state == LINKED);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) frame_history <= '0;
        else        frame_history <= {frame_history[7:0], lane_aligned[FRAME]};
    end

    // Tell a training group from the start of an empty symbol
    // Both carry 0xF400 on the frame lane, but only training has it on the
    // data lanes too. A group counts as training when any data lane carries
    // its first three nibbles (F, 4, 0) in the first three cycles, so lanes
    // that a tap step or a stale lane offset has moved do not end training.
    // The data lanes count only once every lane has been locked for two whole
    // groups, so that their delays have settled.
    logic [1:0][15:0] lane_training_run = '0;
    logic [15:0]      lane_training_now;
    logic             lanes_in_training = 1'b0, frame_training, group_training;
    logic [1:0]       locked_groups = '0;
    logic             lanes_settled;

    always_comb begin
        for (int l = 0; l < 16; l++)
            lane_training_now[l] = aligned_word[4*l +: 4] == TRAINING_WORD[4*(3 - aligned_phase) +: 4];
    end

    assign frame_training = control == TRAINING_WORD;
    assign group_training = frame_training && lanes_in_training;
    assign lanes_settled  = locked_groups == 2'd3;

    // Decide on the first three cycles, so the decision is a flop when the
    // group is decoded
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            lane_training_run <= '0;
            lanes_in_training <= 1'b0;
            locked_groups     <= '0;
        end else begin
            lane_training_run <= {lane_training_run[0], lane_training_now};
            if (aligned_phase == 2'd2)
                lanes_in_training <= |(lane_training_run[1] & lane_training_run[0] & lane_training_now);
            if (!(&lane_locked[15:0]))          locked_groups <= '0;
            else if (decode && !lanes_settled) locked_groups <= locked_groups + 2'd1;
        end
    end

    // Check the control word
    logic       fixed_ok, good;
    logic [8:0] payload;
    logic [7:0] mask_in_force = '0;
    logic       mask_known = 1'b0;
    logic       bad_before = 1'b0;

    assign fixed_ok = control[15:12] == 4'hF && !control[11] && !control[7] && !control[3];
    assign payload  = {control[10:8], control[6:4], control[2:0]};
    // The first word after lock or training is taken on its fixed bits alone
    assign good     = fixed_ok && (payload[8] || !mask_known || payload[7:0] == mask_in_force);
    assign lose_framing = decode && !good && bad_before;

    // Decide the group as its last frame nibble arrives
    logic       group_valid, group_start;
    logic [7:0] group_mask;

    assign leave_training = decode && good && !group_training && lanes_settled;
    assign group_valid    = decode && !lose_framing && (state == LINKED || leave_training);
    assign group_start    = decode && good && payload[8];
    assign group_mask     = decode && good ? payload[7:0] : mask_in_force;

    // Track the mask in force, training and the counters
    logic [15:0] bad_words = '0, framing_losses = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            mask_in_force  <= '0;
            mask_known     <= 1'b0;
            bad_before     <= 1'b0;
            training       <= 1'b0;
            framing_lost   <= 1'b0;
            bad_words      <= '0;
            framing_losses <= '0;
        end else begin
            if (state == SEARCH || state == SLIP) begin
                mask_in_force <= '0;
                mask_known    <= 1'b0;
                bad_before    <= 1'b0;
                training      <= 1'b0;
            end else if (decode) begin
                mask_in_force <= group_mask;
                mask_known    <= (mask_known || good) && !group_training;
                bad_before    <= !good;
                training      <= frame_training;
            end

            if (lose_framing)
                framing_lost <= 1'b1;
            else if (state == FRAMED && leave_training)
                framing_lost <= 1'b0;

            if (clear_counts) begin
                bad_words      <= '0;
                framing_losses <= '0;
            end else begin
                if (decode && !good && bad_words != 16'hFFFF)
                    bad_words <= bad_words + 16'd1;
                if (lose_framing && framing_losses != 16'hFFFF)
                    framing_losses <= framing_losses + 16'd1;
            end
        end
    end

    // Hold the words back until their control word is decoded
    logic [2:0][63:0] word_delay = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            word_delay <= '0;
            rx_word    <= '0;
            rx_phase   <= '0;
            rx_valid   <= 1'b0;
            rx_start   <= 1'b0;
            rx_mask    <= '0;
        end else begin
            word_delay <= {word_delay[1:0], aligned_word};
            rx_word    <= word_delay[2];
            rx_phase   <= aligned_phase + 2'd1;   // four cycles on, the phase repeats
            if (aligned_phase == 2'd3) begin
                rx_valid <= group_valid;
                rx_start <= group_start;
                rx_mask  <= group_mask;
            end
        end
    end

    // Report lock, offsets and counters
    always_comb begin
        status       = '0;
        status[0]    = state == FRAMED || state == LINKED;
        status[1]    = state == LINKED;
        status[3]    = framing_lost;
        status[20:4] = {state == FRAMED || state == LINKED, lane_locked[15:0]};
        for (int l = 0; l < 16; l++)
            status[21 + 4*l +: 4] = lane_offset[l];
        status[100:85]  = bad_words;
        status[116:101] = framing_losses;
    end

endmodule
