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

    output logic               busy = 1'b0,
    output logic               done = 1'b0,
    output logic               no_fit = 1'b0,
    output logic               out_of_range = 1'b0,
    input  logic [4:0]         result_index,
    output logic [17:0]        result_weight,

    output logic [9:0]         read_address = '0,
    input  logic [63:0]        read_data,
    output logic               write = 1'b0,
    output logic [9:0]         write_address = '0,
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

    function automatic logic signed [27:0] clamp_weight(input logic signed [28:0] value);
        if (value > 29'(W_HIGH))
            return W_HIGH;
        if (value < 29'(W_LOW))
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

    step_t      step = IDLE;
    logic [5:0] tick = '0;
    logic [3:0] j = '0, k = '0;
    logic       part = 1'b0;
    logic [7:0] sweep = '0;
    logic [9:0] base = '0;

    // Small tables, one write and one read port each
    logic [31:0]        ratio [0:15];
    logic [33:0]        first_row [0:15];
    logic [5:0]         shift [0:15];
    logic signed [27:0] weight [0:31];

    logic               weight_write;
    logic [4:0]         weight_write_index, weight_read_index;
    logic signed [27:0] weight_write_value, weight_read;

    // Row 0 of the pivot row table holds the ridge
    logic [3:0]         row_index;
    logic [33:0]        row_read;

    assign row_index = step == REDUCE && tick == 6'd0 ? k : step == BACK ? 4'(tick - 6'd1) : 4'd0;
    assign row_read  = first_row[row_index];

    // Datapath registers
    logic signed [63:0] word = '0, shifted = '0, acc = '0;
    logic signed [35:0] multiply_a = '0, multiply_b = '0;
    logic signed [71:0] product = '0;
    logic signed [7:0]  exponent = '0;
    logic [33:0]        pivot = '0;
    logic signed [63:0] residual_head = '0, residual_tail = '0;
    logic signed [20:0] step_i = '0, step_q = '0;
    logic               negative = 1'b0, saturated = 1'b0;

    // Step of a finished row, which runs beside the next row's stream
    logic               updating = 1'b0;
    logic [3:0]         update_tick = '0, update_row = '0;
    logic signed [27:0] held_i = '0, held_q = '0;
    logic [3:0]         stream_k0 = '0;
    logic [5:0]         update_shift = '0, reciprocal_shift = '0;

    // The ratio table holds g[j] through the elimination and r[j] after it
    logic [3:0]         table_index;
    logic [31:0]        table_read;

    assign table_index = step == SWEEP || step == DRAIN ? update_row : j;
    assign table_read  = ratio[table_index];

    // Register the RAM word
    always_ff @(posedge clk) begin
        word <= $signed(read_data);
    end

    // Find the top bit that differs from the sign, a cycle after the word
    // For a positive word this is its top bit. The shift unit reads it for
    // the saturation of a left shift, and the steps for x and h[j].
    logic [63:0] sign_diff;
    logic [3:0]  chunk_any;
    logic [3:0]  chunk_top [0:3];
    logic [5:0]  word_top = '0;
    logic        word_has_top = 1'b0;

    assign sign_diff = {1'b0, word[62:0] ^ {63{word[63]}}};

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            chunk_any[c] = sign_diff[16*c +: 16] != 16'd0;
            chunk_top[c] = 4'd0;
            for (int i = 0; i < 16; i++)
                if (sign_diff[16*c + i]) chunk_top[c] = 4'(i);
        end
    end

    always_ff @(posedge clk) begin
        word_has_top <= chunk_any != 4'd0;
        if (chunk_any[3])      word_top <= {2'd3, chunk_top[3]};
        else if (chunk_any[2]) word_top <= {2'd2, chunk_top[2]};
        else if (chunk_any[1]) word_top <= {2'd1, chunk_top[1]};
        else                   word_top <= {2'd0, chunk_top[0]};
    end

    // Shift unit, shared by every step, two cycles from input to result
    // The scale is -x for a matrix word and 24 - x for a vector word. A
    // left shift saturates to 63 bits and every right shift rounds towards
    // minus infinity.
    // The ridge R[0][0] >> z is taken from S[0][0] in one shift by x + z,
    // which gives the same floor, so the word is the only scaled input.
    logic signed [63:0] shift_in;
    logic               shift_scale, shift_vector, shift_ridge;
    logic [5:0]         shift_right;
    logic signed [7:0]  amount;

    always_comb begin
        shift_in     = word;
        shift_scale  = 1'b1;
        shift_vector = 1'b0;
        shift_ridge  = 1'b0;
        shift_right  = reciprocal_shift;
        case (step)
            PIVOT: shift_ridge = tick == 6'd10;
            TARGET: shift_vector = 1'b1;

            // Take B[0] >>> 32 for the elimination, then scale Sb[j]
            REDUCE_TARGET: begin
                shift_vector = tick != 6'd3;
                shift_scale  = tick != 6'd3;
                shift_right  = 6'd32;
            end
            RECIPROCAL: shift_scale = 1'b0;
            SWEEP, DRAIN: begin
                shift_in    = residual_head;
                shift_scale = 1'b0;
                shift_right = update_shift;
            end
            default: ;
        endcase
    end

    assign amount = shift_ridge  ? -(exponent + 8'(ridge_shift))
                  : shift_vector ? 8'sd24 - exponent : -exponent;

    // Shift by whole 16 bits in the first cycle and by 0 to 15 bits on four
    // multipliers in the second
    // A left shift saturates when the top bit that differs from the sign
    // would reach bit 62. A right shift past bit 62 of S[0][0] leaves zero.
    logic               shift_left, left_held = 1'b0, low_held = 1'b0, saturate;
    logic [5:0]         shift_count, amount_held = '0;
    logic [16:0]        fine_factor, factor_held = '0;
    logic signed [63:0] coarse = '0;

    assign shift_left  = shift_scale && !amount[7];
    assign shift_count = !shift_scale ? shift_right
                       : shift_left ? amount[5:0]
                       : amount < -8'sd63 ? 6'd63 : 6'(-amount);

    // Decode 2^f (left) or 2^(16 - f) (right) for the second cycle
    always_comb begin
        fine_factor = '0;
        for (int f = 0; f < 16; f++)
            if (shift_count[3:0] == 4'(f)) begin
                if (shift_left) fine_factor[f] = 1'b1;
                else            fine_factor[16 - f] = 1'b1;
            end
    end

    always_ff @(posedge clk) begin
        case ({shift_left, shift_count[5:4]})
            3'b000:  coarse <= shift_in;
            3'b001:  coarse <= shift_in >>> 16;
            3'b010:  coarse <= shift_in >>> 32;
            3'b011:  coarse <= shift_in >>> 48;
            3'b100:  coarse <= shift_in;
            3'b101:  coarse <= shift_in <<< 16;
            3'b110:  coarse <= shift_in <<< 32;
            default: coarse <= shift_in <<< 48;
        endcase
        factor_held <= fine_factor;
        left_held   <= shift_left;
        amount_held <= amount[5:0];
        low_held    <= shift_in < 0;
    end

    // Multiply each 18-bit piece by the power of two
    // The shifted pieces never overlap, so they are joined without adders.
    logic [34:0]        piece_0, piece_1, piece_2;
    logic signed [26:0] piece_3;
    logic [80:0]        joined;

    assign piece_0 = 35'(coarse[17:0]) * 35'(factor_held);
    assign piece_1 = 35'(coarse[35:18]) * 35'(factor_held);
    assign piece_2 = 35'(coarse[53:36]) * 35'(factor_held);
    assign piece_3 = 27'($signed(coarse[63:54])) * 27'($signed({1'b0, factor_held}));
    assign joined  = 81'(piece_0) | (81'(piece_1) << 18) | (81'(piece_2) << 36) | {piece_3, 54'd0};

    assign saturate = left_held && word_has_top && 7'(word_top) + 7'(amount_held) >= 7'd62;

    always_ff @(posedge clk) begin
        if (saturate)       shifted <= low_held ? SCALE_LOW : SCALE_HIGH;
        else if (left_held) shifted <= $signed(joined[63:0]);
        else                shifted <= $signed(joined[79:16]);
    end

    // Multiply over two cycles
    // The rounding by 2^32 of the elimination is added by the accumulator as
    // its carry, and the sweep step rounds by 2^35 in its own 21 bits.
    logic signed [20:0] product_step;

    always_ff @(posedge clk) begin
        product <= multiply_a * multiply_b;
    end

    assign product_step = product[55:35] + 21'(product[34]);

    // Share one divider
    // The divider takes its operands in the cycle of the start.
    logic        divide_start, divide_busy, divide_done, divide_fits;
    logic [35:0] divide_divisor, divide_remainder_start;
    logic [32:0] divide_low, divide_quotient;
    logic [5:0]  divide_steps;

    always_comb begin
        divide_start           = 1'b0;
        divide_divisor         = 36'(pivot);
        divide_remainder_start = 36'(shifted[33:1]);
        divide_low             = {shifted[0], 32'd0};
        divide_steps           = 6'd33;
        case (step)
            RATIO: divide_start = tick == 6'd5 && {1'b0, shifted[33:1]} < pivot;
            RECIPROCAL: begin
                divide_start           = tick == 6'd8 && shifted > 64'sd131072;
                divide_divisor         = 36'(shifted);
                divide_remainder_start = 36'd131072;
                divide_low             = '0;
                divide_steps           = 6'd18;
            end
            BACK: begin
                divide_start           = tick == 6'd14 && acc[63:26] < 38'(pivot);
                divide_remainder_start = 36'(acc[63:26]);
                divide_low             = {acc[25:0], 7'd0};
                divide_steps           = 6'd26;
            end
            default: ;
        endcase
    end

    lms_solve_divide divide (
        .clk(clk), .rst(rst),
        .start(divide_start), .divisor(divide_divisor), .remainder_start(divide_remainder_start),
        .dividend_low(divide_low), .steps(divide_steps),
        .busy(divide_busy), .done(divide_done), .quotient(divide_quotient),
        .remainder_fits(divide_fits));

    // Round the quotient half away from zero a cycle after the divider ends
    // After the 26 steps of W[0] the next dividend bit is zero, so the
    // divider's trial compares twice the remainder with p.
    logic [26:0] quotient_rounded = '0;

    always_ff @(posedge clk) begin
        quotient_rounded <= 27'(divide_quotient[25:0]) + 27'(divide_fits);
    end

    // Accumulator, acc = (load ? 0 : acc) + or - one operand
    // FROM_ROUNDED adds (product + 2^31) >>> 32 as product >>> 32 with
    // product bit 31 on the carry. The sign of acc is changed by inverting
    // acc itself and adding the carry, with no operand.
    typedef enum logic [2:0] {
        FROM_SHIFTED, FROM_WORD, FROM_PRODUCT, FROM_ROUNDED, FROM_NOTHING
    } source_t;

    logic               alu, alu_load, alu_negate, alu_invert, alu_carry;
    source_t            alu_source;
    logic signed [63:0] operand, operand_in, alu_result;

    always_comb begin
        case (alu_source)
            FROM_SHIFTED: operand = shifted;
            FROM_WORD:    operand = word;
            FROM_PRODUCT: operand = product[63:0];
            FROM_ROUNDED: operand = 64'(product[71:32]);
            default:      operand = '0;
        endcase
        alu_carry  = alu_invert || (alu_negate ^ (alu_source == FROM_ROUNDED && product[31]));
        operand_in = alu_negate ? ~operand : operand;
        alu_result = (alu_load ? 64'sd0 : alu_invert ? ~acc : acc) + operand_in + 64'(alu_carry);
    end

    always_ff @(posedge clk) begin
        if (alu) acc <= alu_result;
    end

    // Pick each cycle's accumulator operation
    always_comb begin
        alu        = 1'b0;
        alu_load   = 1'b0;
        alu_negate = 1'b0;
        alu_invert = 1'b0;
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
                if (tick == 6'd7 && j == k) begin alu = 1'b1; alu_source = FROM_PRODUCT; end
            end
            REDUCE_TARGET: begin
                if (tick == 6'd5) begin
                    alu = 1'b1; alu_load = 1'b1; alu_negate = 1'b1; alu_source = FROM_ROUNDED;
                end
                if (tick == 6'd6)  begin alu = 1'b1; alu_source = FROM_PRODUCT; end
                if (tick == 6'd7)  begin alu = 1'b1; alu_negate = 1'b1; alu_source = FROM_PRODUCT; end
                if (tick == 6'd10) alu = 1'b1;
            end
            BACK: begin
                if (tick == 6'd3) begin alu = 1'b1; alu_load = 1'b1; alu_source = FROM_WORD; end
                if (tick >= 6'd4 && tick <= 6'd12) begin
                    alu = 1'b1; alu_negate = 1'b1; alu_source = FROM_PRODUCT;
                end
                if (tick == 6'd13 && acc < 0) begin
                    alu = 1'b1; alu_invert = 1'b1; alu_source = FROM_NOTHING;
                end
            end
            default: ;
        endcase
    end

    // Sweep stream: both parts of a row from one read of each Q word
    logic [4:0] stream = '0;
    logic [3:0] stream_k [0:2];
    logic [4:0] stream_valid = '0;
    logic [2:0] stream_part = '0;

    // Pick the weight part under the range check, held and rounded in two
    // cycles ahead of the compare
    logic [4:0]         check_index;
    logic signed [27:0] held_weight = '0;
    logic signed [17:0] check_rounded = '0;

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
            BACK:          weight_read_index = {part, 4'(tick - 6'd1)};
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
            stream       <= '0;
            stream_valid <= '0;
            stream_part  <= '0;
            negative     <= 1'b0;
            saturated    <= 1'b0;
            updating     <= 1'b0;
            update_tick  <= '0;
            update_row   <= '0;
        end else begin
            done         <= 1'b0;
            write        <= 1'b0;
            tick         <= tick + 6'd1;

            stream_valid <= {stream_valid[3:0], 1'b0};
            stream_part  <= {stream_part[1:0], 1'b0};
            for (int s = 2; s > 0; s--)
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
                        6'd5: if (!divide_start) tick <= 6'd7;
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
                            multiply_a <= 36'(row_read);
                            multiply_b <= 36'(weight_read);
                        end
                        6'd8: begin
                            write         <= 1'b1;
                            write_address <= 10'(B_BASE) + 10'(part);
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
                            multiply_a   <= 36'(row_read);
                            multiply_b   <= 36'(table_read);
                        end

                        // Bring rho through the multiplier for the diagonal
                        6'd5: begin
                            multiply_a <= 36'(row_read);
                            multiply_b <= 36'sd1;
                        end
                        6'd8: begin
                            write         <= 1'b1;
                            write_address <= q_address(j, k);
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
                            multiply_a <= 36'({1'b0, word[31:0]});
                            multiply_b <= 36'(table_read);
                        end
                        6'd4: begin
                            multiply_a <= 36'(row_read);
                            multiply_b <= 36'(weight_read);
                        end
                        6'd5: begin
                            multiply_a <= saturate36(shifted);
                            multiply_b <= 36'(table_read);
                        end
                        6'd11: begin
                            write         <= 1'b1;
                            write_address <= 10'(part ? C_Q_BASE : C_I_BASE) + 10'(j) - 10'd1;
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
                        6'd8: if (!divide_start) tick <= 6'd10;
                        6'd9: begin
                            tick <= 6'd9;
                            if (divide_done) tick <= 6'd10;
                        end
                        6'd10: begin
                            tick <= '0;
                            if (j == 4'd9) begin
                                j     <= 4'd1;
                                sweep <= '0;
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
                    // Keep both residual parts in a ring of two registers
                    // The parts swap places every cycle, so each product
                    // meets its own part and one subtractor serves both.
                    if (tick == 6'd3 || tick == 6'd4) begin
                        residual_head <= residual_tail;
                        residual_tail <= word;
                    end

                    // Operands three cycles after the read, products two later
                    if (stream_valid[2]) begin
                        multiply_a <= 36'(word);
                        multiply_b <= 36'(weight_read);
                    end
                    if (stream_valid[4]) begin
                        residual_head <= residual_tail;
                        residual_tail <= residual_head - product[63:0];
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
                            saturated <= !divide_start;
                            if (!divide_start) tick <= 6'd16;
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
                    if (tick >= 6'd2 && tick <= 6'd10) begin
                        multiply_a <= 36'(row_read);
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
                multiply_b <= 36'(table_read);
            end
            if (updating && update_tick == 4'd0) held_i <= weight_read;
            if (updating && update_tick == 4'd0) begin
                residual_head <= residual_tail;
                residual_tail <= residual_head;
            end
            if (updating && update_tick == 4'd1) held_q <= weight_read;
            if (updating && update_tick == 4'd4) step_i <= product_step;
            if (updating && update_tick == 4'd5) step_q <= product_step;

            if (stop) begin
                busy     <= 1'b0;
                updating <= 1'b0;
                step     <= IDLE;
            end
        end
    end

    // Take the sweep step, W + 2u - (u >>> sr), or W[0] with its sign
    logic signed [20:0] update_step;
    logic signed [27:0] update_held;
    logic signed [28:0] update_value, back_value, weight_sum;

    assign update_step  = update_tick[3:2] == 2'b11 ? step_q : step_i;
    assign update_held  = update_tick[3:2] == 2'b11 ? held_q : held_i;
    assign update_value = 29'(update_held) + (29'(update_step) <<< 1) - 29'(update_step >>> relaxation_shift);
    assign back_value   = saturated ? (negative ? -29'sd67108864 : 29'sd67108864)
                                    : (negative ? -29'(quotient_rounded) : 29'(quotient_rounded));
    assign weight_sum   = step == BACK ? back_value : update_value;

    // Write the weight table: loads, sweep steps and W[0]
    always_comb begin
        weight_write       = 1'b0;
        weight_write_index = {part, j};
        weight_write_value = clamp_weight(weight_sum);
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
        ratio_write   = step == RATIO && ((tick == 6'd5 && !divide_start)
                                          || (tick == 6'd6 && divide_done));
        ratio_value   = tick == 6'd5 || divide_quotient[32] ? 32'hFFFF_FFFF : divide_quotient[31:0];
        row_write     = (step == RATIO && tick == 6'd5) || (step == PIVOT && tick == 6'd12);
        shift_write   = step == RECIPROCAL && ((tick == 6'd3 && word <= 0) || tick == 6'd5);
        shift_value   = tick == 6'd3 || word_top < 6'd18 ? 6'd0 : word_top - 6'd17;
        inverse_write = step == RECIPROCAL && ((tick == 6'd3 && word <= 0)
                                               || (tick == 6'd8 && !divide_start)
                                               || (tick == 6'd9 && divide_done));
        inverse_value = tick == 6'd3 ? 18'd0 : tick == 6'd8 ? 18'h3FFFF : divide_quotient[17:0];
    end

    always_ff @(posedge clk) begin
        if (shift_write) reciprocal_shift <= shift_value;
    end

    always_ff @(posedge clk) begin
        if (ratio_write || inverse_write)
            ratio[step == RECIPROCAL ? j : k] <= step == RECIPROCAL ? 32'(inverse_value) : ratio_value;
        if (row_write)     first_row[step == PIVOT ? 4'd0 : k] <= shifted[33:0];
        if (shift_write)   shift[j]     <= shift_value;
    end

    assign result_weight = round_weight(held_weight);
    assign write_data    = acc;

    // Leave the divider's busy flag, which the fixed step timing does not
    // need, and the sign copy above bit 79 of the joined shift
    logic unused;
    assign unused = ^{divide_busy, joined[80]};

endmodule
