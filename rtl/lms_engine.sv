// LMS adaptation engine

module lms_engine (
    input  logic           clk_lms,
    input  logic           rst_lms,

    input  logic           reg_read,
    input  logic           reg_write,
    input  logic [11:0]    reg_address,
    input  logic [31:0]    reg_write_data,
    output logic [31:0]    reg_read_data,
    output logic [1:0]     reg_response,

    input  logic           fit_ready,
    input  logic           fit_buffer,
    output logic           fit_release = 1'b0,
    output logic [11:0]    fit_address,
    input  logic [35:0]    fit_reference,
    input  logic [23:0]    fit_observation,
    output logic [6:0]     fit_meta_address,
    input  logic [39:0]    fit_meta,
    input  logic [2:0]     fit_branch,

    input  logic           clk_bb,
    input  logic           rst_bb,
    output logic [7:0]     lms_param_write,
    output logic [5:0]     lms_param_address,
    output logic [17:0]    lms_param_data,
    output logic [7:0]     lms_param_commit,
    input  logic [7:0]     lms_refused,
    input  logic [8*8-1:0] host_commit_count,
    output logic           lms_writer_up,

    output logic           fit_toggle,
    output logic [2:0]     fit_last_branch,
    output logic [2:0]     fit_last_status
);

    localparam logic [2:0] OK            = 3'd0;
    localparam logic [2:0] FEW_SAMPLES   = 3'd3;
    localparam logic [2:0] OUT_OF_RANGE  = 3'd4;
    localparam logic [2:0] WRITE_REFUSED = 3'd6;
    localparam logic [2:0] DROPPED       = 3'd7;

    // Register file
    logic [17:0] target_gain;
    logic [31:0] power_threshold;
    logic [1:0]  decimation, relaxation_shift;
    logic [3:0]  forget_shift, residual_shift;
    logic [5:0]  ridge_shift;
    logic [7:0]  sweeps, clear;
    logic [2:0]  position_shift;
    logic [11:0] min_samples;
    logic [16:0] limit_w0, limit_wk;
    logic [12:0] track_length;

    logic               fitting, writing, result_write = 1'b0, result_busy, empty = 1'b0;
    logic [2:0]         branch = '0, status = '0;
    logic signed [13:0] position = '0, capture_position = '0;
    logic [12:0]        used = '0;
    logic [63:0]        error = '0, target_energy = '0;
    logic [31:0]        cycles = '0;

    lms_regs registers (
        .clk(clk_lms), .rst(rst_lms),
        .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data), .reg_response(reg_response),
        .target_gain(target_gain), .power_threshold(power_threshold), .decimation(decimation),
        .forget_shift(forget_shift), .ridge_shift(ridge_shift), .sweeps(sweeps),
        .relaxation_shift(relaxation_shift), .position_shift(position_shift),
        .min_samples(min_samples), .residual_shift(residual_shift), .limit_w0(limit_w0),
        .limit_wk(limit_wk), .track_length(track_length), .clear(clear), .fitting(fitting),
        .writing(writing), .fit_branch(branch), .result_write(result_write), .result_empty(empty),
        .result_branch(branch),
        .result_status(status), .result_position(position),
        .result_capture_position(capture_position), .result_used(used), .result_error(error),
        .result_target_energy(target_energy), .result_cycles(cycles), .result_busy(result_busy));

    // Settings of the fit in flight
    // Every setting is taken when the engine takes a buffer, so a register
    // write during a fit applies from the next one.
    logic [17:0] fit_target_gain = '0;
    logic [31:0] fit_power_threshold = '0;
    logic [1:0]  fit_decimation = '0, fit_relaxation_shift = '0;
    logic [3:0]  fit_forget_shift = '0, fit_residual_shift = '0;
    logic [5:0]  fit_ridge_shift = '0;
    logic [7:0]  fit_sweeps = '0;
    logic [2:0]  fit_position_shift = '0;
    logic [11:0] fit_min_samples = '0;
    logic [16:0] fit_limit_w0 = '0, fit_limit_wk = '0;
    logic [12:0] fit_track_length = '0;
    logic        take;

    always_ff @(posedge clk_lms) begin
        if (take) begin
            fit_target_gain      <= target_gain;
            fit_power_threshold  <= power_threshold;
            fit_decimation       <= decimation;
            fit_relaxation_shift <= relaxation_shift;
            fit_forget_shift     <= forget_shift;
            fit_residual_shift   <= residual_shift;
            fit_ridge_shift      <= ridge_shift;
            fit_sweeps           <= sweeps;
            fit_position_shift   <= position_shift;
            fit_min_samples      <= min_samples;
            fit_limit_w0         <= limit_w0;
            fit_limit_wk         <= limit_wk;
            fit_track_length     <= track_length;
        end
    end

    // Replay, alignment and accumulation
    logic               front_start = 1'b0, front_abort = 1'b0, front_busy, front_done;
    logic [2:0]         front_status, front_branch;
    logic [12:0]        front_used;
    logic [63:0]        front_error, front_target_energy, acc_data;
    logic [5:0]         front_peak;
    logic signed [13:0] front_coarse, front_capture_position, front_position;
    logic [11:0]        front_fit_address;
    logic [6:0]         front_meta_address, acc_address;

    lms_front front (
        .clk_lms(clk_lms), .rst_lms(rst_lms),
        .target_gain(fit_target_gain), .power_threshold(fit_power_threshold),
        .decimation(fit_decimation), .position_shift(fit_position_shift),
        .min_samples(fit_min_samples), .residual_shift(fit_residual_shift),
        .track_length(fit_track_length), .clear(clear), .start(front_start), .abort(front_abort),
        .busy(front_busy), .done(front_done), .status(front_status), .branch(front_branch),
        .used(front_used), .error(front_error), .target_energy(front_target_energy), .peak(front_peak),
        .coarse(front_coarse), .capture_position(front_capture_position),
        .position(front_position), .fit_address(front_fit_address),
        .fit_meta_address(front_meta_address), .fit_reference(fit_reference),
        .fit_observation(fit_observation), .fit_meta(fit_meta), .acc_address(acc_address),
        .acc_data(acc_data));

    // Sums and solve
    logic        fold_start = 1'b0, fold_busy, fold_done;
    logic        solve_start = 1'b0, solve_stop = 1'b0, solve_busy, solve_done, no_fit, out_of_range;
    logic        weight_load = 1'b0;
    logic [4:0]  weight_index = '0, result_index = '0;
    logic [17:0] weight_value = '0, result_weight;
    logic [9:0]  solve_read_address, solve_write_address;
    logic [63:0] solve_read_data, solve_write_data;
    logic        solve_write;

    lms_sums sums (
        .clk(clk_lms), .rst(rst_lms), .clear(clear), .fold_start(fold_start), .fold_abort(1'b0),
        .fold_branch(branch), .forget_shift(fit_forget_shift), .fold_busy(fold_busy),
        .fold_done(fold_done), .acc_address(acc_address), .acc_data(acc_data),
        .solve_branch(branch), .solve_read_address(solve_read_address),
        .solve_read_data(solve_read_data), .solve_write(solve_write),
        .solve_write_address(solve_write_address), .solve_write_data(solve_write_data));

    lms_solve solver (
        .clk(clk_lms), .rst(rst_lms), .start(solve_start), .stop(solve_stop), .branch(branch),
        .ridge_shift(fit_ridge_shift), .sweeps(fit_sweeps),
        .relaxation_shift(fit_relaxation_shift), .limit_w0(fit_limit_w0),
        .limit_wk(fit_limit_wk), .weight_load(weight_load), .weight_index(weight_index),
        .weight_value(weight_value), .busy(solve_busy), .done(solve_done), .no_fit(no_fit),
        .out_of_range(out_of_range), .result_index(result_index), .result_weight(result_weight),
        .read_address(solve_read_address), .read_data(solve_read_data), .write(solve_write),
        .write_address(solve_write_address), .write_data(solve_write_data));

    // Bank writer
    logic        word_write = 1'b0, write_start = 1'b0, write_busy, write_done, write_refused;
    logic [5:0]  word_address = '0;
    logic [17:0] word_data = '0;
    logic [7:0]  commits = '0;

    lms_bank_writer writer (
        .clk_lms(clk_lms), .rst_lms(rst_lms), .word_write(word_write),
        .word_address(word_address), .word_data(word_data), .start(write_start),
        .branch(branch), .commits(commits), .busy(write_busy), .done(write_done),
        .refused(write_refused), .clk_bb(clk_bb), .rst_bb(rst_bb),
        .lms_param_write(lms_param_write), .lms_param_commit(lms_param_commit),
        .lms_param_address(lms_param_address), .lms_param_data(lms_param_data),
        .lms_refused(lms_refused), .host_commit_count(host_commit_count),
        .writer_up(lms_writer_up));

    // Keep a parameter copy word as the bank holds its field
    // Words that carry no field are written as zero, and field bits above
    // their width are dropped, as the model's word layout does.
    function automatic logic [17:0] bank_word(input logic [5:0] address, input logic [17:0] copy);
        if (address <= 6'd9 || address == 6'd32)                    return {1'b0, copy[16:0]};
        if ((address >= 6'd16 && address <= 6'd25) || address == 6'd33) return {13'd0, copy[4:0]};
        if (address >= 6'd40 && address <= 6'd59)                   return copy;
        return '0;
    endfunction

    // Remember the end of the fold, which may come while the copy runs
    logic fold_done_seen = 1'b0;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms)         fold_done_seen <= 1'b0;
        else if (fold_start) fold_done_seen <= 1'b0;
        else if (fold_done)  fold_done_seen <= 1'b1;
    end

    // Step through a fit
    typedef enum logic [3:0] {
        IDLE, DROP, FRONT, COPY, FOLD, SOLVE, WEIGHTS, WRITE, REPORT
    } phase_t;

    phase_t     phase = IDLE;
    logic [6:0] copy_count = '0;
    logic [7:0] drop_pending = '0;
    logic       dropped = 1'b0;
    logic [3:0] settle = '0;
    logic [2:0] front_result = '0;

    assign fitting = phase != IDLE && phase != DROP;
    assign writing = write_busy;
    assign take    = phase == IDLE && settle == 4'd0 && fit_ready && !drop_pending[fit_branch]
                     && !clear[fit_branch];

    // Pass the capture ports to the front while it runs
    assign fit_address      = front_fit_address;
    assign fit_meta_address = phase == COPY ? copy_count : front_meta_address;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            phase            <= IDLE;
            branch           <= '0;
            status           <= '0;
            dropped          <= 1'b0;
            drop_pending     <= '0;
            settle           <= '0;
            copy_count       <= '0;
            commits          <= '0;
            cycles           <= '0;
            fit_release      <= 1'b0;
            front_start      <= 1'b0;
            front_abort      <= 1'b0;
            front_result     <= '0;
            fold_start       <= 1'b0;
            solve_start      <= 1'b0;
            solve_stop       <= 1'b0;
            weight_load      <= 1'b0;
            weight_index     <= '0;
            weight_value     <= '0;
            word_write       <= 1'b0;
            word_address     <= '0;
            word_data        <= '0;
            write_start      <= 1'b0;
            result_index     <= '0;
            result_write     <= 1'b0;
            empty            <= 1'b0;
            position         <= '0;
            capture_position <= '0;
            used             <= '0;
            error            <= '0;
            target_energy    <= '0;
        end else begin
            fit_release  <= 1'b0;
            front_start  <= 1'b0;
            front_abort  <= 1'b0;
            fold_start   <= 1'b0;
            solve_start  <= 1'b0;
            solve_stop   <= 1'b0;
            weight_load  <= 1'b0;
            word_write   <= 1'b0;
            write_start  <= 1'b0;
            result_write <= 1'b0;
            if (phase != IDLE)
                cycles <= cycles + 32'd1;

            // Drop the fit of a cleared branch in any step before the write
            if (fitting && phase != WRITE && phase != REPORT && clear[branch])
                dropped <= 1'b1;

            // Drop the fit whose buffer a clk_bb reset freed. The offer
            // stays pending until the release at the end of the copy, so a
            // low fit_ready before then means the capture side was reset.
            if ((phase == FRONT || phase == COPY) && !fit_ready)
                dropped <= 1'b1;

            // Mark cleared branches while a fit runs, because the capture
            // shows only one buffer and a full one may wait behind it
            if (phase != IDLE)
                drop_pending <= drop_pending | clear;
            if (fit_release)
                settle <= 4'd15;
            else if (settle != 4'd0)
                settle <= settle - 4'd1;

            case (phase)
                // Take or drop the waiting buffer, settled after a release
                IDLE: begin
                    cycles   <= '0;
                    dropped  <= 1'b0;
                    if (settle == 4'd0 && !fit_ready) begin
                        drop_pending <= '0;
                    end else if (settle == 4'd0) begin
                        branch <= fit_branch;
                        if (drop_pending[fit_branch] || clear[fit_branch]) begin
                            fit_release <= 1'b1;
                            phase       <= DROP;
                        end else begin
                            front_start <= 1'b1;
                            phase       <= FRONT;
                        end
                        drop_pending <= '0;
                    end
                end

                // Report zero results, and keep the last front results
                // while the register file stores them
                DROP: begin
                    status <= DROPPED;
                    empty  <= 1'b1;
                    phase  <= REPORT;
                end

                FRONT: begin
                    if ((clear[branch] || !fit_ready) && !dropped)
                        front_abort <= 1'b1;
                    if (front_done) begin
                        empty            <= 1'b0;
                        position         <= front_position;
                        capture_position <= front_capture_position;
                        used             <= front_used;
                        error            <= front_error;
                        target_energy    <= front_target_energy;
                        front_result     <= front_status;
                        copy_count       <= '0;
                        if (dropped || clear[branch] || front_status != OK) begin
                            status      <= dropped || clear[branch] ? DROPPED : front_status;
                            fit_release <= 1'b1;
                            phase       <= REPORT;
                        end else begin
                            fold_start <= 1'b1;
                            phase      <= COPY;
                        end
                    end
                end

                // Copy the parameter set and the commit count
                COPY: begin
                    copy_count <= copy_count == 7'd63 ? 7'd76 : copy_count + 7'd1;
                    if (copy_count >= 7'd2 && copy_count <= 7'd63) begin
                        word_write   <= 1'b1;
                        word_address <= 6'(copy_count - 7'd2);
                        word_data    <= bank_word(6'(copy_count - 7'd2), fit_meta[17:0]);
                    end
                    if (copy_count == 7'd76) begin
                        word_write   <= 1'b1;
                        word_address <= 6'd62;
                        word_data    <= bank_word(6'd62, fit_meta[17:0]);
                    end
                    if (copy_count >= 7'd42 && copy_count <= 7'd61) begin
                        weight_load  <= 1'b1;
                        weight_index <= 5'(copy_count - 7'd42);
                        weight_value <= fit_meta[17:0];
                    end
                    if (copy_count == 7'd77) begin
                        word_write   <= 1'b1;
                        word_address <= 6'd63;
                        word_data    <= bank_word(6'd63, fit_meta[17:0]);
                    end
                    if (copy_count == 7'd78) begin
                        commits     <= fit_meta[7:0];
                        fit_release <= 1'b1;
                        phase       <= FOLD;
                    end
                end

                FOLD: begin
                    if (dropped || clear[branch]) begin
                        status <= DROPPED;
                        phase  <= REPORT;
                    end else if (fold_done_seen) begin
                        solve_start <= 1'b1;
                        phase       <= SOLVE;
                    end
                end

                SOLVE: begin
                    if (dropped || clear[branch]) begin
                        solve_stop <= 1'b1;
                        status     <= DROPPED;
                        phase      <= REPORT;
                    end else if (solve_done) begin
                        if (no_fit) begin
                            status <= FEW_SAMPLES;
                            phase  <= REPORT;
                        end else if (out_of_range) begin
                            status <= OUT_OF_RANGE;
                            phase  <= REPORT;
                        end else begin
                            result_index <= '0;
                            phase        <= WEIGHTS;
                        end
                    end
                end

                // Put the new weights over words 40 to 59, a cycle after each index
                WEIGHTS: begin
                    if (dropped || clear[branch]) begin
                        status <= DROPPED;
                        phase  <= REPORT;
                    end else begin
                        result_index <= result_index + 5'd1;
                        if (result_index != 5'd0) begin
                            word_write   <= 1'b1;
                            word_address <= 6'd39 + 6'(result_index);
                            word_data    <= result_weight;
                        end
                        if (result_index == 5'd20) begin
                            write_start <= 1'b1;
                            phase       <= WRITE;
                        end
                    end
                end

                // A clear during the bank write does not stop it
                WRITE: begin
                    if (write_done) begin
                        status <= write_refused ? WRITE_REFUSED : OK;
                        phase  <= REPORT;
                    end
                end

                // Hold the report while the register file stores the one
                // before. A waiting buffer that is dropped just after a fit
                // ends is reported three cycles later.
                REPORT: begin
                    if (!result_busy) begin
                        result_write <= 1'b1;
                        phase        <= IDLE;
                    end
                end

                default: phase <= IDLE;
            endcase
        end
    end

    // Signals of the front that the engine does not use
    logic unused;
    assign unused = ^{fit_buffer, front_busy, front_branch, front_peak, front_coarse, front_result,
                      fold_busy, solve_busy};

    // Report every fit to the event log
    // The report stays out of the clk_lms reset, because a toggle that the
    // reset cleared would read as one more fit.
    logic       report_toggle = 1'b0;
    logic [2:0] report_branch = '0;
    logic [2:0] report_status = '0;

    always_ff @(posedge clk_lms) begin
        if (phase == REPORT && !result_busy) begin
            report_toggle <= !report_toggle;
            report_branch <= branch;
            report_status <= status;
        end
    end

    assign fit_toggle      = report_toggle;
    assign fit_last_branch = report_branch;
    assign fit_last_status = report_status;

endmodule
