// Registered multiplier of the LMS engine

module lms_front_multiplier (
    input  logic               clk_lms,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [35:0] product
);

    logic signed [17:0] a_held;
    logic signed [17:0] b_held;

    always_ff @(posedge clk_lms) begin
        a_held  <= a;
        b_held  <= b;
        product <= a_held * b_held;
    end

endmodule
