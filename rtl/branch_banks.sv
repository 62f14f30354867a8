// Parameter banks of one branch

module branch_banks (
    input  logic        clk_bb,
    input  logic        rst_bb,

    input  logic        strobe,
    input  logic        symbol_start,
    input  logic        swap_hold,
    input  logic [5:2]  step,

    input  logic        param_write,
    input  logic [5:0]  param_address,
    input  logic [17:0] param_data,
    input  logic        param_commit,
    output logic        param_refused = 1'b0,
    input  logic [6:0]  param_read_address,
    output logic [17:0] param_read_data = '0,
    output logic        bank_active,
    output logic        bank_ready,

    output logic [21:0] settle_pole = '0,
    output logic [21:0] offtime_pole = '0,
    output logic [17:0] start_weight_i = '0,
    output logic [17:0] start_weight_q = '0,
    output logic [17:0] settle_weight_i = '0,
    output logic [17:0] settle_weight_q = '0,
    output logic [47:0] quiescent_shifted = '0,
    output logic [4:0]  power_shift = '0,

    output logic [21:0] pole_a = '0,
    output logic [21:0] pole_b = '0,
    output logic [35:0] weight_pair_a = '0,
    output logic [35:0] weight_pair_b = '0
);

    // Bank states
    logic swap;
    logic write_accept;
    logic commit_accept;

    assign swap          = strobe && symbol_start && bank_ready && !swap_hold;
    assign write_accept  = param_write && !bank_ready && !rst_bb;
    assign commit_accept = param_commit && !bank_ready && !rst_bb;

    // Keep the bank states out of the reset, because clearing them could make
    // a partly written bank active. Bank A is active from configuration.
    initial begin
        bank_active = 1'b0;
        bank_ready  = 1'b0;
    end

    always_ff @(posedge clk_bb) begin
        if (swap) begin
            bank_active <= !bank_active;
            bank_ready  <= 1'b0;
        end else if (commit_accept) begin
            bank_ready <= 1'b1;
        end
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) param_refused <= 1'b0;
        else        param_refused <= (param_write || param_commit) && bank_ready;
    end

    // Carry each sample's bank along its read offsets
    logic [5:1] bank_line = '0;

    always_ff @(posedge clk_bb) begin
        bank_line <= {bank_line[4:1], swap ? !bank_active : bank_active};
    end

    // Read-back copy of both banks
    (* ram_style = "block" *)
    logic [17:0] readback_words [0:127];
    logic        readback_bank;

    initial begin
        for (int i = 0; i < 128; i++) readback_words[i] = '0;
    end

    assign readback_bank = param_read_address[6] ? bank_active : !bank_active;

    always_ff @(posedge clk_bb) begin
        if (write_accept) readback_words[{!bank_active, param_address}] <= param_data;
        param_read_data <= readback_words[{readback_bank, param_read_address[5:0]}];
    end

    // Words read before the lanes start live in fabric registers. They are
    // written in the cycle of the port write, because a commit in that same
    // cycle lets the next strobe swap the bank in.
    logic [1:0][16:0] settle_mantissa, offtime_mantissa, quiescent;
    logic [1:0][4:0]  settle_shift, offtime_shift, shift_of_power;
    logic [1:0][17:0] start_i, start_q, settle_i, settle_q;
    logic [1:0][47:0] shifted_quiescent = '0;
    logic             write_bank_now;

    assign write_bank_now = !bank_active;

    initial begin
        settle_mantissa  = '0;
        offtime_mantissa = '0;
        settle_shift     = '0;
        offtime_shift    = '0;
        quiescent        = '0;
        shift_of_power   = '0;
        start_i          = '0;
        start_q          = '0;
        settle_i         = '0;
        settle_q         = '0;
    end

    always_ff @(posedge clk_bb) begin
        if (write_accept) begin
            case (param_address)
                6'd8:  offtime_mantissa[write_bank_now] <= param_data[16:0];
                6'd9:  settle_mantissa[write_bank_now]  <= param_data[16:0];
                6'd24: offtime_shift[write_bank_now]    <= param_data[4:0];
                6'd25: settle_shift[write_bank_now]     <= param_data[4:0];
                6'd32: quiescent[write_bank_now]        <= param_data[16:0];
                6'd33: shift_of_power[write_bank_now]   <= param_data[4:0];
                6'd40: start_i[write_bank_now]          <= param_data;
                6'd49: settle_i[write_bank_now]         <= param_data;
                6'd50: start_q[write_bank_now]          <= param_data;
                6'd59: settle_q[write_bank_now]         <= param_data;
                default: ;
            endcase
        end
    end

    // Keep q << ps ready for both banks
    always_ff @(posedge clk_bb) begin
        for (int b = 0; b < 2; b++) begin
            shifted_quiescent[b] <= 48'(quiescent[b]) << shift_of_power[b];
        end
    end

    // Hold the active words from the second offset of each sample
    // Each group of words has its own copy of the load and of the bank,
    // because one copy of each drove about 170 flops and its route across a
    // spread-out branch set the clock rate of the image.
    logic [3:0] word_load = '0;
    logic [3:0] word_bank = '0;

    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) word_load <= '0;
        else        word_load <= {4{strobe}};
    end

    (* keep *)
    always_ff @(posedge clk_bb) begin
        word_bank <= {4{swap ? !bank_active : bank_active}};
    end

    always_ff @(posedge clk_bb) begin
        if (word_load[0]) begin
            settle_pole  <= {settle_shift[word_bank[0]], settle_mantissa[word_bank[0]]};
            offtime_pole <= {offtime_shift[word_bank[0]], offtime_mantissa[word_bank[0]]};
            power_shift  <= shift_of_power[word_bank[0]];
        end
        if (word_load[1]) begin
            start_weight_i <= start_i[word_bank[1]];
            start_weight_q <= start_q[word_bank[1]];
        end
        if (word_load[2]) begin
            settle_weight_i <= settle_i[word_bank[2]];
            settle_weight_q <= settle_q[word_bank[2]];
        end
        if (word_load[3]) quiescent_shifted <= shifted_quiescent[word_bank[3]];
    end

    // Register accepted writes for the block RAM copies
    logic        write_pending;
    logic        write_bank = 1'b0;
    logic [5:0]  write_address = '0;
    logic [17:0] write_word = '0;

    initial write_pending = 1'b0;

    // Finish a write accepted just before a reset. The read-back copy already
    // holds it, so clearing write_pending here would split the two copies.
    always_ff @(posedge clk_bb) begin
        write_pending <= write_accept;
        write_bank    <= !bank_active;
        write_address <= param_address;
        write_word    <= param_data;
    end

    // Place each word in the copy that its lane reads. Pole words keep the
    // mantissa in the low half and the shift in the high half, weight pairs
    // the I part low and the Q part high.
    logic       pole_a_low, pole_a_high, pole_b_low, pole_b_high;
    logic       pair_a_low, pair_a_high, pair_b_low, pair_b_high;
    logic [1:0] pole_slot, pair_slot;

    assign pole_a_low  = write_pending && write_address[5:2] == 4'b0000;
    assign pole_b_low  = write_pending && write_address[5:2] == 4'b0001;
    assign pole_a_high = write_pending && write_address[5:2] == 4'b0100;
    assign pole_b_high = write_pending && write_address[5:2] == 4'b0101;
    assign pole_slot   = write_address[1:0];

    // Weights 1 to 4 of each part go to pair A and 5 to 8 to pair B
    always_comb begin
        pair_a_low  = 1'b0;
        pair_a_high = 1'b0;
        pair_b_low  = 1'b0;
        pair_b_high = 1'b0;
        case (write_address)
            6'd41, 6'd42, 6'd43, 6'd44: pair_a_low  = write_pending;
            6'd45, 6'd46, 6'd47, 6'd48: pair_b_low  = write_pending;
            6'd51, 6'd52, 6'd53, 6'd54: pair_a_high = write_pending;
            6'd55, 6'd56, 6'd57, 6'd58: pair_b_high = write_pending;
            default: ;
        endcase
    end

    assign pair_slot = write_address[1:0] + (write_address >= 6'd50 ? 2'd1 : 2'd3);

    // Thermal poles and weight pairs, three cycles from index to output
    logic [2:0]  lane_index;
    logic [35:0] pair_a_read, pair_b_read;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] pole_a_read, pole_b_read;
    /* verilator lint_on UNUSEDSIGNAL */

    assign lane_index = {|(step[5:2] & bank_line[5:2]), step[4] | step[5], step[3] | step[5]};

    branch_param_memory pole_a_memory (
        .clk(clk_bb), .write_low(pole_a_low), .write_high(pole_a_high),
        .write_index({write_bank, pole_slot}), .write_data(write_word),
        .read_index(lane_index), .read_data(pole_a_read)
    );

    branch_param_memory pole_b_memory (
        .clk(clk_bb), .write_low(pole_b_low), .write_high(pole_b_high),
        .write_index({write_bank, pole_slot}), .write_data(write_word),
        .read_index(lane_index), .read_data(pole_b_read)
    );

    branch_param_memory pair_a_memory (
        .clk(clk_bb), .write_low(pair_a_low), .write_high(pair_a_high),
        .write_index({write_bank, pair_slot}), .write_data(write_word),
        .read_index(lane_index), .read_data(pair_a_read)
    );

    branch_param_memory pair_b_memory (
        .clk(clk_bb), .write_low(pair_b_low), .write_high(pair_b_high),
        .write_index({write_bank, pair_slot}), .write_data(write_word),
        .read_index(lane_index), .read_data(pair_b_read)
    );

    always_ff @(posedge clk_bb) begin
        pole_a        <= {pole_a_read[22:18], pole_a_read[16:0]};
        pole_b        <= {pole_b_read[22:18], pole_b_read[16:0]};
        weight_pair_a <= pair_a_read;
        weight_pair_b <= pair_b_read;
    end

endmodule
