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

    output logic [7:0][19:0]  flags_a,
    output logic [7:0][19:0]  flags_b,
    output logic [7:0]        active_bad,
    output logic [7:0]        other_bad,
    output logic              fault
);

    // Prepare both limits as signed bounds
    logic signed [17:0] start_high, start_low, thermal_high, thermal_low;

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
    // both limits on the way in.
    logic [7:0] write_seen;
    logic [5:0] address_seen;
    logic       above_start, below_start, above_thermal, below_thermal;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) write_seen <= '0;
        else        write_seen <= param_write;
    end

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
    // cycle later, because the result fans out to 320 flags. The bank cannot
    // swap before then, since a commit makes it ready one cycle after the
    // last write at the earliest.
    logic [7:0] flag_write, flag_bank_a;
    logic [4:0] flag_index;
    logic       flag_value;

    // A write taken just before a clk_bb reset still lands in the branch, so
    // its flag is kept off the reset as well.
    initial flag_write = '0;

    always_ff @(posedge clk_bb) begin
        flag_write  <= write_seen & ~bank_ready & {8{weight_word}};
        flag_bank_a <= bank_active;
        flag_index  <= word_index;
        flag_value  <= outside;
    end

    // Keep one flag per weight word, bank and branch
    // The flags are not on the clk_bb reset, because the banks keep their
    // words through it.
    initial begin
        flags_a = '0;
        flags_b = '0;
    end

    for (genvar b = 0; b < 8; b++) begin : branch
        always_ff @(posedge clk_bb) begin
            if (flag_write[b]) begin
                if (flag_bank_a[b]) flags_a[b][flag_index] <= flag_value;
                else                flags_b[b][flag_index] <= flag_value;
            end
        end
    end

    // Find the branches whose active bank holds a flag
    logic [7:0] bad_a, bad_b;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            bad_a[b] = |flags_a[b];
            bad_b[b] = |flags_b[b];
        end
    end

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
