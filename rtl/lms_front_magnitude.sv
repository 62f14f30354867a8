// Correlation magnitude

module lms_front_magnitude (
    input  logic               clk_lms,
    input  logic               rst_lms,
    input  logic               flush,

    input  logic               start,
    input  logic               fine,
    input  logic signed [47:0] sum_i,
    input  logic signed [47:0] sum_q,

    output logic               done,
    output logic [31:0]        magnitude
);

    // Drop the fraction bits with floor
    logic signed [47:0] part_i, part_q;
    logic [31:0]        size_i, size_q;

    assign part_i = fine ? sum_i >>> 14 : sum_i >>> 10;
    assign part_q = fine ? sum_q >>> 14 : sum_q >>> 10;
    assign size_i = part_i[47] ? 32'(-part_i) : 32'(part_i);
    assign size_q = part_q[47] ? 32'(-part_q) : 32'(part_q);

    // Square both parts by shift and add, then take the root a bit a step
    logic [6:0]  count;
    logic        squaring, rooting;
    logic [63:0] multiplicand_i, multiplicand_q;
    logic [31:0] multiplier_i, multiplier_q;
    logic [63:0] square_i, square_q;
    logic [63:0] remainder, root, bit_value;
    logic [63:0] trial;
    logic [64:0] rest;

    // The root never has a bit at or below the trial bit, so OR is the sum.
    // The compare comes from the borrow of the subtraction.
    assign trial = root | bit_value;
    assign rest  = {1'b0, remainder} - {1'b0, trial};

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            squaring <= 1'b0;
            rooting  <= 1'b0;
            done     <= 1'b0;
        end else begin
            done <= 1'b0;
            if (flush) begin
                squaring <= 1'b0;
                rooting  <= 1'b0;
            end else if (start) begin
                squaring <= 1'b1;
                count    <= '0;
            end else if (squaring) begin
                count <= count + 7'd1;
                if (count == 7'd31) begin
                    squaring <= 1'b0;
                    rooting  <= 1'b1;
                    count    <= '0;
                end
            end else if (rooting) begin
                count <= count + 7'd1;
                if (count == 7'd31) begin
                    rooting <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (start) begin
            multiplicand_i <= 64'(size_i);
            multiplicand_q <= 64'(size_q);
            multiplier_i   <= size_i;
            multiplier_q   <= size_q;
            square_i       <= '0;
            square_q       <= '0;
        end else if (squaring) begin
            if (multiplier_i[0]) square_i <= square_i + multiplicand_i;
            if (multiplier_q[0]) square_q <= square_q + multiplicand_q;
            multiplicand_i <= multiplicand_i << 1;
            multiplicand_q <= multiplicand_q << 1;
            multiplier_i   <= multiplier_i >> 1;
            multiplier_q   <= multiplier_q >> 1;
            if (count == 7'd31) begin
                remainder <= (multiplier_i[0] ? square_i + multiplicand_i : square_i)
                           + (multiplier_q[0] ? square_q + multiplicand_q : square_q);
                root      <= '0;
                bit_value <= 64'd1 << 62;
            end
        end else if (rooting) begin
            if (!rest[64]) begin
                remainder <= rest[63:0];
                root      <= (root >> 1) + bit_value;
            end else begin
                root <= root >> 1;
            end
            bit_value <= bit_value >> 2;
        end
    end

    assign magnitude = root[31:0];

endmodule
