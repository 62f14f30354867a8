// Correlation magnitude

module lms_front_magnitude (
    input  logic               clk_lms,
    input  logic               rst_lms,
    input  logic               flush,

    input  logic               start,
    input  logic signed [40:0] sum_i,
    input  logic signed [40:0] sum_q,

    output logic               done = 1'b0,
    output logic [31:0]        magnitude
);

    // Drop the fraction bits with floor
    logic signed [30:0] part_i, part_q;
    logic [30:0]        size_i, size_q;

    assign part_i = 31'(sum_i >>> 10);
    assign part_q = 31'(sum_q >>> 10);
    assign size_i = part_i[30] ? 31'(-part_i) : 31'(part_i);
    assign size_q = part_q[30] ? 31'(-part_q) : 31'(part_q);

    // Square both parts in one shift-and-add register. The low half holds
    // the bits of the I size still to be used, the Q bits shift on their own.
    logic [5:0]  count = '0;
    logic        squaring = 1'b0, rooting = 1'b0;
    logic [30:0] multiplicand_i = '0, multiplicand_q = '0, bits_q = '0;
    logic [63:0] square = '0;
    logic [32:0] partial;

    assign partial = 33'(square[63:32]) + (square[0] ? 33'(multiplicand_i) : 33'd0)
                     + (bits_q[0] ? 33'(multiplicand_q) : 33'd0);

    // Take the root two radicand bits a step, picked by the count so that the
    // square register only shifts while squaring. The compare comes from the
    // borrow of the subtraction.
    logic [33:0] remainder = '0;
    logic [31:0] root = '0;
    logic [1:0]  radicand_bits;
    logic [35:0] widened, trial;

    // A kept difference is at most twice the root, so its top two bits are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [36:0] rest;
    /* verilator lint_on UNUSEDSIGNAL */

    assign radicand_bits = square[7'd63 - {count[4:0], 1'b0} -: 2];
    assign widened       = {remainder, radicand_bits};
    assign trial         = {2'b00, root, 2'b01};
    assign rest          = {1'b0, widened} - {1'b0, trial};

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
                count <= count + 6'd1;
                if (count == 6'd31) begin
                    squaring <= 1'b0;
                    rooting  <= 1'b1;
                    count    <= '0;
                end
            end else if (rooting) begin
                count <= count + 6'd1;
                if (count == 6'd31) begin
                    rooting <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_lms) begin
        if (start) begin
            multiplicand_i <= size_i;
            multiplicand_q <= size_q;
            bits_q         <= size_q;
            square         <= {33'd0, size_i};
            remainder      <= '0;
            root           <= '0;
        end else if (squaring) begin
            square <= {partial, square[31:1]};
            bits_q <= bits_q >> 1;
        end else if (rooting) begin
            if (!rest[36]) begin
                remainder <= rest[33:0];
                root      <= {root[30:0], 1'b1};
            end else begin
                remainder <= widened[33:0];
                root      <= {root[30:0], 1'b0};
            end
        end
    end

    assign magnitude = root;

endmodule
