// Weight range check of the parameter banks

module protect_range (
    input  logic              clk_bb,
    input  logic              rst_bb,

    input  logic [7:0]        param_write,
    input  logic [5:0]        param_address,
    input  logic [17:0]       param_data,
    input  logic [7:0]        bank_active,
    input  logic [7:0]        bank_ready,

    input  logic [16:0]       limit_start,
    input  logic [16:0]       limit_thermal,

    input  logic [3:0]        view_address,
    output logic [19:0]       view_flags,
    output logic [7:0]        active_bad = '0,
    output logic [7:0]        other_bad = '0,
    output logic              fault = 1'b0
);

    // Prepare both limits as signed bounds
    logic signed [17:0] start_high = '0, start_low = '0, thermal_high = '0, thermal_low = '0;

    always_ff @(posedge clk_bb) begin
        start_high   <= 18'(limit_start);
        start_low    <= -18'(limit_start);
        thermal_high <= 18'(limit_thermal);
        thermal_low  <= -18'(limit_thermal);
    end

    // Register the port as the branch feed does
    // The branch units see the write one cycle after the merged port, and
    // their bank state of that cycle decides where it lands, so the copy
    // here reads the same state in the same cycle. The word is compared with
    // both limits on the way in. The claim passes one writer at a time, so
    // at most one branch writes in a cycle. The keep holds this copy apart
    // from the feed register of a branch, which has the same input. Merged,
    // the two shared the address decoding, and that branch's bank writes
    // went through logic placed at the protection file.
    logic       write_seen = 1'b0;
    logic [2:0] branch_seen = '0;
    logic [5:0] address_seen = '0;
    logic       above_start = 1'b0, below_start = 1'b0, above_thermal = 1'b0, below_thermal = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) write_seen <= 1'b0;
        else        write_seen <= |param_write;
    end

    always_ff @(posedge clk_bb) begin
        branch_seen <= '0;
        for (int b = 1; b < 8; b++)
            if (param_write[b]) branch_seen <= 3'(b);
    end

    (* keep *)
    always_ff @(posedge clk_bb) begin
        address_seen  <= param_address;
        above_start   <= $signed(param_data) > start_high;
        below_start   <= $signed(param_data) < start_low;
        above_thermal <= $signed(param_data) > thermal_high;
        below_thermal <= $signed(param_data) < thermal_low;
    end

    // Check the written word
    logic       weight_word, start_word, outside;
    logic [4:0] word_index;

    assign weight_word = address_seen >= 6'd40 && address_seen <= 6'd59;
    assign start_word  = address_seen == 6'd40 || address_seen == 6'd50;
    assign word_index  = 5'(address_seen - 6'd40);
    assign outside     = start_word ? above_start || below_start : above_thermal || below_thermal;

    // Take the decision in the cycle of the branch write and apply it one
    // cycle later, because the flag update reads the stored flags first. The
    // bank cannot swap before then, since a commit makes it ready one cycle
    // after the last write at the earliest.
    logic        flag_write;
    logic [3:0]  flag_word = '0;
    logic [19:0] flag_mask = '0;
    logic        flag_value = 1'b0;

    // A write taken just before a clk_bb reset still lands in the branch, so
    // its flag is kept off the reset as well.
    initial flag_write = 1'b0;

    always_ff @(posedge clk_bb) begin
        flag_write <= write_seen && !bank_ready[branch_seen] && weight_word;
        flag_word  <= {!bank_active[branch_seen], branch_seen};
        flag_mask  <= 20'(1) << word_index;
        flag_value <= outside;
    end

    // Keep one flag per weight word, bank and branch
    // Word {bank, branch} holds the 20 flags of a bank, with bank 1 for B.
    // The flags are not on the clk_bb reset, because the banks keep their
    // words through it. A second copy answers the register reads, so that a
    // read never meets a flag update on the read port.
    (* ram_style = "distributed" *) logic [19:0] flags      [0:15];
    (* ram_style = "distributed" *) logic [19:0] flags_view [0:15];

    logic [19:0] flags_old, flags_new;

    initial begin
        for (int w = 0; w < 16; w++) begin
            flags[w]      = '0;
            flags_view[w] = '0;
        end
    end

    assign flags_old = flags[flag_word];
    assign flags_new = (flags_old & ~flag_mask) | (flag_value ? flag_mask : 20'd0);

    always_ff @(posedge clk_bb) begin
        if (flag_write) begin
            flags[flag_word]      <= flags_new;
            flags_view[flag_word] <= flags_new;
        end
    end

    // Summarize each word one cycle after its update
    // The wide OR is kept off the RAM read this way. The earliest swap that
    // makes the word active lands on the same edge as the summary, because
    // the commit reaches the branch a cycle after the last write, so the
    // active flags below still see the new summary.
    logic        summary_write;
    logic [3:0]  summary_word = '0;
    logic [19:0] summary_flags = '0;
    logic [15:0] word_bad;

    initial begin
        summary_write = 1'b0;
        word_bad      = '0;
    end

    always_ff @(posedge clk_bb) begin
        summary_write <= flag_write;
        summary_word  <= flag_word;
        summary_flags <= flags_new;
        if (summary_write) word_bad[summary_word] <= |summary_flags;
    end

    assign view_flags = flags_view[view_address];

    // Find the branches whose active bank holds a flag
    logic [7:0] bad_a, bad_b;

    assign bad_a = word_bad[7:0];
    assign bad_b = word_bad[15:8];

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            active_bad <= '0;
            other_bad  <= '0;
            fault      <= 1'b0;
        end else begin
            active_bad <= (bank_active & bad_b) | (~bank_active & bad_a);
            other_bad  <= (bank_active & bad_a) | (~bank_active & bad_b);
            fault      <= |active_bad;
        end
    end

endmodule
