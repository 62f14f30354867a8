// Pre-gain corrector of one branch

module branch_corrector (
    input  logic               clk_bb,
    input  logic               rst_bb,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:4]        step,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [16:0]        basis_a,
    input  logic [16:0]        basis_b,
    input  logic signed [35:0] power_product,
    input  logic [35:0]        weight_pair_a,
    input  logic [35:0]        weight_pair_b,
    input  logic [17:0]        start_weight_i,
    input  logic [17:0]        start_weight_q,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic               permit,

    output logic               out_strobe = 1'b0,
    output logic signed [15:0] y_i = '0,
    output logic signed [15:0] y_q = '0,
    output logic               saturated = 1'b0
);

    // Start a weight sum at w[0] * 2^17 plus the rounding half of the gain
    function automatic logic signed [38:0] sum_start(input logic [17:0] weight);
        return {{4{weight[17]}}, weight, 1'b1, 16'b0};
    endfunction

    // Saturate a sum already shifted right by 17
    function automatic logic [17:0] saturate_gain(input logic [21:0] scaled);
        if (scaled[21:17] == {5{scaled[21]}}) return scaled[17:0];
        else                                  return scaled[21] ? 18'h20000 : 18'h1ffff;
    endfunction

    // Saturate a product sum already shifted right by 16
    function automatic logic [15:0] saturate_sample(input logic [19:0] scaled);
        if (scaled[19:15] == {5{scaled[19]}}) return scaled[15:0];
        else                                  return scaled[19] ? 16'h8000 : 16'h7fff;
    endfunction

    function automatic logic clipped(input logic [4:0] top);
        return top != {5{top[4]}};
    endfunction

    // Weight products of S1 to S4 and of S5 to S8
    logic signed [35:0] product_ai, product_aq;
    logic signed [35:0] product_bi, product_bq;

    branch_multiplier multiplier_ai (
        .clk(clk_bb), .a($signed({1'b0, basis_a})), .b(weight_pair_a[17:0]), .product(product_ai)
    );

    branch_multiplier multiplier_aq (
        .clk(clk_bb), .a($signed({1'b0, basis_a})), .b(weight_pair_a[35:18]), .product(product_aq)
    );

    branch_multiplier multiplier_bi (
        .clk(clk_bb), .a($signed({1'b0, basis_b})), .b(weight_pair_b[17:0]), .product(product_bi)
    );

    branch_multiplier multiplier_bq (
        .clk(clk_bb), .a($signed({1'b0, basis_b})), .b(weight_pair_b[35:18]), .product(product_bq)
    );

    // Register the weight products next to their multipliers, because the
    // route from the DSP output into the adders limited the clock rate
    logic signed [35:0] held_ai = '0, held_aq = '0, held_bi = '0, held_bq = '0;

    always_ff @(posedge clk_bb) begin
        held_ai <= product_ai;
        held_aq <= product_aq;
        held_bi <= product_bi;
        held_bq <= product_bq;
    end

    // Sum the pre-gain. The settle products come from the power multiplier,
    // and lane B accumulates on top of them.
    logic signed [38:0] start_sum_i = '0, start_sum_q = '0;
    logic signed [38:0] sum_ai = '0, sum_aq = '0, sum_bi = '0, sum_bq = '0;
    logic [21:0]        gain_next = '0, gain_after = '0;
    logic               gain_clip = 1'b0;
    logic               gain_clip_held = 1'b0;

    // Give each sum its own load and accumulate enables, because the shared
    // enable drove 156 flops and its route set the clock rate of the image
    logic [3:0] sum_load = '0;
    logic [3:0] sum_add = '0;

    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            sum_load <= '0;
            sum_add  <= '0;
        end else begin
            sum_load <= {4{step[7]}};
            sum_add  <= {4{step[8] || step[9] || step[10]}};
        end
    end

    always_ff @(posedge clk_bb) begin
        if (step[4]) start_sum_i <= sum_start(start_weight_i) + 39'(power_product);
        if (step[5]) start_sum_q <= sum_start(start_weight_q) + 39'(power_product);

        if (sum_load[0])     sum_ai <= 39'(held_ai);
        else if (sum_add[0]) sum_ai <= sum_ai + 39'(held_ai);

        if (sum_load[1])     sum_aq <= 39'(held_aq);
        else if (sum_add[1]) sum_aq <= sum_aq + 39'(held_aq);

        if (sum_load[2])     sum_bi <= start_sum_i + 39'(held_bi);
        else if (sum_add[2]) sum_bi <= sum_bi + 39'(held_bi);

        if (sum_load[3])     sum_bq <= start_sum_q + 39'(held_bq);
        else if (sum_add[3]) sum_bq <= sum_bq + 39'(held_bq);

        if (step[13]) gain_clip      <= clipped(gain_next[21:17]) || clipped(gain_after[21:17]);
        if (step[16]) gain_clip_held <= gain_clip;
    end

    // Swap the two gain sums every cycle, so the one the multiplier needs
    // next (I, Q, I, Q) is always in gain_next and no offset steers the
    // multiplier input. The gain is saturated on its way in.
    always_ff @(posedge clk_bb) begin
        if (step[12]) begin
            gain_next  <= 22'((sum_ai + sum_bi) >>> 17);
            gain_after <= 22'((sum_aq + sum_bq) >>> 17);
        end else begin
            gain_next  <= gain_after;
            gain_after <= gain_next;
        end
    end

    // Complex multiply, one product a cycle
    logic signed [17:0] gain_a;
    logic signed [17:0] gain_b;
    logic signed [35:0] gain_product;

    assign gain_a = saturate_gain(gain_next);
    assign gain_b = (step[14] || step[15]) ? 18'(sample_q) : 18'(sample_i);

    branch_multiplier multiplier_gain (
        .clk(clk_bb), .a(gain_a), .b(gain_b), .product(gain_product)
    );

    // Round and saturate
    localparam logic signed [35:0] HALF = 36'sd32768;

    logic signed [35:0] rounded_i = '0, rounded_q = '0;
    logic [19:0]        total_i = '0, total_q = '0;
    logic [15:0]        held_i = '0;
    logic               held_clip = 1'b0;

    always_ff @(posedge clk_bb) begin
        if (step[15]) rounded_i <= gain_product + HALF;
        if (step[16]) total_i   <= 20'((rounded_i - gain_product) >>> 16);
        if (step[17]) begin
            held_i    <= saturate_sample(total_i);
            held_clip <= clipped(total_i[19:15]);
            rounded_q <= gain_product + HALF;
        end
        if (step[18]) total_q <= 20'((rounded_q + gain_product) >>> 16);
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            out_strobe <= 1'b0;
            y_i        <= '0;
            y_q        <= '0;
            saturated  <= 1'b0;
        end else begin
            out_strobe <= step[19];
            if (step[19]) begin
                y_i       <= permit ? held_i : '0;
                y_q       <= permit ? saturate_sample(total_q) : '0;
                saturated <= permit && (gain_clip_held || held_clip || clipped(total_q[19:15]));
            end else begin
                saturated <= 1'b0;
            end
        end
    end

endmodule
