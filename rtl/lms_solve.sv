// Fixed-point solve of one branch

module lms_solve (
    input  logic               clk,
    input  logic               rst,

    input  logic               start,
    input  logic               stop,
    input  logic [2:0]         branch,
    input  logic [5:0]         ridge_shift,
    input  logic [7:0]         sweeps,
    input  logic [1:0]         relaxation_shift,
    input  logic [16:0]        limit_w0,
    input  logic [16:0]        limit_wk,

    input  logic               weight_load,
    input  logic [4:0]         weight_index,
    input  logic [17:0]        weight_value,

    output logic               busy,
    output logic               done,
    output logic               no_fit,
    output logic               out_of_range,
    input  logic [4:0]         result_index,
    output logic [17:0]        result_weight,

    output logic [9:0]         read_address,
    input  logic [63:0]        read_data,
    output logic               write,
    output logic [9:0]         write_address,
    output logic [63:0]        write_data
);

    localparam int Q_BASE   = 600;
    localparam int C_I_BASE = 645;
    localparam int C_Q_BASE = 654;
    localparam int B_BASE   = 663;

    localparam logic signed [63:0] SCALE_HIGH = 64'sh3FFF_FFFF_FFFF_FFFF;
    localparam logic signed [63:0] SCALE_LOW  = -64'sh4000_0000_0000_0000;
    localparam logic signed [27:0] W_HIGH     = 28'sh1FF_FF00;
    localparam logic signed [27:0] W_LOW      = -28'sh200_0000;

    // Index helpers
    function automatic logic [6:0] sum_index(input logic [3:0] j, input logic [3:0] k);
        logic [3:0] low, high;
        logic [6:0] row;
        low  = j < k ? j : k;
        high = j < k ? k : j;
        case (low)
            4'd0: row = 7'd0;
            4'd1: row = 7'd10;
            4'd2: row = 7'd19;
            4'd3: row = 7'd27;
            4'd4: row = 7'd34;
            4'd5: row = 7'd40;
            4'd6: row = 7'd45;
            4'd7: row = 7'd49;
            4'd8: row = 7'd52;
            default: row = 7'd54;
        endcase
        return row + 7'(high - low);
    endfunction

    function automatic logic [9:0] q_address(input logic [3:0] j, input logic [3:0] k);
        logic [3:0] low, high;
        logic [5:0] row;
        low  = j < k ? j : k;
        high = j < k ? k : j;
        case (low)
            4'd1: row = 6'd0;
            4'd2: row = 6'd9;
            4'd3: row = 6'd17;
            4'd4: row = 6'd24;
            4'd5: row = 6'd30;
            4'd6: row = 6'd35;
            4'd7: row = 6'd39;
            4'd8: row = 6'd42;
            default: row = 6'd44;
        endcase
        return 10'(Q_BASE) + 10'(row) + 10'(high - low);
    endfunction

    function automatic logic signed [35:0] saturate36(input logic signed [63:0] value);
        if (value > 64'sh7_FFFF_FFFF)
            return 36'sh7_FFFF_FFFF;
        if (value < -64'sh8_0000_0000)
            return -36'sh8_0000_0000;
        return value[35:0];
    endfunction

    function automatic logic signed [27:0] clamp_weight(input logic signed [63:0] value);
        if (value > 64'(W_HIGH))
            return W_HIGH;
        if (value < 64'(W_LOW))
            return W_LOW;
        return value[27:0];
    endfunction

    function automatic logic signed [17:0] round_weight(input logic signed [27:0] internal);
        logic signed [27:0] rounded;
        rounded = (internal + 28'sd128) >>> 8;
        if (rounded > 28'sd131071)  return 18'sd131071;
        if (rounded < -28'sd131072) return -18'sd131072;
        return rounded[17:0];
    endfunction

    function automatic logic [17:0] magnitude(input logic signed [17:0] weight);
        return weight < 0 ? 18'(-19'(weight)) : 18'(weight);
    endfunction

    // Step state
    typedef enum logic [3:0] {
        IDLE, PIVOT, RATIO, TARGET, REDUCE, REDUCE_TARGET, RECIPROCAL, SWEEP, DRAIN, BACK,
        FINISH
    } step_t;

    step_t      step;
    logic [5:0] tick;
    logic [3:0] j, k;
    logic       part;
    logic [7:0] sweep;
    logic [9:0] base;

    // Small tables, one write and one read port each
    logic [31:0]        ratio [0:15];
    logic [33:0]        first_row [0:15];
    logic [5:0]         shift [0:15];
    logic [17:0]        inverse [0:15];
    logic signed [27:0] weight [0:31];

    logic               weight_write;
    logic [4:0]         weight_write_index, weight_read_index;
    logic signed [27:0] weight_write_value, weight_read;

    // Datapath registers
    logic signed [63:0] word, shifted, acc;
    logic signed [35:0] multiply_a, multiply_b;
    logic signed [71:0] product_early, product;
    logic signed [63:0] rounded;
    logic               round_long;
    logic signed [7:0]  exponent;
    logic [33:0]        pivot, ridge;
    logic signed [63:0] residual_i, residual_q;
    logic signed [20:0] step_q, step_value;
    logic               negative;

    // Step of a finished row, which runs beside the next row's stream
    logic               updating;
    logic [3:0]         update_tick, update_row;
    logic signed [27:0] held_i, held_q;
    logic [3:0]         stream_k0;
    logic [5:0]         update_shift, reciprocal_shift;

    // Register the RAM word
    always_ff @(posedge clk) begin
        word <= $signed(read_data);
    end

    // Find the top bit of a positive word in two stages, 16 bits at a time,
    // so the position is valid two cycles after the word
    logic [15:0] top_chunk;
    logic [1:0]  top_index;
    logic [5:0]  word_top;

    always_ff @(posedge clk) begin
        if (word[63:48] != 16'd0) begin
            top_index <= 2'd3;
            top_chunk <= word[63:48];
        end else if (word[47:32] != 16'd0) begin
            top_index <= 2'd2;
            top_chunk <= word[47:32];
        end else if (word[31:16] != 16'd0) begin
            top_index <= 2'd1;
            top_chunk <= word[31:16];
        end else begin
            top_index <= 2'd0;
            top_chunk <= word[15:0];
        end
        word_top[5:4] <= top_index;
        word_top[3:0] <= 4'd0;
        for (int i = 0; i < 16; i++)
            if (top_chunk[i]) word_top[3:0] <= 4'(i);
    end

    // Shift unit, shared by every step, two cycles from input to result
    // The scale is -x for a matrix word and 24 - x for a vector word. A
    // left shift saturates to 63 bits and every right shift rounds towards
    // minus infinity.
    logic signed [63:0] shift_in;
    logic               shift_scale, shift_vector;
    logic [5:0]         shift_right;
    logic signed [7:0]  amount;

    always_comb begin
        shift_in     = word;
        shift_scale  = 1'b1;
        shift_vector = 1'b0;
        shift_right  = reciprocal_shift;
        case (step)
            PIVOT: if (tick == 6'd10) begin
                shift_in    = acc;
                shift_scale = 1'b0;
                shift_right = ridge_shift;
            end
            TARGET, REDUCE_TARGET: shift_vector = 1'b1;
            RECIPROCAL: shift_scale = 1'b0;
            SWEEP, DRAIN: begin
                shift_in    = update_tick == 4'd0 ? residual_i : residual_q;
                shift_scale = 1'b0;
                shift_right = update_shift;
            end
            default: ;
        endcase
    end

    assign amount = shift_vector ? 8'sd24 - exponent : -exponent;

    // Mark the bits that a left shift by each scale pushes out of 63 bits
    logic [63:0] mask_matrix, mask_vector;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 64; i++) begin
            mask_matrix[i] <= exponent <= 8'(i - 62);
            mask_vector[i] <= exponent <= 8'(i - 38);
        end
    end

    // Shift in one cycle and saturate in the next, two cycles in all
    logic signed [63:0] shifted_raw;
    logic               saturate, saturate_low;

    always_ff @(posedge clk) begin
        if (!shift_scale)
            shifted_raw <= shift_in >>> shift_right;
        else if (amount < 0)
            shifted_raw <= shift_in >>> 6'(-amount);
        else
            shifted_raw <= shift_in <<< 6'(amount);
        saturate     <= shift_scale && amount >= 0
                        && ((shift_in ^ {64{shift_in[63]}}) & (shift_vector ? mask_vector : mask_matrix)) != 64'd0;
        saturate_low <= shift_in < 0;
        if (saturate) shifted <= saturate_low ? SCALE_LOW : SCALE_HIGH;
        else          shifted <= shifted_raw;
    end

    // Multiply over three cycles, then round by 2^32 or 2^35
    always_ff @(posedge clk) begin
        product_early <= multiply_a * multiply_b;
        product       <= product_early;
        if (round_long) rounded <= 64'((product + 72'sd17179869184) >>> 35);
        else            rounded <= 64'((product + 72'sd2147483648) >>> 32);
    end

    // Share one divider
    logic        divide_start, divide_busy, divide_done;
    logic [35:0] divide_divisor, divide_remainder_start, divide_remainder;
    logic [32:0] divide_low, divide_quotient;
    logic [5:0]  divide_steps;

    lms_solve_divide divide (
        .clk(clk), .rst(rst),
        .start(divide_start), .divisor(divide_divisor), .remainder_start(divide_remainder_start),
        .dividend_low(divide_low), .steps(divide_steps),
        .busy(divide_busy), .done(divide_done), .quotient(divide_quotient),
        .remainder(divide_remainder));

    // Round the quotient half away from zero a cycle after the divider ends
    logic [26:0] quotient_rounded;

    always_ff @(posedge clk) begin
        quotient_rounded <= 27'(divide_quotient[25:0]) + ({divide_remainder, 1'b0} >= 37'(pivot) ? 27'd1 : 27'd0);
    end

    // Accumulator, acc = (load ? 0 : acc) + or - one operand
    typedef enum logic [3:0] {
        FROM_SHIFTED, FROM_WORD, FROM_PRODUCT, FROM_ROUNDED, FROM_RIDGE, FROM_HELD,
        FROM_DOUBLE_STEP, FROM_RELAXED_STEP, FROM_ACC, FROM_SATURATION, FROM_QUOTIENT
    } source_t;

    logic               alu, alu_load, alu_negate;
    source_t            alu_source;
    logic signed [63:0] operand, operand_in, alu_result;

    always_comb begin
        case (alu_source)
            FROM_SHIFTED:      operand = shifted;
            FROM_WORD:         operand = word;
            FROM_PRODUCT:      operand = product[63:0];
            FROM_ROUNDED:      operand = rounded;
            FROM_RIDGE:        operand = 64'(ridge);
            FROM_HELD:         operand = 64'(update_tick >= 4'd9 ? held_q : held_i);
            FROM_DOUBLE_STEP:  operand = 64'(step_value) <<< 1;
            FROM_RELAXED_STEP: operand = 64'(step_value >>> relaxation_shift);
            FROM_ACC:          operand = acc;
            FROM_SATURATION:   operand = 64'sd1 <<< 26;
            FROM_QUOTIENT:     operand = 64'(quotient_rounded);
            default:           operand = '0;
        endcase
        operand_in = alu_negate ? ~operand : operand;
        alu_result = (alu_load ? 64'sd0 : acc) + operand_in + (alu_negate ? 64'sd1 : 64'sd0);
    end

    always_ff @(posedge clk) begin
        if (alu) acc <= alu_result;
    end

    // Pick each cycle's accumulator operation
    always_comb begin
        alu        = 1'b0;
        alu_load   = 1'b0;
        alu_negate = 1'b0;
        alu_source = FROM_SHIFTED;
        case (step)
            PIVOT: begin
                if (tick == 6'd9) begin alu = 1'b1; alu_load = 1'b1; end
                if (tick == 6'd12) alu = 1'b1;
            end
            TARGET: begin
                if (tick == 6'd5) begin alu = 1'b1; alu_load = 1'b1; end
                if (tick == 6'd7) begin alu = 1'b1; alu_source = FROM_PRODUCT; end
            end
            REDUCE: begin
                if (tick == 6'd5) begin alu = 1'b1; alu_load = 1'b1; end
                if (tick == 6'd6) begin alu = 1'b1; alu_negate = 1'b1; alu_source = FROM_ROUNDED; end
                if (tick == 6'd7 && j == k) begin alu = 1'b1; alu_source = FROM_RIDGE; end
            end
            REDUCE_TARGET: begin
                if (tick == 6'd6) begin
                    alu = 1'b1; alu_load = 1'b1; alu_negate = 1'b1; alu_source = FROM_PRODUCT;
                end
                if (tick == 6'd8)  begin alu = 1'b1; alu_negate = 1'b1; alu_source = FROM_ROUNDED; end
                if (tick == 6'd9)  begin alu = 1'b1; alu_source = FROM_PRODUCT; end
                if (tick == 6'd10) alu = 1'b1;
            end
            SWEEP, DRAIN: if (updating) begin
                if (update_tick == 4'd6 || update_tick == 4'd9) begin
                    alu = 1'b1; alu_load = 1'b1; alu_source = FROM_HELD;
                end
                if (update_tick == 4'd7 || update_tick == 4'd10) begin
                    alu = 1'b1; alu_source = FROM_DOUBLE_STEP;
                end
                if (update_tick == 4'd8 || update_tick == 4'd11) begin
                    alu = 1'b1; alu_negate = 1'b1; alu_source = FROM_RELAXED_STEP;
                end
            end
            BACK: begin
                if (tick == 6'd3) begin alu = 1'b1; alu_load = 1'b1; alu_source = FROM_WORD; end
                if (tick >= 6'd4 && tick <= 6'd12) begin
                    alu = 1'b1; alu_negate = 1'b1; alu_source = FROM_PRODUCT;
                end
                if ((tick == 6'd13 && acc < 0) || (tick == 6'd17 && negative)) begin
                    alu = 1'b1; alu_load = 1'b1; alu_negate = 1'b1; alu_source = FROM_ACC;
                end
                if (tick == 6'd20) begin alu = 1'b1; alu_load = 1'b1; alu_source = FROM_QUOTIENT; end
                if (tick == 6'd16) begin alu = 1'b1; alu_load = 1'b1; alu_source = FROM_SATURATION; end
            end
            default: ;
        endcase
    end

    // Sweep stream: both parts of a row from one read of each Q word
    logic [4:0] stream;
    logic [3:0] stream_k [0:5];
    logic [5:0] stream_valid;
    logic [5:0] stream_part;

    // Pick the weight part under the range check, held and rounded in two
    // cycles ahead of the compare
    logic [4:0]         check_index;
    logic signed [27:0] held_weight;
    logic signed [17:0] check_rounded;

    assign check_index = 5'(tick - 6'd1);

    always_ff @(posedge clk) begin
        held_weight   <= weight_read;
        check_rounded <= round_weight(held_weight);
    end

    // Read the tables
    always_comb begin
        case (step)
            IDLE:          weight_read_index = result_index < 5'd10 ? result_index : result_index + 5'd6;
            TARGET:        weight_read_index = {part, 4'd0};
            SWEEP, DRAIN:  weight_read_index = updating && update_tick <= 4'd1 ? {update_tick[0], update_row}
                                                                      : {stream_part[2], stream_k[2]};
            BACK:          weight_read_index = {part, 4'(tick)};
            FINISH:        weight_read_index = check_index < 5'd10 ? check_index : check_index + 5'd6;
            default:       weight_read_index = {part, j};
        endcase
    end

    assign weight_read = weight[weight_read_index];

    always_ff @(posedge clk) begin
        if (weight_write) weight[weight_write_index] <= weight_write_value;
    end

    // Step through the solve
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            step         <= IDLE;
            busy         <= 1'b0;
            done         <= 1'b0;
            no_fit       <= 1'b0;
            out_of_range <= 1'b0;
            tick         <= '0;
            j            <= '0;
            k            <= '0;
            part         <= 1'b0;
            sweep        <= '0;
            write        <= 1'b0;
            divide_start <= 1'b0;
            stream       <= '0;
            stream_valid <= '0;
            stream_part  <= '0;
            negative     <= 1'b0;
            round_long   <= 1'b0;
            updating     <= 1'b0;
            update_tick  <= '0;
            update_row   <= '0;
        end else begin
            done         <= 1'b0;
            write        <= 1'b0;
            divide_start <= 1'b0;
            tick         <= tick + 6'd1;

            stream_valid <= {stream_valid[4:0], 1'b0};
            stream_part  <= {stream_part[4:0], 1'b0};
            for (int s = 5; s > 0; s--)
                stream_k[s] <= stream_k[s - 1];

            case (step)
                IDLE: begin
                    tick <= '0;
                    if (start) begin
                        busy   <= 1'b1;
                        no_fit <= 1'b0;
                        base   <= 10'({branch, 6'd0}) + 10'({branch, 3'd0}) + 10'({branch, 1'b0})
                                  + 10'(branch);
                        step   <= PIVOT;
                    end
                end

                // Normalise, then ridge and pivot
                PIVOT: begin
                    case (tick)
                        6'd0: read_address <= base;
                        6'd3: begin
                            if (word <= 0) begin
                                no_fit <= 1'b1;
                                tick   <= '0;
                                step   <= FINISH;
                            end
                        end
                        6'd5: exponent <= 8'(word_top) - 8'sd32;
                        6'd12: ridge <= shifted[33:0];
                        6'd13: begin
                            pivot <= acc[33:0];
                            k     <= 4'd1;
                            tick  <= '0;
                            step  <= RATIO;
                        end
                        default: ;
                    endcase
                end

                // g[k] = min(floor(2^32 R[0][k] / p), 2^32 - 1)
                RATIO: begin
                    case (tick)
                        6'd0: read_address <= base + 10'(sum_index(4'd0, k));
                        6'd5: begin
                            if ({1'b0, shifted[33:1]} >= pivot) begin
                                tick <= 6'd7;
                            end else begin
                                divide_divisor         <= 36'(pivot);
                                divide_remainder_start <= 36'(shifted[33:1]);
                                divide_low             <= {shifted[0], 32'd0};
                                divide_steps           <= 6'd33;
                                divide_start           <= 1'b1;
                            end
                        end
                        6'd6: begin
                            tick <= 6'd6;
                            if (divide_done) tick <= 6'd7;
                        end
                        6'd7: begin
                            tick <= '0;
                            k    <= k + 4'd1;
                            if (k == 4'd9) begin
                                part <= 1'b0;
                                step <= TARGET;
                            end
                        end
                        default: ;
                    endcase
                end

                // B[0] = Sb[0] 2^(24 - x) + rho W0[0], kept in the work area
                TARGET: begin
                    case (tick)
                        6'd0: read_address <= base + (part ? 10'd65 : 10'd55);
                        6'd4: begin
                            multiply_a <= 36'(ridge);
                            multiply_b <= 36'(weight_read);
                        end
                        6'd8: begin
                            write         <= 1'b1;
                            write_address <= 10'(B_BASE) + 10'(part);
                            write_data    <= acc;
                            tick          <= '0;
                            part          <= !part;
                            if (part) begin
                                j    <= 4'd1;
                                k    <= 4'd1;
                                step <= REDUCE;
                            end
                        end
                        default: ;
                    endcase
                end

                // Q[j][k] = R[j][k] - ((g[j] R[0][k] + 2^31) >> 32)
                REDUCE: begin
                    case (tick)
                        6'd0: begin
                            read_address <= base + 10'(sum_index(j, k));
                            multiply_a   <= 36'(ratio[j]);
                            multiply_b   <= 36'(first_row[k]);
                            round_long   <= 1'b0;
                        end
                        6'd8: begin
                            write         <= 1'b1;
                            write_address <= q_address(j, k);
                            write_data    <= acc;
                            tick          <= '0;
                            if (k == 4'd9) begin
                                part <= 1'b0;
                                step <= REDUCE_TARGET;
                            end else begin
                                k <= k + 4'd1;
                            end
                        end
                        default: ;
                    endcase
                end

                // C[j] = B[j] - ((g[j] B[0] + 2^31) >>> 32), with B[0] in two halves
                REDUCE_TARGET: begin
                    case (tick)
                        6'd0: read_address <= 10'(B_BASE) + 10'(part);
                        6'd2: read_address <= base + (part ? 10'd65 : 10'd55) + 10'(j);
                        6'd3: begin
                            multiply_a <= 36'(ratio[j]);
                            multiply_b <= 36'($signed(word[63:32]));
                        end
                        6'd4: begin
                            multiply_a <= 36'(ratio[j]);
                            multiply_b <= 36'({1'b0, word[31:0]});
                        end
                        6'd5: begin
                            multiply_a <= 36'(ridge);
                            multiply_b <= 36'(weight_read);
                        end
                        6'd11: begin
                            write         <= 1'b1;
                            write_address <= 10'(part ? C_Q_BASE : C_I_BASE) + 10'(j) - 10'd1;
                            write_data    <= acc;
                            tick          <= '0;
                            part          <= !part;
                            if (part) begin
                                if (j == 4'd9) begin
                                    j    <= 4'd1;
                                    step <= RECIPROCAL;
                                end else begin
                                    j    <= j + 4'd1;
                                    k    <= j + 4'd1;
                                    step <= REDUCE;
                                end
                            end
                        end
                        default: ;
                    endcase
                end

                // h[j] and r[j] = min(floor(2^35 / (Q[j][j] >> h[j])), 2^18 - 1)
                RECIPROCAL: begin
                    case (tick)
                        6'd0: read_address <= q_address(j, j);
                        6'd3: if (word <= 0) tick <= 6'd10;
                        6'd8: begin
                            if (shifted <= 64'sd131072) begin
                                tick <= 6'd10;
                            end else begin
                                divide_divisor         <= 36'(shifted);
                                divide_remainder_start <= 36'd131072;
                                divide_low             <= '0;
                                divide_steps           <= 6'd18;
                                divide_start           <= 1'b1;
                            end
                        end
                        6'd9: begin
                            tick <= 6'd9;
                            if (divide_done) tick <= 6'd10;
                        end
                        6'd10: begin
                            tick <= '0;
                            if (j == 4'd9) begin
                                j     <= 4'd1;
                                sweep <= '0;
                                round_long <= 1'b1;
                                if (sweeps == 8'd0) step <= BACK;
                                else                step <= SWEEP;
                            end else begin
                                j <= j + 4'd1;
                            end
                        end
                        default: ;
                    endcase
                end

                // e = C[j] - sum Q[j][k] W[k], both parts, while the row before
                // takes its step
                // The row reads Q[j][k] from k = j round to k = j - 1, so the
                // weight that the step of the row before writes is read last,
                // after that write.
                SWEEP: begin
                    if (tick == 6'd0) begin
                        read_address <= 10'(C_I_BASE) + 10'(j) - 10'd1;
                        stream       <= '0;
                        stream_k0    <= j;
                    end else if (tick == 6'd1) begin
                        read_address <= 10'(C_Q_BASE) + 10'(j) - 10'd1;
                    end else if (stream < 5'd18) begin
                        stream          <= stream + 5'd1;
                        stream_valid[0] <= 1'b1;
                        stream_part[0]  <= stream[0];
                        stream_k[0]     <= stream_k0;
                        if (!stream[0]) begin
                            read_address <= q_address(j, stream_k0);
                        end else begin
                            stream_k0 <= stream_k0 == 4'd9 ? 4'd1 : stream_k0 + 4'd1;
                        end
                    end
                    if (tick == 6'd3) residual_i <= word;
                    if (tick == 6'd4) residual_q <= word;

                    // Operands three cycles after the read, products three later
                    if (stream_valid[2]) begin
                        multiply_a <= 36'(word);
                        multiply_b <= 36'(weight_read);
                    end
                    if (stream_valid[5]) begin
                        if (stream_part[5]) residual_q <= residual_q - product[63:0];
                        else                residual_i <= residual_i - product[63:0];
                    end

                    // Hand the row to its step and start the next one
                    if (tick == 6'd25) begin
                        tick         <= '0;
                        update_row   <= j;
                        update_shift <= shift[j];
                        if (j == 4'd9) begin
                            j     <= 4'd1;
                            sweep <= sweep + 8'd1;
                            if (sweep + 8'd1 == sweeps) step <= DRAIN;
                        end else begin
                            j <= j + 4'd1;
                        end
                    end
                end

                // Wait for the step of the last row
                DRAIN: begin
                    tick <= '0;
                    if (!updating) begin
                        part <= 1'b0;
                        step <= BACK;
                    end
                end

                // W[0] = clamp(round((B[0] - sum R[0][k] W[k]) / p)), per part
                BACK: begin
                    case (tick)
                        6'd0: read_address <= 10'(B_BASE) + 10'(part);
                        6'd13: negative <= acc < 0;
                        6'd14: begin
                            if (acc[63:26] >= 38'(pivot)) begin
                                tick <= 6'd16;
                            end else begin
                                divide_divisor         <= 36'(pivot);
                                divide_remainder_start <= 36'(acc[63:26]);
                                divide_low             <= {acc[25:0], 7'd0};
                                divide_steps           <= 6'd26;
                                divide_start           <= 1'b1;
                            end
                        end
                        6'd15: begin
                            tick <= 6'd15;
                            if (divide_done) tick <= 6'd20;
                        end
                        6'd16: tick <= 6'd17;
                        6'd20: tick <= 6'd17;
                        6'd18: begin
                            tick <= '0;
                            part <= !part;
                            if (part) step <= FINISH;
                        end
                        default: ;
                    endcase
                    if (tick >= 6'd1 && tick <= 6'd9) begin
                        multiply_a <= 36'(first_row[4'(tick)]);
                        multiply_b <= 36'(weight_read);
                    end
                end

                // Check one rounded weight part a cycle against its limit
                FINISH: begin
                    if (tick == 6'd0)
                        out_of_range <= 1'b0;
                    else if (tick >= 6'd3 && tick <= 6'd22 && !no_fit
                             && magnitude(check_rounded)
                                > 18'(tick == 6'd3 || tick == 6'd13 ? limit_w0 : limit_wk))
                        out_of_range <= 1'b1;
                    if (tick == 6'd23) begin
                        busy <= 1'b0;
                        done <= 1'b1;
                        step <= IDLE;
                    end
                end

                default: step <= IDLE;
            endcase

            // g = sat36(e >>> h[j]), u = (g r[j] + 2^34) >>> 35 for the row
            // handed over, both parts
            if (step == SWEEP && tick == 6'd25) begin
                updating    <= 1'b1;
                update_tick <= '0;
            end else if (updating) begin
                update_tick <= update_tick + 4'd1;
                if (update_tick == 4'd12)
                    updating <= 1'b0;
            end
            if (updating && (update_tick == 4'd2 || update_tick == 4'd3)) begin
                multiply_a <= saturate36(shifted);
                multiply_b <= 36'({1'b0, inverse[update_row]});
            end
            if (updating && update_tick == 4'd0) held_i <= weight_read;
            if (updating && update_tick == 4'd1) held_q <= weight_read;
            if (updating && update_tick == 4'd7) step_q <= 21'(rounded);

            if (stop) begin
                busy     <= 1'b0;
                updating <= 1'b0;
                step     <= IDLE;
            end
        end
    end

    // Write the weight table: loads, sweep steps and W[0]
    always_comb begin
        weight_write       = 1'b0;
        weight_write_index = {part, j};
        weight_write_value = clamp_weight(acc);
        case (step)
            IDLE: begin
                weight_write       = weight_load;
                weight_write_index = weight_index < 5'd10 ? weight_index : weight_index + 5'd6;
                weight_write_value = 28'($signed(weight_value)) <<< 8;
            end
            SWEEP, DRAIN: begin
                weight_write       = updating && (update_tick == 4'd9 || update_tick == 4'd12);
                weight_write_index = {update_tick == 4'd12, update_row};
            end
            BACK: begin
                weight_write       = tick == 6'd18;
                weight_write_index = {part, 4'd0};
            end
            default: ;
        endcase
    end

    // Write the ratio, pivot row, shift and reciprocal tables
    logic        ratio_write, row_write, shift_write, inverse_write;
    logic [31:0] ratio_value;
    logic [5:0]  shift_value;
    logic [17:0] inverse_value;

    always_comb begin
        ratio_write   = step == RATIO && ((tick == 6'd5 && {1'b0, shifted[33:1]} >= pivot)
                                          || (tick == 6'd6 && divide_done));
        ratio_value   = tick == 6'd5 || divide_quotient[32] ? 32'hFFFF_FFFF : divide_quotient[31:0];
        row_write     = step == RATIO && tick == 6'd5;
        shift_write   = step == RECIPROCAL && ((tick == 6'd3 && word <= 0) || tick == 6'd5);
        shift_value   = tick == 6'd3 || word_top < 6'd18 ? 6'd0 : word_top - 6'd17;
        inverse_write = step == RECIPROCAL && ((tick == 6'd3 && word <= 0)
                                               || (tick == 6'd8 && shifted <= 64'sd131072)
                                               || (tick == 6'd9 && divide_done));
        inverse_value = tick == 6'd3 ? 18'd0 : tick == 6'd8 ? 18'h3FFFF : divide_quotient[17:0];
    end

    always_ff @(posedge clk) begin
        if (shift_write) reciprocal_shift <= shift_value;
    end

    always_ff @(posedge clk) begin
        if (ratio_write)   ratio[k]     <= ratio_value;
        if (row_write)     first_row[k] <= shifted[33:0];
        if (shift_write)   shift[j]     <= shift_value;
        if (inverse_write) inverse[j]   <= inverse_value;
    end

    // Hold the step of the part being written
    always_ff @(posedge clk) begin
        if (updating && update_tick == 4'd6)      step_value <= 21'(rounded);
        else if (updating && update_tick == 4'd9) step_value <= step_q;
    end

    assign result_weight = round_weight(held_weight);

    // Leave the divider's busy flag, which the fixed step timing does not need
    logic unused;
    assign unused = divide_busy;

endmodule
