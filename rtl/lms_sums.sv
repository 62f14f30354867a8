// Normal-equation sums of the eight branches

module lms_sums (
    input  logic               clk,
    input  logic               rst,

    input  logic [7:0]         clear,
    input  logic               fold_start,
    input  logic               fold_abort,
    input  logic [2:0]         fold_branch,
    input  logic [3:0]         forget_shift,
    output logic               fold_busy = 1'b0,
    output logic               fold_done = 1'b0,

    output logic [6:0]         acc_address,
    input  logic [63:0]        acc_data,

    input  logic [2:0]         solve_branch,
    input  logic [9:0]         solve_read_address,
    output logic [63:0]        solve_read_data,
    input  logic               solve_write,
    input  logic [9:0]         solve_write_address,
    input  logic [63:0]        solve_write_data
);

    localparam int WORDS = 75;
    localparam int SUM_WORDS = 8 * WORDS;

    // Look up the branch base, which keeps a multiplier out of the address
    function automatic logic [9:0] base_of(input logic [2:0] branch);
        case (branch)
            3'd0:    return 10'd0;
            3'd1:    return 10'd75;
            3'd2:    return 10'd150;
            3'd3:    return 10'd225;
            3'd4:    return 10'd300;
            3'd5:    return 10'd375;
            3'd6:    return 10'd450;
            default: return 10'd525;
        endcase
    endfunction

    // Mark cleared branches
    // A cleared branch reads as zero until its next fold has rewritten all
    // of its words, so a clear takes effect at once without a RAM sweep.
    logic [7:0] cleared = 8'hFF;
    logic       fold_finish, stop;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) cleared <= 8'hFF;
        else     cleared <= (fold_finish ? cleared & ~(8'd1 << fold_branch) : cleared) | clear;
    end

    // Stop the fold on a clear of its own branch
    assign stop = fold_abort || clear[fold_branch];

    // Step the fold, one word a cycle
    logic [6:0] word = '0;
    logic       read_valid = 1'b0, add_valid = 1'b0;
    logic [6:0] read_word = '0, add_word = '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fold_busy  <= 1'b0;
            word       <= '0;
            read_valid <= 1'b0;
            add_valid  <= 1'b0;
            read_word  <= '0;
            add_word   <= '0;
        end else begin
            read_valid <= fold_busy && !stop;
            read_word  <= word;
            add_valid  <= read_valid && !stop;
            add_word   <= read_word;
            if (fold_start) begin
                fold_busy <= 1'b1;
                word      <= '0;
            end else if (stop) begin
                fold_busy <= 1'b0;
            end else if (fold_busy) begin
                word <= word + 7'd1;
                if (word == 7'(WORDS - 1))
                    fold_busy <= 1'b0;
            end
        end
    end

    assign acc_address = word;
    assign fold_finish = add_valid && add_word == 7'(WORDS - 1) && !stop;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) fold_done <= 1'b0;
        else     fold_done <= fold_finish;
    end

    // Share the RAM between the fold and the solve
    // Neither reads a word in the cycle it is written, so the read-during-
    // write bypass is left out.
    (* ram_style = "block", no_rw_check *)
    logic [63:0] words [0:1023];
    logic [9:0]  read_address, write_address = '0;
    logic        write_enable = 1'b0;
    logic [63:0] write_data = '0, ram_data = '0;
    logic        masked = 1'b0;

    assign read_address = fold_busy ? base_of(fold_branch) + 10'(word) : solve_read_address;

    always_ff @(posedge clk) begin
        ram_data <= words[read_address];
        masked   <= fold_busy ? cleared[fold_branch]
                              : solve_read_address < 10'(SUM_WORDS) && cleared[solve_branch];
        if (write_enable)
            words[write_address] <= write_data;
    end

    // Add the capture a cycle after the read, then take off S >>> f
    logic signed [63:0] old_sum, held_sum = '0, added_sum = '0;

    assign old_sum = masked ? 64'sd0 : $signed(ram_data);

    always_ff @(posedge clk) begin
        held_sum  <= old_sum;
        added_sum <= old_sum + $signed(acc_data);
    end

    // Shift right by f on four multipliers, by 2^(16 - f) and a 16-bit drop
    // The shifted pieces never overlap, so they are joined without adders.
    logic [16:0]        forget_factor;
    logic [34:0]        piece_0, piece_1, piece_2;
    logic signed [26:0] piece_3;
    logic [80:0]        joined;
    logic signed [63:0] forgotten;

    always_comb begin
        forget_factor = '0;
        for (int f = 0; f < 16; f++)
            if (forget_shift == 4'(f)) forget_factor[16 - f] = 1'b1;
    end

    assign piece_0   = 35'(held_sum[17:0]) * 35'(forget_factor);
    assign piece_1   = 35'(held_sum[35:18]) * 35'(forget_factor);
    assign piece_2   = 35'(held_sum[53:36]) * 35'(forget_factor);
    assign piece_3   = 27'($signed(held_sum[63:54])) * 27'($signed({1'b0, forget_factor}));
    assign joined    = 81'(piece_0) | (81'(piece_1) << 18) | (81'(piece_2) << 36) | {piece_3, 54'd0};
    assign forgotten = $signed(joined[79:16]);

    // Leave the bits below the drop and the sign copy above bit 79
    logic unused;
    assign unused = ^{joined[80], joined[15:0]};

    // Write the folded word or the solve's word
    always_ff @(posedge clk) begin
        write_enable <= 1'b0;
        if (add_valid && !stop) begin
            write_enable  <= 1'b1;
            write_address <= base_of(fold_branch) + 10'(add_word);
            write_data    <= added_sum - forgotten;
        end else if (solve_write && !fold_busy && !add_valid) begin
            write_enable  <= 1'b1;
            write_address <= solve_write_address;
            write_data    <= solve_write_data;
        end
    end

    assign solve_read_data = old_sum;

endmodule
