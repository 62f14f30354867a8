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
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic               on,
    input  logic               permit,

    output logic               ready,
    output logic [9*17-1:0]    basis,
    output logic signed [17:0] gain_i,
    output logic signed [17:0] gain_q,
    output logic signed [15:0] sent_i,
    output logic signed [15:0] sent_q
);

    localparam logic [16:0] FULL_SCALE = 17'h1ffff;
    localparam int OFF_STATE = 8;
    localparam int SETTLE_STATE = 9;

    // Parameter copy, in distributed RAM
    logic [16:0]        mantissa [16];
    logic [4:0]         shift [16];
    logic signed [17:0] weight_i [16];
    logic signed [17:0] weight_q [16];
    logic [16:0]        quiescent;
    logic [4:0]         power_shift;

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

    // Sample slot counter, 1 to 16 while a sample is stepped. The power
    // products are issued in the step cycle, straight from the sample inputs.
    logic [4:0]         slot;
    logic signed [15:0] x_i, x_q;
    logic               x_on, x_permit, wake, last_on;
    logic [16:0]        held_basis [9];
    logic [39:0]        off_before;
    logic [39:0]        state [10];

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            slot  <= '0;
            ready <= 1'b0;
        end else begin
            ready <= slot == 5'd16 && !flush;
            if (flush)                     slot <= 5'd0;
            else if (step && slot == 5'd0) slot <= 5'd1;
            else if (slot == 5'd16)        slot <= 5'd0;
            else if (slot != 5'd0)         slot <= slot + 5'd1;
        end
    end

    // Latch the sample and the bases before any state moves
    always_ff @(posedge clk_lms) begin
        if (step && slot == 5'd0) begin
            x_i        <= sample_i;
            x_q        <= sample_q;
            x_on       <= on;
            x_permit   <= permit;
            wake       <= on && !last_on;
            off_before <= state[OFF_STATE];
            for (int k = 0; k < 8; k++) held_basis[k] <= state[k][39:23];
            held_basis[8] <= state[SETTLE_STATE][39:23];
        end
    end

    // Bases of the weights w[1] to w[9], so S9 is left out
    for (genvar k = 0; k < 9; k++) begin : basis_out
        assign basis[17*k +: 17] = held_basis[k];
    end

    // Pick the operands of the corrector multipliers
    logic signed [17:0] operand_i_a, operand_i_b, operand_q_a, operand_q_b;
    logic signed [35:0] product_i, product_q;
    logic [3:0]         weight_index;
    logic signed [17:0] corrector_basis;

    assign weight_index    = 4'(slot);
    assign corrector_basis = $signed({1'b0, held_basis[weight_index - 4'd1]});

    always_comb begin
        operand_i_a = 18'(sample_i);
        operand_i_b = 18'(sample_i);
        operand_q_a = 18'(sample_q);
        operand_q_b = 18'(sample_q);
        if (slot >= 5'd1 && slot <= 5'd9) begin
            operand_i_a = weight_i[weight_index];
            operand_i_b = corrector_basis;
            operand_q_a = weight_q[weight_index];
            operand_q_b = corrector_basis;
        end else if (slot == 5'd13) begin
            operand_i_a = gain_i;
            operand_i_b = 18'(x_i);
            operand_q_a = gain_i;
            operand_q_b = 18'(x_q);
        end else if (slot == 5'd14) begin
            operand_i_a = gain_q;
            operand_i_b = 18'(x_q);
            operand_q_a = gain_q;
            operand_q_b = 18'(x_i);
        end
    end

    lms_front_multiplier multiplier_i (
        .clk_lms(clk_lms), .a(operand_i_a), .b(operand_i_b), .product(product_i)
    );

    lms_front_multiplier multiplier_q (
        .clk_lms(clk_lms), .a(operand_q_a), .b(operand_q_b), .product(product_q)
    );

    // Power and heating
    logic [31:0] power;
    logic [32:0] heating_wide;
    logic [16:0] heating;

    assign heating_wide = 33'(quiescent) + 33'(power >> power_shift);

    always_ff @(posedge clk_lms) begin
        if (slot == 5'd2) power <= 32'(product_i[30:0]) + 32'(product_q[30:0]);
        if (slot == 5'd3) begin
            if (!x_on)                   heating <= '0;
            else if (|heating_wide[32:17]) heating <= FULL_SCALE;
            else                         heating <= heating_wide[16:0];
        end
    end

    // Sum the pre-gain, with the rounding half added at the start
    logic signed [38:0] sum_i, sum_q;
    logic signed [21:0] high_i, high_q;
    logic signed [17:0] offset_i, offset_q;

    assign high_i = sum_i[38:17];
    assign high_q = sum_q[38:17];

    always_ff @(posedge clk_lms) begin
        if (slot == 5'd0) begin
            offset_i <= weight_i[weight_index];
            offset_q <= weight_q[weight_index];
        end
        if (slot == 5'd3) begin
            sum_i <= (39'(offset_i) <<< 17) + 39'sd65536 + 39'(product_i);
            sum_q <= (39'(offset_q) <<< 17) + 39'sd65536 + 39'(product_q);
        end else if (slot >= 5'd4 && slot <= 5'd11) begin
            sum_i <= sum_i + 39'(product_i);
            sum_q <= sum_q + 39'(product_q);
        end

        // Saturate to 18 bits where the upper bits are not all sign
        if (slot == 5'd12) begin
            if (&high_i[21:17] || ~|high_i[21:17]) gain_i <= high_i[17:0];
            else                                   gain_i <= high_i[21] ? -18'sd131072 : 18'sd131071;
            if (&high_q[21:17] || ~|high_q[21:17]) gain_q <= high_q[17:0];
            else                                   gain_q <= high_q[21] ? -18'sd131072 : 18'sd131071;
        end
    end

    // Multiply the sample by the pre-gain, round and saturate
    logic signed [36:0] first_i, first_q;
    logic signed [20:0] top_i, top_q;

    assign top_i = 21'((first_i - 37'(product_i)) >>> 16);
    assign top_q = 21'((first_q + 37'(product_q)) >>> 16);

    always_ff @(posedge clk_lms) begin
        if (slot == 5'd15) begin
            first_i <= 37'(product_i) + 37'sd32768;
            first_q <= 37'(product_q) + 37'sd32768;
        end
        if (slot == 5'd16) begin
            if (!x_permit)                            sent_i <= '0;
            else if (&top_i[20:15] || ~|top_i[20:15]) sent_i <= top_i[15:0];
            else                                      sent_i <= top_i[20] ? -16'sh8000 : 16'sh7fff;
            if (!x_permit)                            sent_q <= '0;
            else if (&top_q[20:15] || ~|top_q[20:15]) sent_q <= top_q[15:0];
            else                                      sent_q <= top_q[20] ? -16'sh8000 : 16'sh7fff;
        end
    end

    // Step the states, one a cycle from slot 4
    logic [3:0]         index_a, index_b, index_c;
    logic [39:0]        state_a, state_b, state_c;
    logic [39:0]        selected;
    logic [1:0]         mode_a, mode_b, mode_c;
    logic [4:0]         shift_a, shift_b;
    logic               valid_a, valid_b, valid_c;
    logic [3:0]         issue_index;
    logic [16:0]        target;
    logic [1:0]         mode;
    logic signed [17:0] error;
    logic signed [35:0] pole_product;
    logic signed [40:0] delta;

    localparam logic [1:0] MODE_STEP = 2'd0;
    localparam logic [1:0] MODE_ZERO = 2'd1;
    localparam logic [1:0] MODE_LOAD = 2'd2;

    assign issue_index = 4'(slot - 5'd4);

    always_comb begin
        target = heating;
        mode   = MODE_STEP;
        if (issue_index == 4'(OFF_STATE)) begin
            target = FULL_SCALE;
            if (x_on) mode = MODE_ZERO;
        end else if (issue_index == 4'(SETTLE_STATE)) begin
            target = '0;
            if (wake)       mode = MODE_LOAD;
            else if (!x_on) mode = MODE_ZERO;
        end
    end

    assign selected = state[issue_index];
    assign error    = $signed({1'b0, target}) - $signed({1'b0, selected[39:23]});

    lms_front_multiplier multiplier_pole (
        .clk_lms(clk_lms), .a(error), .b($signed({1'b0, mantissa[issue_index]})), .product(pole_product)
    );

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
        end else begin
            valid_a <= slot >= 5'd4 && slot <= 5'd13 && !flush;
            valid_b <= valid_a && !flush;
            valid_c <= valid_b && !flush;
        end
    end

    always_ff @(posedge clk_lms) begin
        state_a <= selected;
        state_b <= state_a;
        state_c <= state_b;
        index_a <= issue_index;
        mode_a  <= mode;
        shift_a <= shift[issue_index];
        index_b <= index_a;
        mode_b  <= mode_a;
        shift_b <= shift_a;
        index_c <= index_b;
        mode_c  <= mode_b;
        delta   <= 41'($signed({pole_product, 6'b0}) >>> shift_b);
    end

    // Add the step and clamp to the state range
    logic signed [41:0] next_sum;

    logic [39:0] next_state;

    assign next_sum = $signed({2'b00, state_c}) + 42'(delta);

    always_comb begin
        if (mode_c == MODE_LOAD)      next_state = off_before;
        else if (mode_c == MODE_ZERO) next_state = '0;
        else if (next_sum[41])        next_state = '0;
        else if (next_sum[40])        next_state = '1;
        else                          next_state = next_sum[39:0];
    end

    always_ff @(posedge clk_lms) begin
        if (state_write && state_address == 4'd10) last_on <= state_data[0];
        else if (step && slot == 5'd0)             last_on <= on;
        for (int k = 0; k < 10; k++) begin
            if (state_write && state_address == 4'(k)) state[k] <= state_data;
            else if (valid_c && index_c == 4'(k))      state[k] <= next_state;
        end
    end

endmodule
