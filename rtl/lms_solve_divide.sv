// Restoring divider of the solve

module lms_solve_divide (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [35:0] divisor,
    input  logic [35:0] remainder_start,
    input  logic [32:0] dividend_low,
    input  logic [5:0]  steps,

    output logic        busy = 1'b0,
    output logic        done = 1'b0,
    output logic [32:0] quotient = '0,
    output logic        remainder_fits
);

    // Take the operands with start and shift from the cycle after next
    // The idle cycle keeps the latency of a divider with registered inputs.
    // remainder_start must be below the divisor, so that the quotient fits
    // in the given number of steps. The dividend bits leave the top of
    // quotient as the quotient bits enter at the bottom.
    logic [35:0] held_divisor = '0, remainder = '0;
    logic [5:0]  left = '0;
    logic        armed = 1'b0;
    logic [36:0] trial;

    assign trial          = {remainder, quotient[32]} - {1'b0, held_divisor};
    assign remainder_fits = !trial[36];

    always_ff @(posedge clk) begin
        if (start) held_divisor <= divisor;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            done      <= 1'b0;
            armed     <= 1'b0;
            left      <= '0;
            quotient  <= '0;
            remainder <= '0;
        end else begin
            done  <= 1'b0;
            armed <= start;
            if (start) begin
                left      <= steps;
                quotient  <= dividend_low;
                remainder <= remainder_start;
            end else if (armed) begin
                busy <= 1'b1;
            end else if (busy) begin
                quotient  <= {quotient[31:0], remainder_fits};
                remainder <= remainder_fits ? trial[35:0] : {remainder[34:0], quotient[32]};
                left      <= left - 6'd1;
                if (left == 6'd1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
