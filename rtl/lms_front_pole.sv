// Replay state step lane

module lms_front_pole (
    input  logic        clk_lms,
    input  logic        rst_lms,
    input  logic        flush,

    input  logic        issue,
    input  logic [3:0]  index,
    input  logic [39:0] state,
    input  logic [16:0] target,
    input  logic [1:0]  mode,
    input  logic [16:0] mantissa,
    input  logic [4:0]  shift,

    input  logic               borrow,
    input  logic signed [17:0] borrow_a,
    input  logic signed [17:0] borrow_b,
    output logic signed [35:0] product,

    output logic        write = 1'b0,
    output logic [3:0]  write_index = '0,
    output logic [39:0] next_state
);

    localparam logic [1:0] MODE_ZERO = 2'd1;
    localparam logic [1:0] MODE_LOAD = 2'd2;

    logic signed [17:0] error;
    logic [39:0]        state_a = '0, state_b = '0, state_c = '0, state_d = '0;
    logic [3:0]         index_a = '0, index_b = '0;
    logic [1:0]         mode_a = '0, mode_b = '0, mode_c = '0;
    logic [4:0]         shift_a = '0, shift_b = '0;
    logic               valid_a = 1'b0, valid_b = 1'b0;
    logic signed [40:0] delta = '0;

    assign error = $signed({1'b0, target}) - $signed({1'b0, state[39:23]});

    lms_front_multiplier multiplier (
        .clk_lms(clk_lms), .a(borrow ? borrow_a : error), .b(borrow ? borrow_b : $signed({1'b0, mantissa})),
        .product(product)
    );

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            write   <= 1'b0;
        end else begin
            valid_a <= issue && !flush;
            valid_b <= valid_a && !flush;
            write   <= valid_b && !flush;
        end
    end

    always_ff @(posedge clk_lms) begin
        state_a     <= state;
        index_a     <= index;
        mode_a      <= mode;
        shift_a     <= shift;
        state_b     <= state_a;
        index_b     <= index_a;
        mode_b      <= mode_a;
        shift_b     <= shift_a;
        state_c     <= state_b;
        state_d     <= state_c;
        write_index <= index_b;
        mode_c      <= mode_b;
        delta       <= 41'($signed({product, 6'b0}) >>> shift_b);
    end

    // Add the step and clamp to the state range. A loaded state takes the
    // state issued in the cycle before it, before its update (S9 for S10).
    logic signed [41:0] next_sum;

    assign next_sum = $signed({2'b00, state_c}) + 42'(delta);

    always_comb begin
        if (mode_c == MODE_LOAD)      next_state = state_d;
        else if (mode_c == MODE_ZERO) next_state = '0;
        else if (next_sum[41])        next_state = '0;
        else if (next_sum[40])        next_state = '1;
        else                          next_state = next_sum[39:0];
    end

endmodule
