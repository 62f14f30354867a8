// Branch model replay

module lms_replay (
    input  logic               clk_lms,
    input  logic               rst_lms,
    input  logic               flush,

    input  logic               param_write,
    input  logic [5:0]         param_address,
    input  logic [17:0]        param_data,
    input  logic               state_write,
    input  logic [3:0]         state_address,
    input  logic [39:0]        state_data,

    input  logic               step,
    input  logic [13:0]        tag,
    input  logic               need,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic               on,
    input  logic               permit,
    output logic               accept,

    output logic               ready = 1'b0,
    input  logic               taken,
    output logic [13:0]        ready_tag = '0,
    output logic [9*17-1:0]    basis = '0,
    output logic signed [17:0] gain_i = '0,
    output logic signed [17:0] gain_q = '0,
    output logic signed [15:0] sent_i = '0,
    output logic signed [15:0] sent_q = '0,
    output logic               empty,

    input  logic               borrow,
    input  logic [6*18-1:0]    borrow_a,
    input  logic [6*18-1:0]    borrow_b,
    output logic [6*36-1:0]    borrow_product
);

    localparam logic [16:0] FULL_SCALE = 17'h1ffff;
    localparam logic [1:0]  MODE_STEP  = 2'd0;
    localparam logic [1:0]  MODE_ZERO  = 2'd1;
    localparam logic [1:0]  MODE_LOAD  = 2'd2;

    // Parameter copy, in distributed RAM
    logic [16:0]        mantissa [16];
    logic [4:0]         shift [16];
    logic signed [17:0] weight_i [16];
    logic signed [17:0] weight_q [16];
    logic [16:0]        quiescent = '0;
    logic [4:0]         power_shift = '0;

    always_ff @(posedge clk_lms) begin
        if (param_write && param_address[5:4] == 2'd0) mantissa[param_address[3:0]] <= param_data[16:0];
        if (param_write && param_address[5:4] == 2'd1) shift[param_address[3:0]]    <= param_data[4:0];
        if (param_write && param_address >= 6'd40 && param_address <= 6'd49)
            weight_i[4'(param_address - 6'd40)] <= param_data;
        if (param_write && param_address >= 6'd50 && param_address <= 6'd59)
            weight_q[4'(param_address - 6'd50)] <= param_data;
        if (param_write && param_address == 6'd32) quiescent   <= param_data[16:0];
        if (param_write && param_address == 6'd33) power_shift <= param_data[4:0];
    end

    // Beats of a four-cycle period. A sample moves one stage at the end of
    // beat 3, or later from beat 4 while the corrector cannot take it. An
    // empty replay waits in beat 4, so that a fit takes the same number of
    // cycles whenever it starts.
    logic [2:0] beat = 3'd4;
    logic       hold, advance;
    logic       corrector_free;

    logic               power_valid = 1'b0, heating_valid = 1'b0, states_valid = 1'b0;
    logic [13:0]        power_tag = '0, heating_tag = '0, states_tag = '0;
    logic               power_need = 1'b0, heating_need = 1'b0, states_need = 1'b0;
    logic signed [15:0] power_x_i = '0, power_x_q = '0, heating_x_i = '0, heating_x_q = '0, states_x_i = '0, states_x_q = '0;
    logic               power_on = 1'b0, heating_on = 1'b0, states_on = 1'b0;
    logic               power_permit = 1'b0, heating_permit = 1'b0, states_permit = 1'b0;
    logic               states_wake = 1'b0, last_on = 1'b0;

    assign hold    = states_valid && states_need && !corrector_free;
    assign advance = (beat == 3'd3 || beat == 3'd4) && !hold
                     && (step || power_valid || heating_valid || states_valid);
    assign accept  = advance && step && !flush;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            beat          <= 3'd4;
            power_valid   <= 1'b0;
            heating_valid <= 1'b0;
            states_valid  <= 1'b0;
        end else if (flush) begin
            beat          <= 3'd4;
            power_valid   <= 1'b0;
            heating_valid <= 1'b0;
            states_valid  <= 1'b0;
        end else begin
            if (advance)           beat <= '0;
            else if (beat == 3'd3) beat <= 3'd4;
            else if (beat != 3'd4) beat <= beat + 3'd1;
            if (advance) begin
                power_valid   <= step;
                heating_valid <= power_valid;
                states_valid  <= heating_valid;
            end
        end
    end

    // Move the samples down the stages
    always_ff @(posedge clk_lms) begin
        if (advance) begin
            power_tag      <= tag;
            power_need     <= need;
            power_x_i      <= sample_i;
            power_x_q      <= sample_q;
            power_on       <= on;
            power_permit   <= permit;
            heating_tag    <= power_tag;
            heating_need   <= power_need;
            heating_x_i    <= power_x_i;
            heating_x_q    <= power_x_q;
            heating_on     <= power_on;
            heating_permit <= power_permit;
            states_tag     <= heating_tag;
            states_need    <= heating_need;
            states_x_i     <= heating_x_i;
            states_x_q     <= heating_x_q;
            states_on      <= heating_on;
            states_permit  <= heating_permit;
            states_wake    <= heating_on && !last_on;
        end
        if (state_write && state_address == 4'd10)  last_on <= state_data[0];
        else if (advance && heating_valid)          last_on <= heating_on;
    end

    // Square the sample on beats 0 and 1
    logic signed [17:0] power_operand;
    logic signed [35:0] power_product;
    logic [30:0]        square_i = '0;
    logic [31:0]        power = '0, power_now, heating_power = '0;
    logic [32:0]        heating_wide;
    logic [16:0]        heating = '0, states_heating = '0;

    assign power_operand = beat == 3'd0 ? 18'(power_x_i) : 18'(power_x_q);

    lms_front_multiplier multiplier_power (
        .clk_lms(clk_lms), .a(borrow ? borrow_a[3*18 +: 18] : power_operand),
        .b(borrow ? borrow_b[3*18 +: 18] : power_operand), .product(power_product)
    );

    assign borrow_product[3*36 +: 36] = power_product;

    assign power_now    = 32'(square_i) + 32'(power_product[30:0]);
    assign heating_wide = 33'(quiescent) + 33'(heating_power >> power_shift);

    always_ff @(posedge clk_lms) begin
        if (beat == 3'd2) square_i <= power_product[30:0];
        if (beat == 3'd3) power    <= power_now;
        if (advance)      heating_power <= beat == 3'd3 ? power_now : power;
        if (beat == 3'd0) begin
            if (!heating_on)               heating <= '0;
            else if (|heating_wide[32:17]) heating <= FULL_SCALE;
            else                           heating <= heating_wide[16:0];
        end
        if (advance) states_heating <= heating;
    end

    // Step the states on three lanes: S1 to S4, S5 to S8, then S9 and S10
    logic [16:0] states_basis [10];
    logic [39:0] lane_state [3];
    logic [3:0]  lane_index [3];
    logic [16:0] lane_target [3];
    logic [1:0]  lane_mode [3];
    logic        lane_issue [3];
    logic        lane_write [3];
    logic [3:0]  lane_write_index [3];
    logic [39:0] lane_next [3];
    logic signed [35:0] lane_product [3];

    always_comb begin
        for (int l = 0; l < 3; l++) begin
            lane_index[l]  = l < 2 ? 4'(4 * l) + 4'(beat[1:0]) : 4'd8 + 4'(beat[0]);
            lane_issue[l]  = states_valid && beat <= 3'd3 && (l < 2 || beat <= 3'd1);
            lane_target[l] = states_heating;
            lane_mode[l]   = MODE_STEP;
        end
        if (beat == 3'd0) begin
            lane_target[2] = FULL_SCALE;
            if (states_on) lane_mode[2] = MODE_ZERO;
        end else begin
            lane_target[2] = '0;
            if (states_wake)     lane_mode[2] = MODE_LOAD;
            else if (!states_on) lane_mode[2] = MODE_ZERO;
        end
    end

    // Each lane keeps its states in its own distributed RAM. The snapshot
    // load and the write-back never meet, because the replay is empty while
    // the snapshot is read.
    for (genvar l = 0; l < 3; l++) begin : lanes
        (* ram_style = "distributed" *) logic [39:0] states [4];
        logic        write;
        logic [1:0]  write_address;
        logic [39:0] write_data;
        logic        snapshot_here;

        assign snapshot_here = l < 2 ? state_address[3:2] == 2'(l) : state_address[3:1] == 3'b100;
        assign write         = state_write ? snapshot_here : lane_write[l];
        assign write_address = state_write ? state_address[1:0] : lane_write_index[l][1:0];
        assign write_data    = state_write ? state_data : lane_next[l];
        assign lane_state[l] = states[lane_index[l][1:0]];

        always_ff @(posedge clk_lms) begin
            if (write) states[write_address] <= write_data;
        end

        lms_front_pole lane (
            .clk_lms(clk_lms), .rst_lms(rst_lms), .flush(flush),
            .issue(lane_issue[l]), .index(lane_index[l]), .state(lane_state[l]),
            .target(lane_target[l]), .mode(lane_mode[l]),
            .mantissa(mantissa[lane_index[l]]), .shift(shift[lane_index[l]]),
            .borrow(borrow), .borrow_a(borrow_a[l*18 +: 18]), .borrow_b(borrow_b[l*18 +: 18]),
            .product(lane_product[l]),
            .write(lane_write[l]), .write_index(lane_write_index[l]), .next_state(lane_next[l])
        );

        assign borrow_product[l*36 +: 36] = lane_product[l];
    end

    // Keep the bases before the update, as each state is issued
    always_ff @(posedge clk_lms) begin
        for (int l = 0; l < 3; l++)
            if (lane_issue[l]) states_basis[lane_index[l]] <= lane_state[l][39:23];
    end

    // Bases of the weights w[1] to w[9], so S9 is left out. The states of
    // beat 3 are taken straight from the lanes when the sample moves on.
    logic [16:0] moving_basis [9];

    always_comb begin
        for (int k = 0; k < 8; k++) moving_basis[k] = states_basis[k];
        moving_basis[8] = states_basis[9];
        if (beat == 3'd3) begin
            moving_basis[3] = lane_state[0][39:23];
            moving_basis[7] = lane_state[1][39:23];
        end
    end

    // Corrector, one needed sample at a time on two multipliers
    logic [4:0]         slot = '0;
    logic               finish;
    logic [13:0]        job_tag = '0;
    logic signed [15:0] job_x_i = '0, job_x_q = '0;
    logic               job_permit = 1'b0;
    logic [16:0]        job_basis [9];
    logic signed [17:0] job_gain_i = '0, job_gain_q = '0;
    logic signed [15:0] job_sent_i, job_sent_q;
    logic signed [15:0] done_sent_i = '0, done_sent_q = '0;
    logic               start_job;

    assign finish         = (slot == 5'd16 || slot == 5'd17) && (!ready || taken);
    assign corrector_free = slot == 5'd0 || finish;
    assign start_job      = advance && states_valid && states_need;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            slot  <= '0;
            ready <= 1'b0;
        end else if (flush) begin
            slot  <= '0;
            ready <= 1'b0;
        end else begin
            if (start_job)         slot <= 5'd1;
            else if (finish)       slot <= 5'd0;
            else if (slot == 5'd16) slot <= 5'd17;
            else if (slot != 5'd0 && slot != 5'd17) slot <= slot + 5'd1;
            if (finish)     ready <= 1'b1;
            else if (taken) ready <= 1'b0;
        end
    end

    always_ff @(posedge clk_lms) begin
        if (start_job) begin
            job_tag    <= states_tag;
            job_x_i    <= states_x_i;
            job_x_q    <= states_x_q;
            job_permit <= states_permit;
            for (int k = 0; k < 9; k++) job_basis[k] <= moving_basis[k];
        end
    end

    // Pick the operands of the corrector multipliers
    logic signed [17:0] operand_i_a, operand_i_b, operand_q_a, operand_q_b;
    logic signed [35:0] product_i, product_q;
    logic [3:0]         weight_index;
    logic signed [17:0] corrector_basis;

    assign weight_index    = 4'(slot);
    assign corrector_basis = $signed({1'b0, job_basis[weight_index - 4'd1]});

    always_comb begin
        operand_i_a = weight_i[weight_index];
        operand_i_b = corrector_basis;
        operand_q_a = weight_q[weight_index];
        operand_q_b = corrector_basis;
        if (slot == 5'd13) begin
            operand_i_a = job_gain_i;
            operand_i_b = 18'(job_x_i);
            operand_q_a = job_gain_i;
            operand_q_b = 18'(job_x_q);
        end else if (slot == 5'd14) begin
            operand_i_a = job_gain_q;
            operand_i_b = 18'(job_x_q);
            operand_q_a = job_gain_q;
            operand_q_b = 18'(job_x_i);
        end
    end

    lms_front_multiplier multiplier_i (
        .clk_lms(clk_lms), .a(borrow ? borrow_a[4*18 +: 18] : operand_i_a),
        .b(borrow ? borrow_b[4*18 +: 18] : operand_i_b), .product(product_i)
    );

    lms_front_multiplier multiplier_q (
        .clk_lms(clk_lms), .a(borrow ? borrow_a[5*18 +: 18] : operand_q_a),
        .b(borrow ? borrow_b[5*18 +: 18] : operand_q_b), .product(product_q)
    );

    assign borrow_product[4*36 +: 36] = product_i;
    assign borrow_product[5*36 +: 36] = product_q;

    // Sum the pre-gain, with the rounding half added at the start
    logic signed [38:0] sum_i = '0, sum_q = '0;
    logic signed [21:0] high_i, high_q;

    assign high_i = sum_i[38:17];
    assign high_q = sum_q[38:17];

    logic signed [38:0] base_i, base_q;

    assign base_i = slot == 5'd3 ? {22'(weight_i[0]), 1'b1, 16'd0} : sum_i;
    assign base_q = slot == 5'd3 ? {22'(weight_q[0]), 1'b1, 16'd0} : sum_q;

    always_ff @(posedge clk_lms) begin
        if (slot >= 5'd3 && slot <= 5'd11) begin
            sum_i <= base_i + 39'(product_i);
            sum_q <= base_q + 39'(product_q);
        end

        // Saturate to 18 bits where the upper bits are not all sign
        if (slot == 5'd12) begin
            if (&high_i[21:17] || ~|high_i[21:17]) job_gain_i <= high_i[17:0];
            else                                   job_gain_i <= high_i[21] ? -18'sd131072 : 18'sd131071;
            if (&high_q[21:17] || ~|high_q[21:17]) job_gain_q <= high_q[17:0];
            else                                   job_gain_q <= high_q[21] ? -18'sd131072 : 18'sd131071;
        end
    end

    // Multiply the sample by the pre-gain, round and saturate
    logic signed [36:0] first_i = '0, first_q = '0;
    logic signed [20:0] top_i, top_q;

    assign top_i = 21'((first_i - 37'(product_i)) >>> 16);
    assign top_q = 21'((first_q + 37'(product_q)) >>> 16);

    always_comb begin
        if (!job_permit)                          job_sent_i = '0;
        else if (&top_i[20:15] || ~|top_i[20:15]) job_sent_i = top_i[15:0];
        else                                      job_sent_i = top_i[20] ? -16'sh8000 : 16'sh7fff;
        if (!job_permit)                          job_sent_q = '0;
        else if (&top_q[20:15] || ~|top_q[20:15]) job_sent_q = top_q[15:0];
        else                                      job_sent_q = top_q[20] ? -16'sh8000 : 16'sh7fff;
    end

    always_ff @(posedge clk_lms) begin
        if (slot == 5'd15) begin
            first_i <= 37'(product_i) + 37'sd32768;
            first_q <= 37'(product_q) + 37'sd32768;
        end
        if (slot == 5'd16) begin
            done_sent_i <= job_sent_i;
            done_sent_q <= job_sent_q;
        end
    end

    // Hand the result on, held until it is taken
    always_ff @(posedge clk_lms) begin
        if (finish) begin
            ready_tag <= job_tag;
            gain_i    <= job_gain_i;
            gain_q    <= job_gain_q;
            sent_i    <= slot == 5'd16 ? job_sent_i : done_sent_i;
            sent_q    <= slot == 5'd16 ? job_sent_q : done_sent_q;
            for (int k = 0; k < 9; k++) basis[17*k +: 17] <= job_basis[k];
        end
    end

    assign empty = !power_valid && !heating_valid && !states_valid && slot == 5'd0 && !ready
                   && !lane_write[0] && !lane_write[1] && !lane_write[2];

endmodule
