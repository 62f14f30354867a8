// Parabola vertex of three magnitudes

module lms_front_vertex (
    input  logic              clk_lms,
    input  logic              rst_lms,
    input  logic              flush,

    input  logic              start,
    input  logic              fine,
    input  logic [31:0]       lower,
    input  logic [31:0]       centre,
    input  logic [31:0]       upper,

    output logic              done,
    output logic signed [7:0] offset
);

    // Form the rounded quotient (2 |v| + d) / (2 d). The numerator and the
    // denominator are registered and the size is taken a cycle later, so
    // that no cycle holds more than one carry chain before the division.
    logic signed [40:0] numerator;
    logic signed [34:0] denominator;
    logic [40:0]        size;
    logic [7:0]         half;
    logic signed [40:0] spread;
    logic               held_fine;
    logic [1:0]         setup;

    assign half   = held_fine ? 8'd8 : 8'd64;
    assign spread = 41'($signed({1'b0, upper})) - 41'($signed({1'b0, lower}));

    // Divide by restoring, nine quotient bits, because the result is clamped at 64
    logic [3:0]  count;
    logic        dividing, negative, flat;
    logic [49:0] remainder, divisor;
    logic [50:0] trial;
    logic [8:0]  quotient;
    logic [7:0]  limit;

    // Take the compare from the borrow of the subtraction, so a step has one carry chain
    assign trial = {1'b0, remainder} - {1'b0, divisor};

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            setup    <= '0;
            dividing <= 1'b0;
            done     <= 1'b0;
        end else begin
            done <= 1'b0;
            if (flush) begin
                setup    <= '0;
                dividing <= 1'b0;
            end else if (start) begin
                setup <= 2'd1;
            end else if (setup == 2'd1) begin
                setup <= 2'd2;
            end else if (setup == 2'd2) begin
                setup    <= '0;
                dividing <= 1'b1;
                count    <= 4'd8;
            end else if (dividing) begin
                count <= count - 4'd1;
                if (count == 4'd0) begin
                    dividing <= 1'b0;
                    done     <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (start) begin
            held_fine   <= fine;
            numerator   <= fine ? spread <<< 3 : spread <<< 6;
            denominator <= 35'($signed({1'b0, centre, 1'b0})) - 35'($signed({1'b0, lower}))
                           - 35'($signed({1'b0, upper}));
        end
        if (setup == 2'd1) size <= numerator[40] ? 41'(-numerator) : 41'(numerator);
        if (setup == 2'd2) begin
            remainder <= 50'(2 * 50'(size)) + 50'($unsigned(denominator));
            divisor   <= 50'($unsigned(denominator)) << 9;
            quotient  <= '0;
            negative  <= numerator[40];
            flat      <= denominator <= 35'sd0;
            limit     <= half;
        end else if (dividing) begin
            if (!trial[50]) begin
                remainder       <= trial[49:0];
                quotient[count] <= 1'b1;
            end
            divisor <= divisor >> 1;
        end
    end

    logic [7:0] clamped;

    assign clamped = quotient > 9'(limit) ? limit : quotient[7:0];
    assign offset  = flat ? 8'sd0 : negative ? -8'(clamped) : 8'(clamped);

endmodule
