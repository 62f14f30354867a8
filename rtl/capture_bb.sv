// Capture schedule and reference writer

module capture_bb #(
    parameter int COPY_LATENCY     = 2,
    parameter int SNAPSHOT_LATENCY = 1,
    parameter int ANSWER_DELAY     = 1
) (
    input  logic            clk_bb,
    input  logic            rst_bb,

    input  logic            reg_read,
    input  logic            reg_write,
    input  logic [11:0]     reg_address,
    input  logic [31:0]     reg_write_data,
    output logic [31:0]     reg_read_data,
    output logic [1:0]      reg_response,

    input  logic            la_strobe,
    input  logic [8*16-1:0] la_x_i,
    input  logic [8*16-1:0] la_x_q,
    input  logic            la_start,
    input  logic [7:0]      seq_on,
    input  logic [7:0]      seq_permit,
    input  logic [7:0]      bank_active,
    input  logic            armed,
    input  logic [8*8-1:0]  host_commit_count,
    input  logic            obs_locked,

    output logic [7:0]      swap_hold = '0,
    output logic [7:0]      snapshot_take = '0,
    output logic [3:0]      snapshot_address = '0,
    input  logic [8*40-1:0] snapshot_data,
    output logic            copy_request = 1'b0,
    output logic [6:0]      copy_address,
    input  logic            copy_grant,
    input  logic [8*18-1:0] param_read_data,

    output logic [2:0]      obs_select = '0,
    output logic            obs_select_toggle = 1'b0,
    input  logic            obs_select_seen,

    output logic            capture_toggle = 1'b0,
    output logic [2:0]      capture_last_branch = '0,

    output logic            reference_write = 1'b0,
    output logic [12:0]     reference_address = '0,
    output logic [35:0]     reference_data = '0,
    output logic            meta_write = 1'b0,
    output logic [7:0]      meta_address = '0,
    output logic [39:0]     meta_data = '0,

    output logic            window_toggle,
    output logic            window_in_reset,
    output logic            window_echo,
    input  logic            window_ack_toggle,
    input  logic            window_ack_in_reset,
    input  logic            window_ack_echo,
    output logic            window_buffer = 1'b0,
    output logic [7:0]      window_pre_delay = '0,
    input  logic            window_failed,

    output logic            offer_toggle,
    output logic            offer_in_reset,
    output logic            offer_echo,
    input  logic            offer_ack_toggle,
    input  logic            offer_ack_in_reset,
    input  logic            offer_ack_echo,
    output logic            offer_buffer = 1'b0,
    output logic [2:0]      offer_branch = '0
);

    localparam int LENGTH       = 4096;
    localparam int FILL_TIMEOUT = 8192;

    // The branch outputs pass the input register and the branch select here
    localparam int COPY_DELAY     = COPY_LATENCY + 2;
    localparam int SNAPSHOT_DELAY = SNAPSHOT_LATENCY + 2;

    typedef enum logic [2:0] {STOPPED, SELECT, SETTLE, WAIT, OFFSET, FILL} state_t;
    localparam logic [1:0] FREE    = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] FULL    = 2'd2;
    localparam logic [1:0] FITTING = 2'd3;

    localparam logic [2:0] REASON_TIMEOUT   = 3'd1;
    localparam logic [2:0] REASON_STOP      = 3'd2;
    localparam logic [2:0] REASON_TRIP      = 3'd3;
    localparam logic [2:0] REASON_FILL      = 3'd4;
    localparam logic [2:0] REASON_LOST      = 3'd5;
    localparam logic [2:0] REASON_PORT_DOWN = 3'd6;

    // Registers
    logic            start, stop, running;
    logic [7:0]      branches, pre_delay;
    logic [15:0]     wake_number, settle, timeout;
    logic [3:0]      offset_count;
    logic [8*16-1:0] offsets;
    logic [31:0]     status;
    logic [15:0]     started = '0, filled = '0, cancelled = '0, skipped = '0;

    capture_regs #(.ANSWER_DELAY(ANSWER_DELAY)) registers (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data), .reg_response(reg_response),
        .start(start), .stop(stop), .branches(branches), .wake_number(wake_number),
        .pre_delay(pre_delay), .settle(settle), .timeout(timeout), .offset_count(offset_count),
        .offsets(offsets), .running(running), .status(status),
        .started(started), .filled(filled), .cancelled(cancelled), .skipped(skipped)
    );

    // Register the lookahead outputs once, in step with the branch feed
    // The keep holds these registers apart from the branch feed registers,
    // which have the same inputs. Merged, the capture read its controls from
    // the feeds of all eight branches across the device.
    state_t     state = STOPPED;
    logic [2:0] branch = '0;
    logic       strobe = 1'b0, sample_start = 1'b0;
    logic [7:0] on = '0, permit = '0, on_previous = '0;
    logic [15:0] x_i = '0, x_q = '0;

    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) strobe <= 1'b0;
        else        strobe <= la_strobe;
    end

    logic wake = 1'b0;

    (* keep *)
    always_ff @(posedge clk_bb) begin
        x_i          <= la_x_i[16*branch +: 16];
        x_q          <= la_x_q[16*branch +: 16];
        on           <= seq_on;
        permit       <= seq_permit;
        sample_start <= la_start;
        wake         <= seq_on[branch] && !on_previous[branch];
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)      on_previous <= '0;
        else if (strobe) on_previous <= on;
    end

    // Register the branch outputs next to the capture
    logic [7:0]      bank_seen = '0;
    logic [8*40-1:0] snapshot_seen = '0;
    logic [8*18-1:0] param_seen = '0;

    always_ff @(posedge clk_bb) begin
        bank_seen     <= bank_active;
        snapshot_seen <= snapshot_data;
        param_seen    <= param_read_data;
    end

    // Bring in the observation link lock
    logic locked;

    sync_bit #(.STAGES(2)) sync_locked (.clk(clk_bb), .rst(rst_bb), .d(obs_locked), .q(locked));

    // Toggle pairs to the observation writer and the engine
    logic window_start, window_ready, window_done, window_error;
    logic offer_start, offer_ready, offer_done;

    toggle_req window_pair (
        .clk(clk_bb), .rst(rst_bb),
        .start(window_start), .ready(window_ready), .done(window_done), .error(window_error),
        .request_toggle(window_toggle), .request_in_reset(window_in_reset), .request_echo(window_echo),
        .acknowledge_toggle(window_ack_toggle), .acknowledge_in_reset(window_ack_in_reset),
        .acknowledge_echo(window_ack_echo)
    );

    toggle_req offer_pair (
        .clk(clk_bb), .rst(rst_bb),
        .start(offer_start), .ready(offer_ready), .done(offer_done), .error(),
        .request_toggle(offer_toggle), .request_in_reset(offer_in_reset), .request_echo(offer_echo),
        .acknowledge_toggle(offer_ack_toggle), .acknowledge_in_reset(offer_ack_in_reset),
        .acknowledge_echo(offer_ack_echo)
    );

    // Entry in progress
    logic [2:0]  cursor [8] = '{'0, '0, '0, '0, '0, '0, '0, '0};
    logic [15:0] entry_offset = '0;
    logic [2:0]  first_branch, next_branch = '0;

    // Look the offset up in two steps
    // The branch and cursor change only at a strobe, and the zero flag and
    // the advanced cursor are ready three cycles later, in time for the
    // decision and the step of the next one.
    logic [2:0] entry_cursor = '0, cursor_advance = '0;
    logic       offset_zero = 1'b0;

    always_ff @(posedge clk_bb) begin
        entry_cursor   <= cursor[branch];
        entry_offset   <= offsets[16*entry_cursor +: 16];
        offset_zero    <= offsets[16*entry_cursor +: 16] == '0;
        cursor_advance <= entry_cursor + 3'd1 == offset_count[2:0] || offset_count == 4'd1
                          ? 3'd0 : entry_cursor + 3'd1;
    end

    always_comb begin
        first_branch = 3'd0;
        for (int b = 7; b >= 0; b--)
            if (branches[b]) first_branch = 3'(b);
    end

    always_ff @(posedge clk_bb) begin
        next_branch <= branch;
        for (int step = 7; step >= 1; step--)
            if (branches[3'(branch + 3'(step))]) next_branch <= 3'(branch + 3'(step));
    end

    // Buffer owners
    logic [1:0] buffer_state [2] = '{FREE, FREE};
    logic       window_busy = 1'b0, window_owner = 1'b0, offer_busy = 1'b0;
    logic [1:0] free;
    logic       free_buffer, first_full = 1'b0;
    logic [2:0] buffer_branch [2] = '{'0, '0};

    for (genvar k = 0; k < 2; k++) begin : owner
        assign free[k] = buffer_state[k] == FREE && !(window_busy && window_owner == k[0]);
    end

    assign free_buffer = free[0] ? 1'b0 : 1'b1;

    // Conditions seen at each strobe
    // The counters change only at strobes, which come four or more cycles
    // apart, so their comparisons are registered in between.
    logic select_seen, ports_up, wake_due = 1'b0, remaining_zero = 1'b0;
    logic timer_due = 1'b0, fill_full = 1'b0, fill_expired = 1'b0, meta_done, window_over, window_lost;
    logic [15:0] remaining = '0, wakes = '0;
    logic [9:0]  timer_low = '0;
    logic [15:0] timer_high = '0;
    logic [13:0] fill_count = '0;
    logic        select_valid = 1'b0, select_flip = 1'b0;

    assign select_seen = obs_select_seen == obs_select_toggle && !select_flip;
    assign ports_up    = window_ready && (offer_ready || offer_busy);

    always_ff @(posedge clk_bb) begin
        wake_due       <= wakes == wake_number - 16'd1;
        remaining_zero <= remaining == '0;
        timer_due      <= timeout != '0 && timer_low == 10'd1023 && timer_high == timeout - 16'd1;
        fill_full      <= fill_count >= 14'(LENGTH - 1);
        fill_expired   <= fill_count >= 14'(FILL_TIMEOUT - 1);
    end

    // Decide the step in the cycle before its strobe
    // The strobes come four or more cycles apart, so between a decision and
    // its strobe the state changes only by a start or stop, which the
    // decision takes as done. The select acknowledge is looked at again in
    // the strobe cycle, because the converter side may answer just then.
    state_t     plan_state;
    logic       plan_valid;

    always_comb begin
        plan_state = state;
        plan_valid = select_valid;
        if (stop) begin
            plan_state = STOPPED;
        end else if (start && state == STOPPED) begin
            plan_state = SELECT;
            plan_valid = 1'b0;
        end
    end

    // Mark the branch whose next wake completes the count
    // The decision is worked out for both values of the wake flag, and the
    // flag of the sample only picks one, because it arrives with the strobe.
    logic [7:0] wake_mask = '0;
    logic       wake_hit;

    always_ff @(posedge clk_bb) begin
        for (int b = 0; b < 8; b++) wake_mask[b] <= branch == 3'(b) && !on_previous[b] && wake_due;
    end

    assign wake_hit = |(seq_on & wake_mask);

    state_t     step_state [2];
    logic [1:0] step_trigger, step_finish, step_cancel, step_skip, step_go, step_move;
    logic [1:0] step_load, step_end;
    logic [2:0] step_reason [2];

    always_comb begin
        for (int hit = 0; hit < 2; hit++) begin
            step_state[hit]   = plan_state;
            step_trigger[hit] = 1'b0;
            step_finish[hit]  = 1'b0;
            step_cancel[hit]  = 1'b0;
            step_skip[hit]    = 1'b0;
            step_go[hit]      = 1'b0;
            step_move[hit]    = 1'b0;
            step_reason[hit]  = '0;
            case (plan_state)
                SELECT:
                    if (armed && locked && |free && ports_up) begin
                        step_go[hit]   = plan_valid && obs_select == branch;
                        step_move[hit] = !step_go[hit];
                    end
                SETTLE, WAIT, OFFSET:
                    if (!armed || !locked) begin
                        step_state[hit] = SELECT;
                    end else if (plan_state == SETTLE && !remaining_zero) begin
                        step_state[hit] = SETTLE;
                    end else if (plan_state == OFFSET || hit == 1) begin
                        if (plan_state == OFFSET && !remaining_zero) begin
                            step_state[hit] = OFFSET;
                        end else if (plan_state != OFFSET && !offset_zero) begin
                            step_state[hit] = OFFSET;
                        end else if (!window_ready) begin
                            step_skip[hit]   = 1'b1;
                            step_reason[hit] = REASON_PORT_DOWN;
                        end else begin
                            step_trigger[hit] = 1'b1;
                            step_state[hit]   = FILL;
                        end
                    end else begin
                        step_state[hit] = WAIT;
                        if (timer_due) begin
                            step_skip[hit]   = 1'b1;
                            step_reason[hit] = REASON_TIMEOUT;
                        end
                    end
                FILL:
                    if (!armed) begin
                        step_cancel[hit] = 1'b1;
                        step_reason[hit] = REASON_TRIP;
                    end else if (window_over && window_lost) begin
                        step_cancel[hit] = 1'b1;
                        step_reason[hit] = REASON_LOST;
                    end else if (window_over && meta_done && fill_full) begin
                        step_finish[hit] = 1'b1;
                    end else if (fill_expired) begin
                        step_cancel[hit] = 1'b1;
                        step_reason[hit] = REASON_FILL;
                    end
                default: ;
            endcase
            step_end[hit]  = step_finish[hit] || step_cancel[hit] || step_skip[hit];
            if (step_end[hit]) step_state[hit] = SELECT;
            step_load[hit] = step_state[hit] == OFFSET &&
                             (plan_state == WAIT || (plan_state == SETTLE && remaining_zero));
        end
    end

    // Hold the decision for the strobe
    state_t     next_state = STOPPED;
    logic       trigger = 1'b0, finish = 1'b0, cancel = 1'b0, skip = 1'b0, go = 1'b0, move = 1'b0, disarmed = 1'b0, load_offset = 1'b0;
    logic       stepping = 1'b0, ending = 1'b0;
    logic [2:0] reason = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            next_state  <= STOPPED;
            trigger     <= 1'b0;
            finish      <= 1'b0;
            cancel      <= 1'b0;
            skip        <= 1'b0;
            go          <= 1'b0;
            move        <= 1'b0;
            disarmed    <= 1'b0;
            load_offset <= 1'b0;
            stepping    <= 1'b0;
            ending      <= 1'b0;
            reason      <= '0;
        end else begin
            next_state  <= step_state[wake_hit];
            trigger     <= step_trigger[wake_hit];
            finish      <= step_finish[wake_hit];
            cancel      <= step_cancel[wake_hit];
            skip        <= step_skip[wake_hit];
            go          <= step_go[wake_hit];
            move        <= step_move[wake_hit];
            disarmed    <= !armed;
            load_offset <= step_load[wake_hit];
            stepping    <= plan_state != STOPPED;
            ending      <= step_end[wake_hit];
            reason      <= step_reason[wake_hit];
        end
    end

    // Start a capture at its trigger strobe
    // A stop in the strobe cycle replaces the step, so no capture starts.
    logic capture_start;

    assign capture_start = strobe && trigger && !stop;

    // Schedule state
    logic [2:0] last_reason = '0, last_cancel_branch = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            state               <= STOPPED;
            branch              <= '0;
            select_valid        <= 1'b0;
            select_flip         <= 1'b0;
            obs_select          <= '0;
            obs_select_toggle   <= 1'b0;
            remaining           <= '0;
            wakes               <= '0;
            timer_low           <= '0;
            timer_high          <= '0;
            fill_count          <= '0;
            started             <= '0;
            filled              <= '0;
            cancelled           <= '0;
            skipped             <= '0;
            last_reason         <= '0;
            last_cancel_branch  <= '0;
            capture_last_branch <= '0;
            capture_toggle      <= 1'b0;
            for (int b = 0; b < 8; b++) cursor[b] <= '0;
        end else begin
            // Send the select a cycle after its value
            if (select_flip) begin
                obs_select_toggle <= !obs_select_toggle;
                select_flip       <= 1'b0;
            end

            if (stop) begin
                if (state == FILL) begin
                    cancelled          <= cancelled + 16'd1;
                    last_reason        <= REASON_STOP;
                    last_cancel_branch <= branch;
                end
                state <= STOPPED;
            end else if (start && state == STOPPED) begin
                state        <= SELECT;
                branch       <= first_branch;
                select_valid <= 1'b0;
                started      <= '0;
                filled       <= '0;
                cancelled    <= '0;
                skipped      <= '0;
                last_reason  <= '0;
                for (int b = 0; b < 8; b++) cursor[b] <= '0;
            end else if (strobe && stepping) begin
                if (go && select_seen) state <= SETTLE;
                else                   state <= next_state;

                // Move the select when it is not yet on the branch
                if (move && select_seen) begin
                    obs_select   <= branch;
                    select_valid <= 1'b1;
                    select_flip  <= 1'b1;
                end
                if (disarmed) select_valid <= 1'b0;

                // Count the settle, the wakes, the timeout and the offset
                if (state == SELECT) remaining <= settle;
                else if (load_offset) remaining <= entry_offset - 16'd1;
                else if (!remaining_zero) remaining <= remaining - 16'd1;

                if (state == SETTLE && !remaining_zero) begin
                    wakes      <= '0;
                    timer_low  <= '0;
                    timer_high <= '0;
                end else if (state == SETTLE || state == WAIT) begin
                    if (wake) wakes <= wakes + 16'd1;
                    timer_low <= timer_low + 10'd1;
                    if (timer_low == 10'd1023) timer_high <= timer_high + 16'd1;
                end
                if (state == SELECT) begin
                    wakes      <= '0;
                    timer_low  <= '0;
                    timer_high <= '0;
                end

                if (trigger) fill_count <= '0;
                else if (state == FILL) fill_count <= fill_count + 14'd1;

                // Count the outcome and go on to the next branch
                if (trigger) started <= started + 16'd1;
                if (finish) begin
                    filled              <= filled + 16'd1;
                    capture_last_branch <= branch;
                    capture_toggle      <= !capture_toggle;
                end
                if (cancel) cancelled <= cancelled + 16'd1;
                if (skip)   skipped <= skipped + 16'd1;
                if (cancel || skip) begin
                    last_reason        <= reason;
                    last_cancel_branch <= branch;
                end
                if (ending) begin
                    cursor[branch] <= cursor_advance;
                    branch <= next_branch;
                end
            end
        end
    end

    assign running = state != STOPPED;

    // Capture in progress
    logic        filling = 1'b0, fill_step = 1'b0, referencing = 1'b0, window_pending = 1'b0;
    logic        fill_buffer = 1'b0;
    logic [11:0] reference_count = '0;
    logic [7:0]  commits = '0;
    logic [15:0] sequence_number = '0, capture_wake = '0, capture_offset = '0;
    logic [2:0]  capture_branch = '0;

    // Mirror the fill step in a flop of its own for the swap hold
    // A second copy serves the window and meta logic here, because the swap
    // hold pulls the first one towards the branch units.
    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)                                   filling <= 1'b0;
        else if (stop || (start && state == STOPPED)) filling <= 1'b0;
        else if (strobe && stepping)                  filling <= next_state == FILL;
    end

    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)                                   fill_step <= 1'b0;
        else if (stop || (start && state == STOPPED)) fill_step <= 1'b0;
        else if (strobe && stepping)                  fill_step <= next_state == FILL;
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            referencing     <= 1'b0;
            reference_count <= '0;
            fill_buffer     <= 1'b0;
            window_pending  <= 1'b0;
        end else begin
            if (capture_start) begin
                referencing     <= 1'b1;
                reference_count <= 12'd1;
                fill_buffer     <= free_buffer;
                window_pending  <= 1'b1;
            end else if (stop || (strobe && next_state != FILL)) begin
                referencing <= 1'b0;
            end else if (strobe && referencing) begin
                reference_count <= reference_count + 12'd1;
                if (reference_count == 12'(LENGTH - 1)) referencing <= 1'b0;
            end
            if (window_done) window_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk_bb) begin
        if (capture_start) begin
            commits         <= host_commit_count[8*branch +: 8];
            sequence_number <= started;
            capture_wake    <= wake_number;
            capture_offset  <= entry_offset;
            capture_branch  <= branch;
        end
    end

    // Note the end of the observation window of this capture
    // The decision also sees an end that arrives in the cycle before the
    // strobe, as it would in the strobe cycle itself.
    logic window_arrival, window_over_held = 1'b0, window_lost_held = 1'b0;

    assign window_arrival = window_done && window_pending && fill_step;
    assign window_over    = window_over_held || window_arrival;
    assign window_lost    = window_arrival ? window_error || window_failed : window_lost_held;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            window_over_held <= 1'b0;
            window_lost_held <= 1'b0;
        end else if (capture_start) begin
            window_over_held <= 1'b0;
            window_lost_held <= 1'b0;
        end else if (window_arrival) begin
            window_over_held <= 1'b1;
            window_lost_held <= window_error || window_failed;
        end
    end

    // Open the observation window with the first reference sample
    assign window_start = capture_start;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            window_busy  <= 1'b0;
            window_owner <= 1'b0;
        end else begin
            if (window_start && window_ready) begin
                window_busy  <= 1'b1;
                window_owner <= free_buffer;
            end else if (window_done) begin
                window_busy <= 1'b0;
            end
        end
    end

    // Keep the window bundle out of the clk_bb reset
    // clk_obs may be taking it when the reset comes, so it changes only
    // with the request toggle.
    always_ff @(posedge clk_bb) begin
        if (window_start && window_ready) begin
            window_buffer    <= free_buffer;
            window_pre_delay <= pre_delay;
        end
    end

    // Hold the branch's swap from the sample after the first reference sample
    // The outputs to the branches come from registered terms only, so the
    // placer can put each of these flops next to its branch unit.
    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) swap_hold <= '0;
        else        swap_hold <= filling ? 8'(1) << branch : 8'd0;
    end

    // Take the snapshot in the cycle after the first strobe
    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) snapshot_take <= '0;
        else        snapshot_take <= capture_start ? 8'(1) << branch : 8'd0;
    end

    // Write each reference word once its bank is known
    // The bank flag of the sample is the one shown two cycles after the
    // strobe. It passes the input register, so the word waits one cycle more.
    logic        stage_valid [4] = '{'0, '0, '0, '0};
    logic [34:0] stage_word [4];
    logic [11:0] stage_index [4];

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            for (int k = 0; k < 4; k++) stage_valid[k] <= 1'b0;
        end else begin
            stage_valid[0] <= strobe && (trigger || (referencing && next_state == FILL)) && !stop;
            for (int k = 1; k < 4; k++) stage_valid[k] <= stage_valid[k-1];
        end
    end

    always_ff @(posedge clk_bb) begin
        stage_word[0]  <= {sample_start, permit[branch], on[branch], x_q, x_i};
        stage_index[0] <= trigger ? 12'd0 : reference_count;
        for (int k = 1; k < 4; k++) begin
            stage_word[k]  <= stage_word[k-1];
            stage_index[k] <= stage_index[k-1];
        end
    end

    logic stage_bank = 1'b0;

    always_ff @(posedge clk_bb) begin
        stage_bank <= bank_seen[branch];
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) reference_write <= 1'b0;
        else        reference_write <= stage_valid[3];
    end

    always_ff @(posedge clk_bb) begin
        reference_address <= {fill_buffer, stage_index[3]};
        reference_data    <= {stage_bank, stage_word[3]};
    end

    // Copy the parameter set, then the snapshot, then the fixed words
    typedef enum logic [2:0] {META_IDLE, META_COPY, META_DRAIN, META_SNAP, META_FIXED, META_DONE} meta_t;

    meta_t       meta_state = META_IDLE;
    logic [5:0]  copy_word = '0;
    logic [4:0]  meta_count = '0;
    logic [COPY_DELAY:0] copy_line;
    logic [5:0]  copy_granted = '0;
    logic [5:0]  copy_index [0:COPY_LATENCY];

    assign copy_line[0] = copy_request && copy_grant;
    initial copy_line[COPY_DELAY:1] = '0;

    // Count the last fixed word as done, so the decision before the strobe
    // sees what the strobe cycle would
    assign meta_done = meta_state == META_DONE || (meta_state == META_FIXED && meta_count == 5'd4);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            meta_state       <= META_IDLE;
            copy_request     <= 1'b0;
            copy_word        <= '0;
            meta_count       <= '0;
            snapshot_address <= '0;
        end else begin
            if (!fill_step && meta_state != META_IDLE && !capture_start) begin
                meta_state   <= META_IDLE;
                copy_request <= 1'b0;
            end else begin
                case (meta_state)
                    META_IDLE:
                        if (capture_start) begin
                            meta_state   <= META_COPY;
                            copy_request <= 1'b1;
                            copy_word    <= '0;
                        end
                    META_COPY:
                        if (copy_grant) begin
                            copy_word <= copy_word + 6'd1;
                            if (copy_word == 6'd63) begin
                                copy_request <= 1'b0;
                                meta_state   <= META_DRAIN;
                            end
                        end
                    // The last words may still be in the input and select
                    // registers, and they are written before the first
                    // snapshot word
                    META_DRAIN:
                        if (copy_line[COPY_DELAY-1:1] == '0) begin
                            meta_state <= META_SNAP;
                            meta_count <= '0;
                        end
                    // The copy takes more than 64 cycles, so the snapshot
                    // (valid 24 cycles after the take) is ready by now.
                    META_SNAP: begin
                        snapshot_address <= meta_count > 5'd10 ? 4'd10 : meta_count[3:0];
                        meta_count       <= meta_count + 5'd1;
                        if (meta_count == 5'(11 + SNAPSHOT_DELAY)) begin
                            meta_state <= META_FIXED;
                            meta_count <= '0;
                        end
                    end
                    META_FIXED: begin
                        meta_count <= meta_count + 5'd1;
                        if (meta_count == 5'd4) meta_state <= META_DONE;
                    end
                    default: ;
                endcase
            end
        end
    end

    assign copy_address = {1'b1, copy_word};

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) copy_line[COPY_DELAY:1] <= '0;
        else        copy_line[COPY_DELAY:1] <= copy_line[COPY_DELAY-1:0];
    end

    always_ff @(posedge clk_bb) begin
        copy_granted  <= copy_word;
        copy_index[0] <= copy_granted;
        for (int i = 1; i <= COPY_LATENCY; i++) copy_index[i] <= copy_index[i-1];
    end

    // Pick the words of the captured branch
    // Each select has its own copy of the branch number, so that the copies
    // can be placed apart next to their multiplexers.
    logic [2:0]  param_branch = '0, snapshot_branch = '0;
    logic [17:0] param_selected = '0;
    logic [39:0] snapshot_selected = '0;

    (* keep *)
    always_ff @(posedge clk_bb) begin
        if (capture_start) param_branch <= branch;
    end

    (* keep *)
    always_ff @(posedge clk_bb) begin
        if (capture_start) snapshot_branch <= branch;
    end

    always_ff @(posedge clk_bb) begin
        param_selected    <= param_seen[18*param_branch +: 18];
        snapshot_selected <= snapshot_seen[40*snapshot_branch +: 40];
    end

    // Write the meta words
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) meta_write <= 1'b0;
        else        meta_write <= copy_line[COPY_DELAY] ||
                                  (meta_state == META_SNAP && meta_count > 5'(SNAPSHOT_DELAY)) ||
                                  meta_state == META_FIXED;
    end

    always_ff @(posedge clk_bb) begin
        if (copy_line[COPY_DELAY]) begin
            meta_address <= {fill_buffer, 1'b0, copy_index[COPY_LATENCY]};
            meta_data    <= {22'd0, param_selected};
        end else if (meta_state == META_SNAP) begin
            meta_address <= {fill_buffer, 7'd64 + 7'(meta_count) - 7'(SNAPSHOT_DELAY + 1)};
            meta_data    <= snapshot_selected;
        end else begin
            meta_address <= {fill_buffer, 7'd75 + 7'(meta_count)};
            case (meta_count)
                5'd0:    meta_data <= {37'd0, capture_branch};
                5'd1:    meta_data <= {32'd0, commits};
                5'd2:    meta_data <= {24'd0, capture_wake};
                5'd3:    meta_data <= {24'd0, capture_offset};
                default: meta_data <= {24'd0, sequence_number};
            endcase
        end
    end

    // Hand full buffers to the engine in the order they filled
    logic offer_next;

    assign offer_next = buffer_state[first_full] == FULL ? first_full : !first_full;
    assign offer_start = !offer_busy && offer_ready && (buffer_state[0] == FULL || buffer_state[1] == FULL);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            buffer_state[0]  <= FREE;
            buffer_state[1]  <= FREE;
            first_full       <= 1'b0;
            offer_busy       <= 1'b0;
            buffer_branch[0] <= '0;
            buffer_branch[1] <= '0;
        end else begin
            if (capture_start) begin
                buffer_state[free_buffer]  <= FILLING;
                buffer_branch[free_buffer] <= branch;
            end
            if (strobe && finish) begin
                buffer_state[fill_buffer] <= FULL;
                if (buffer_state[!fill_buffer] != FULL) first_full <= fill_buffer;
            end
            if (strobe && cancel) buffer_state[fill_buffer] <= FREE;
            if (stop && state == FILL) buffer_state[fill_buffer] <= FREE;
            if (offer_start) begin
                offer_busy                <= 1'b1;
                buffer_state[offer_next]  <= FITTING;
            end else if (offer_done) begin
                offer_busy                 <= 1'b0;
                buffer_state[offer_buffer] <= FREE;
            end
        end
    end

    // Keep the offer bundle out of the clk_bb reset
    // The engine reads it directly while it owns the buffer, so it changes
    // only with the offer toggle.
    always_ff @(posedge clk_bb) begin
        if (offer_start) begin
            offer_buffer <= offer_next;
            offer_branch <= buffer_branch[offer_next];
        end
    end

    // Status word
    assign status = {5'd0, last_reason, 1'b0, last_cancel_branch, 1'b0, capture_last_branch,
                     buffer_state[1], buffer_state[0], 2'd0, locked, select_seen,
                     1'b0, branch, state, running};

endmodule
