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

    output logic              done = 1'b0,
    output logic signed [7:0] offset = '0
);

    // Form the rounded quotient (2 |v| + d) / (2 d). The size 2 |v| and the
    // upper part of the denominator are taken a cycle after the start, while
    // the inputs still hold, so every step has one two-input carry chain.
    logic signed [32:0] spread = '0;
    logic signed [34:0] denominator = '0;
    logic [39:0]        size = '0;
    logic [7:0]         limit = '0;
    logic               held_fine = 1'b0;
    logic [1:0]         setup = '0, finishing = '0;

    // Divide by restoring with seven quotient bits, because the result is
    // clamped at 64 and a larger quotient then comes out as 127
    logic [2:0]  count = '0;
    logic        dividing = 1'b0, negative = 1'b0, flat = 1'b0;
    logic [39:0] remainder = '0, divisor = '0;
    logic [40:0] trial;
    logic [6:0]  quotient = '0;

    // Take the compare from the borrow of the subtraction, so a step has one carry chain
    assign trial = {1'b0, remainder} - {1'b0, divisor};

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            setup     <= '0;
            dividing  <= 1'b0;
            finishing <= '0;
            done      <= 1'b0;
        end else begin
            done <= finishing == 2'd2 && !flush;
            if (flush) begin
                setup     <= '0;
                dividing  <= 1'b0;
                finishing <= '0;
            end else if (start) begin
                setup <= 2'd1;
            end else if (setup == 2'd1) begin
                setup <= 2'd2;
            end else if (setup == 2'd2) begin
                setup    <= '0;
                dividing <= 1'b1;
                count    <= 3'd6;
            end else if (dividing) begin
                count <= count - 3'd1;
                if (count == 3'd0) begin
                    dividing  <= 1'b0;
                    finishing <= 2'd1;
                end
            end else begin
                finishing <= finishing == 2'd1 ? 2'd2 : 2'd0;
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (start) begin
            held_fine   <= fine;
            spread      <= 33'($signed({1'b0, upper})) - 33'($signed({1'b0, lower}));
            denominator <= 35'($signed({1'b0, centre, 1'b0})) - 35'($signed({1'b0, lower}));
        end
        if (setup == 2'd1) begin
            size        <= (spread[32] ? 40'(-spread) : 40'(spread)) << (held_fine ? 4 : 7);
            denominator <= denominator - 35'($signed({1'b0, upper}));
        end
        if (setup == 2'd2) begin
            remainder <= size + 40'($unsigned(denominator));
            divisor   <= 40'($unsigned(denominator)) << 7;
            quotient  <= '0;
            negative  <= spread[32];
            flat      <= denominator <= 35'sd0;
            limit     <= held_fine ? 8'd8 : 8'd64;
        end else if (dividing) begin
            if (!trial[40]) begin
                remainder       <= trial[39:0];
                quotient[count] <= 1'b1;
            end
            divisor <= divisor >> 1;
        end
    end

    // Clamp and sign the offset, then wait a cycle so that done comes 12
    // cycles after the start
    logic [7:0] clamped;

    assign clamped = 8'(quotient) > limit ? limit : 8'(quotient);

    always_ff @(posedge clk_lms) begin
        if (finishing == 2'd1) offset <= flat ? 8'sd0 : negative ? -8'(clamped) : 8'(clamped);
    end

endmodule
