// Baseband register file

module bb_regs (
    input  logic            clk_bb,
    input  logic            rst_bb,

    input  logic            reg_read,
    input  logic            reg_write,
    input  logic [11:0]     reg_address,
    input  logic [31:0]     reg_write_data,
    output logic [31:0]     reg_read_data = '0,
    output logic [1:0]      reg_response = '0,

    input  logic [116:0]    link_status,
    output logic [17*7-1:0] lane_tap = '0,
    output logic            retrain = 1'b0,
    output logic            clear_counts = 1'b0,

    input  logic            armed,
    input  logic [7:0]      en,
    input  logic [7:0]      permit,
    output logic [6:0]      lead = '0,
    output logic [15:0]     hold = '0,

    output logic [7:0]      param_write = '0,
    output logic [5:0]      param_address = '0,
    output logic [17:0]     param_data = '0,
    output logic [7:0]      param_commit = '0,
    output logic [6:0]      param_read_address,
    input  logic [8*18-1:0] param_read_data,
    input  logic [7:0]      bank_active,
    input  logic [7:0]      bank_ready,
    input  logic [7:0]      param_blocked,
    output logic            param_port_free
);

    localparam logic [31:0] IDENTITY = 32'h6262_0001;
    localparam logic [1:0]  OK       = 2'd0;
    localparam logic [1:0]  REFUSED  = 2'd1;
    localparam logic [1:0]  NO_REG   = 2'd2;
    localparam int          LEAD_MAX = 123;
    localparam int          DELIVERY = 4;

    // Link status fields
    logic [3:0]       status_flags;
    logic [16:0]      status_lane_locked;
    logic [63:0]      status_lane_offset;
    logic [15:0]      status_bad_words;
    logic [15:0]      status_framing_losses;

    assign status_flags          = link_status[3:0];
    assign status_lane_locked    = link_status[20:4];
    assign status_lane_offset    = link_status[84:21];
    assign status_bad_words      = link_status[100:85];
    assign status_framing_losses = link_status[116:101];

    // Count relocks of the link since the reset or the last clear
    logic        link_lock_before = 1'b0, link_locked_once = 1'b0;
    logic [15:0] retrains = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            link_lock_before <= 1'b0;
            link_locked_once <= 1'b0;
            retrains         <= '0;
        end else begin
            link_lock_before <= status_flags[1];
            if (status_flags[1]) link_locked_once <= 1'b1;
            if (clear_counts)
                retrains <= '0;
            else if (status_flags[1] && !link_lock_before && link_locked_once && retrains != 16'hFFFF)
                retrains <= retrains + 16'd1;
        end
    end

    // Register the request next to the register file
    // The request flops have no reset, like the slice's answer flops, so an
    // access that the slice has committed is carried out. The strobes start
    // low from configuration.
    logic        request_read  = 1'b0;
    logic        request_write = 1'b0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;

    always_ff @(posedge clk_bb) begin
        request_read    <= reg_read;
        request_write   <= reg_write;
        request_address <= reg_address;
        request_data    <= reg_write_data;
    end

    // Decode the address one cycle later, into flops
    // Every register gets a flag of its own here, so that the read value and
    // the response of the select stage are AND-OR terms of flops.
    logic        access;
    logic        in_lane_tap = 1'b0, in_lane_offset = 1'b0, in_parameter = 1'b0, in_bank = 1'b0;
    logic        in_identity = 1'b0, in_link = 1'b0, in_control = 1'b0, in_bad_words = 1'b0, in_framing_losses = 1'b0;
    logic        in_retrains = 1'b0, in_lead = 1'b0, in_hold = 1'b0, in_sequencer = 1'b0;
    logic        above_lead = 1'b0;
    logic [4:0]  lane = '0;
    logic [2:0]  branch = '0;
    logic        active_word = 1'b0;
    logic        decode_read = 1'b0, decode_write = 1'b0;
    logic [11:0] decode_address = '0;
    logic [17:0] decode_data = '0;
    logic [3:0][6:0] tap_group = '0;
    logic [6:0]  tap_frame = '0;

    always_ff @(posedge clk_bb) begin
        decode_read       <= request_read;
        decode_write      <= request_write;
        decode_address    <= request_address;
        decode_data       <= request_data[17:0];
        in_lane_tap       <= request_address >= 12'h010 && request_address <= 12'h020;
        in_lane_offset    <= request_address >= 12'h030 && request_address <= 12'h040;
        in_parameter      <= request_address >= 12'h100 && request_address <= 12'h4FF;
        in_bank           <= request_address >= 12'h500 && request_address <= 12'h507;
        in_identity       <= request_address == 12'h000;
        in_link           <= request_address == 12'h001;
        in_control        <= request_address == 12'h002;
        in_bad_words      <= request_address == 12'h003;
        in_framing_losses <= request_address == 12'h004;
        in_retrains       <= request_address == 12'h005;
        in_lead           <= request_address == 12'h080;
        in_hold           <= request_address == 12'h081;
        in_sequencer      <= request_address == 12'h082;
        above_lead        <= request_data > 32'(LEAD_MAX);
        lane              <= request_address == 12'h020 || request_address == 12'h040 ? 5'd16
                                                                                   : {1'b0, request_address[3:0]};
        branch            <= request_address >= 12'h500 ? request_address[2:0]
                                                        : 3'(request_address[10:7] - 4'd2);
        active_word       <= request_address[6];
    end

    // Pick four lane taps by the low address bits
    // The taps sit with the lanes at the device edge, so their 17-way select
    // is split over the decode and select stages. They change only on a
    // committed write, which ends long before the next access.
    always_ff @(posedge clk_bb) begin
        for (int g = 0; g < 4; g++)
            tap_group[g] <= lane_tap[7*(4*g + int'(request_address[1:0])) +: 7];
        tap_frame <= lane_tap[7*16 +: 7];
    end

    assign access             = decode_read || decode_write;
    assign param_read_address = decode_address[6:0];

    // Free the read port while no PARAM read is in its decode cycle
    // The branch RAM takes the read address on the edge that ends the decode
    // cycle of a PARAM read. The flag is a flop, because it reaches the read
    // port of every branch.
    logic port_free = 1'b1;

    always_ff @(posedge clk_bb)
        port_free <= !(request_read && request_address >= 12'h100 && request_address <= 12'h4FF);

    assign param_port_free = port_free;

    // Select the indexed fields into flops
    // The lane status sits in the receiver at the device edge, so the lane
    // and branch selects get a cycle of their own before the read mux.
    logic        select_read = 1'b0, select_write = 1'b0, select_access = 1'b0;
    logic [11:0] select_address = '0;
    logic [17:0] select_data = '0;
    logic        select_lane_tap = 1'b0, select_parameter = 1'b0, select_bank = 1'b0;
    logic [6:0]  select_tap = '0;
    logic        select_locked = 1'b0, select_bank_ready = 1'b0, select_bank_active = 1'b0, select_blocked = 1'b0;
    logic [3:0]  select_offset = '0;

    always_ff @(posedge clk_bb) begin
        select_read        <= decode_read;
        select_write       <= decode_write;
        select_access      <= access;
        select_address     <= decode_address;
        select_data        <= decode_data;
        select_lane_tap    <= in_lane_tap;
        select_parameter   <= in_parameter;
        select_bank        <= in_bank;
        select_tap         <= lane[4] ? tap_frame : tap_group[lane[3:2]];
        select_locked      <= status_lane_locked[lane];
        select_offset      <= status_lane_offset[4*lane[3:0] +: 4];
        select_bank_ready  <= bank_ready[branch];
        select_bank_active <= bank_active[branch];
        select_blocked     <= param_blocked[branch];
    end

    // Classify the access by what can refuse it
    logic show_identity = 1'b0, show_link = 1'b0, show_bad_words = 1'b0, show_framing_losses = 1'b0, show_retrains = 1'b0;
    logic show_lead = 1'b0, show_hold = 1'b0, show_sequencer = 1'b0, show_tap = 1'b0, show_locked = 1'b0, show_offset = 1'b0, show_bank = 1'b0;
    logic known = 1'b0, refuse_always = 1'b0, refuse_armed = 1'b0, refuse_claimed = 1'b0, param_candidate = 1'b0;

    always_ff @(posedge clk_bb) begin
        show_identity       <= decode_read && in_identity;
        show_link           <= decode_read && in_link;
        show_bad_words      <= decode_read && in_bad_words;
        show_framing_losses <= decode_read && in_framing_losses;
        show_retrains       <= decode_read && in_retrains;
        show_lead           <= decode_read && in_lead;
        show_hold           <= decode_read && in_hold;
        show_sequencer      <= decode_read && in_sequencer;
        show_tap            <= decode_read && in_lane_tap;
        show_locked         <= decode_read && in_lane_offset;
        show_offset         <= decode_read && in_lane_offset && lane != 5'd16;
        show_bank           <= decode_read && in_bank;

        known           <= in_identity || in_link || in_control || in_bad_words || in_framing_losses
                        || in_retrains || in_lead || in_hold || in_sequencer
                        || in_lane_tap || in_lane_offset || in_parameter || in_bank;
        refuse_always   <= decode_write && (in_identity || in_link || in_bad_words || in_framing_losses
                                            || in_retrains || in_sequencer || in_lane_offset
                                            || (in_parameter && active_word) || (in_lead && above_lead));
        refuse_armed    <= decode_write && (in_lead || in_hold);
        refuse_claimed  <= decode_write && (in_parameter || (in_bank && decode_data[0]));
        param_candidate <= decode_write && ((in_parameter && !active_word) || (in_bank && decode_data[0]));
    end

    // Form the read value
    logic [31:0] local_data;

    assign local_data = ({32{show_identity}}       & IDENTITY)
                      | ({32{show_link}}           & {11'd0, status_lane_locked, status_flags})
                      | ({32{show_bad_words}}      & {16'd0, status_bad_words})
                      | ({32{show_framing_losses}} & {16'd0, status_framing_losses})
                      | ({32{show_retrains}}       & {16'd0, retrains})
                      | ({32{show_lead}}           & {25'd0, lead})
                      | ({32{show_hold}}           & {16'd0, hold})
                      | ({32{show_sequencer}}      & {8'd0, permit, en, 7'd0, armed})
                      | ({32{show_tap}}            & {25'd0, select_tap})
                      | ({32{show_locked}}         & {15'd0, select_locked, 16'd0})
                      | ({32{show_offset}}         & {24'd0, 8'(signed'(select_offset))})
                      | ({32{show_bank}}           & {30'd0, select_bank_ready, select_bank_active});

    // Decide the response
    logic       refused;
    logic [1:0] response;
    logic       write_accepted, held_accept;

    assign refused        = refuse_always || (refuse_armed && armed)
                         || (refuse_claimed && (select_bank_ready || select_blocked));
    assign response       = !known ? NO_REG : refused ? REFUSED : OK;
    assign write_accepted = select_write && known && !refused;
    assign held_accept    = param_candidate && !select_bank_ready && !select_blocked;

    // Answer six cycles after the strobe, parameter words from the branch
    // RAM after its read cycle and the register next to each branch. The
    // slice of this domain captures the answer that late (ANSWER_DELAY 6),
    // because the register file, the receiver status, the branch read-back
    // and the slice sit far apart on the device. These flops have no reset,
    // so an access that the slice committed always returns the answer it
    // was given.
    logic        parameter_read = 1'b0, answer_parameter = 1'b0;
    logic [2:0]  read_branch = '0, answer_branch = '0;
    logic [31:0] read_data = '0, answer_data = '0;
    logic [1:0]  read_response = '0, answer_response = '0;
    logic [17:0] parameter_word = '0;

    always_ff @(posedge clk_bb) begin
        if (access)
            read_branch <= branch;
        if (select_access) begin
            read_response  <= response;
            read_data      <= local_data;
            parameter_read <= select_read && select_parameter;
        end
        answer_branch    <= read_branch;
        answer_response  <= read_response;
        answer_data      <= read_data;
        answer_parameter <= parameter_read;
        parameter_word   <= param_read_data[18*answer_branch +: 18];
        reg_response     <= answer_response;
        reg_read_data    <= answer_parameter ? {14'd0, parameter_word} : answer_data;
    end

    // Register the accepted write before it fans out to the lanes
    // A register that a clk_bb reset clears reads its reset value after the
    // reset, even when the write was answered before it, as if it had landed
    // just before the reset.
    logic        commit = 1'b0;
    logic [11:0] commit_address = '0;
    logic [15:0] commit_data = '0;
    logic        commit_lane_tap = 1'b0;
    logic [4:0]  commit_lane = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) commit <= 1'b0;
        else        commit <= write_accepted;
    end

    logic [4:0] select_lane = '0;
    logic [2:0] select_branch = '0;

    always_ff @(posedge clk_bb) begin
        select_lane      <= lane;
        select_branch    <= branch;
        commit_address   <= select_address;
        commit_data      <= select_data[15:0];
        commit_lane_tap  <= select_lane_tap;
        commit_lane      <= select_lane;
    end

    // Hold the writable registers
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            lane_tap     <= '0;
            lead         <= '0;
            hold         <= '0;
            retrain      <= 1'b0;
            clear_counts <= 1'b0;
        end else begin
            retrain      <= commit && commit_address == 12'h002 && commit_data[0];
            clear_counts <= commit && commit_address == 12'h002 && commit_data[1];
            if (commit && commit_lane_tap)
                lane_tap[7*commit_lane +: 7] <= commit_data[6:0];
            if (commit && commit_address == 12'h080)
                lead <= commit_data[6:0];
            if (commit && commit_address == 12'h081)
                hold <= commit_data[15:0];
        end
    end

    // Hold an accepted parameter write or commit until it has reached the bank
    // The bank words and states are kept through a clk_bb reset, but the
    // flops on the way to them are cleared by it. The request is therefore
    // kept in flops without a reset and sent again after a reset that
    // overtook it, so a write answered 0x80 always lands. Sending it twice
    // is harmless, because no swap can come between the two.
    logic        held_valid = 1'b0;
    logic        held_new   = 1'b0;
    logic        held_commit = 1'b0;
    logic [2:0]  held_branch = '0;
    logic [5:0]  held_address = '0;
    logic [17:0] held_data = '0;
    logic        sent = 1'b0, delivered;
    logic [1:0]  sent_age = '0;

    assign delivered   = sent && sent_age == 2'(DELIVERY - 1) && !held_new;

    always_ff @(posedge clk_bb) begin
        held_new <= held_accept;
        if (held_accept) begin
            held_valid   <= 1'b1;
            held_commit  <= select_bank;
            held_branch  <= select_branch;
            held_address <= select_address[5:0];
            held_data    <= select_data;
        end else if (delivered) begin
            held_valid <= 1'b0;
        end
    end

    // Send it, and count the cycles it needs to pass the feed registers
    // The send decision uses flops only, because the accept comes at the end
    // of the response decode.
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            sent          <= 1'b0;
            sent_age      <= '0;
            param_write   <= '0;
            param_address <= '0;
            param_data    <= '0;
            param_commit  <= '0;
        end else begin
            param_write  <= '0;
            param_commit <= '0;
            if (held_new || (held_valid && !sent)) begin
                sent     <= 1'b1;
                sent_age <= '0;
                if (held_commit) begin
                    param_commit[held_branch] <= 1'b1;
                end else begin
                    param_write[held_branch] <= 1'b1;
                    param_address            <= held_address;
                    param_data               <= held_data;
                end
            end else if (delivered) begin
                sent <= 1'b0;
            end else if (sent) begin
                sent_age <= sent_age + 2'd1;
            end
        end
    end

endmodule
