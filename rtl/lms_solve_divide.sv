// Restoring divider of the solve

module lms_solve_divide (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [35:0] divisor,
    input  logic [35:0] remainder_start,
    input  logic [32:0] dividend_low,
    input  logic [5:0]  steps,

    output logic        busy,
    output logic        done,
    output logic [32:0] quotient,
    output logic [35:0] remainder
);

    // Shift in one dividend bit a cycle
    // remainder_start must be below the divisor, so that the quotient fits
    // in the given number of steps.
    logic [32:0] low;
    logic [5:0]  left;
    logic [36:0] trial;

    assign trial = {remainder[35:0], low[32]} - {1'b0, divisor};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            left      <= '0;
            low       <= '0;
            quotient  <= '0;
            remainder <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                left      <= steps;
                low       <= dividend_low;
                quotient  <= '0;
                remainder <= remainder_start;
            end else if (busy) begin
                low <= {low[31:0], 1'b0};
                if (!trial[36]) begin
                    remainder <= trial[35:0];
                    quotient  <= {quotient[31:0], 1'b1};
                end else begin
                    remainder <= {remainder[34:0], low[32]};
                    quotient  <= {quotient[31:0], 1'b0};
                end
                left <= left - 6'd1;
                if (left == 6'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
