// Capture register file

module capture_regs #(
    parameter int ANSWER_DELAY = 1
) (
    input  logic         clk_bb,
    input  logic         rst_bb,

    input  logic         reg_read,
    input  logic         reg_write,
    input  logic [11:0]  reg_address,
    input  logic [31:0]  reg_write_data,
    output logic [31:0]  reg_read_data = '0,
    output logic [1:0]   reg_response = '0,

    output logic         start = 1'b0,
    output logic         stop = 1'b0,
    output logic [7:0]   branches = 8'hFF,
    output logic [15:0]  wake_number = 16'd1,
    output logic [7:0]   pre_delay = 8'd8,
    output logic [15:0]  settle = 16'd128,
    output logic [15:0]  timeout = 16'd256,
    output logic [3:0]   offset_count = 4'd1,
    output logic [8*16-1:0] offsets = '0,

    input  logic         running,
    input  logic [31:0]  status,
    input  logic [15:0]  started,
    input  logic [15:0]  filled,
    input  logic [15:0]  cancelled,
    input  logic [15:0]  skipped
);

    localparam logic [31:0] IDENTITY = 32'h6361_0001;
    localparam logic [1:0]  OK       = 2'd0;
    localparam logic [1:0]  REFUSED  = 2'd1;
    localparam logic [1:0]  NO_REG   = 2'd2;

    // Register the bus when the slice takes the answer later
    // The slice is placed near the host side and the decode drives every
    // schedule register, so the bus is not decoded in the cycle it arrives.
    logic        bus_read = 1'b0, bus_write = 1'b0;
    logic [11:0] bus_address = '0;
    logic [15:0] bus_write_data = '0;
    logic        above_byte = 1'b0, above_half = 1'b0, data_zero = 1'b0, above_eight = 1'b0;

    if (ANSWER_DELAY < 1 || ANSWER_DELAY > 3) begin : bad_delay
        $error("capture_regs: ANSWER_DELAY must be 1, 2 or 3");
    end

    // The bus and answer flops have no reset, so that an access the slice
    // committed before a clk_bb reset still returns its own answer. The
    // stores and commands after them are on the reset.
    if (ANSWER_DELAY >= 2) begin : bus_stage
        // Compare the write value on the way in, so that each refusal is
        // a single flop in the decode cycle
        always_ff @(posedge clk_bb) begin
            bus_read       <= reg_read;
            bus_write      <= reg_write;
            bus_address    <= reg_address;
            bus_write_data <= reg_write_data[15:0];
            above_byte     <= reg_write_data[31:8] != '0;
            above_half     <= reg_write_data[31:16] != '0;
            data_zero      <= reg_write_data == '0;
            above_eight    <= reg_write_data[31:4] != '0 || (reg_write_data[3] && reg_write_data[2:0] != '0);
        end
    end else begin : bus_direct
        assign bus_read       = reg_read;
        assign bus_write      = reg_write;
        assign bus_address    = reg_address;
        assign bus_write_data = reg_write_data[15:0];
        assign above_byte     = reg_write_data[31:8] != '0;
        assign above_half     = reg_write_data[31:16] != '0;
        assign data_zero      = reg_write_data == '0;
        assign above_eight    = reg_write_data[31:4] != '0 || (reg_write_data[3] && reg_write_data[2:0] != '0);
    end

    // Decode
    logic       is_offset;
    logic [2:0] offset_index;

    assign is_offset    = bus_address[11:3] == 9'h002;
    assign offset_index = bus_address[2:0];

    // Refuse a value out of range, or any schedule setting while it runs
    logic offset_bad, branches_bad, wake_bad, pre_delay_bad, half_bad, count_bad, control_bad;

    assign offset_bad    = running || above_half;
    assign branches_bad  = running || above_byte || data_zero;
    assign wake_bad      = running || above_half || data_zero;
    assign pre_delay_bad = running || above_byte;
    assign half_bad      = running || above_half;
    assign count_bad     = running || above_eight || data_zero;
    assign control_bad   = bus_write_data[0] && (running || bus_write_data[1]);

    logic [1:0] response;

    always_comb begin
        response = OK;
        if (is_offset) begin
            if (bus_write && offset_bad) response = REFUSED;
        end else begin
            case (bus_address)
                12'h000, 12'h002, 12'h003, 12'h004:
                         if (bus_write) response = REFUSED;
                12'h001: if (bus_write && control_bad) response = REFUSED;
                12'h008: if (bus_write && branches_bad) response = REFUSED;
                12'h009: if (bus_write && wake_bad) response = REFUSED;
                12'h00A: if (bus_write && pre_delay_bad) response = REFUSED;
                12'h00B, 12'h00C:
                         if (bus_write && half_bad) response = REFUSED;
                12'h00D: if (bus_write && count_bad) response = REFUSED;
                default: response = NO_REG;
            endcase
        end
    end

    // Select the read source
    localparam int SOURCES = 11;

    logic [SOURCES-1:0]       select;
    logic [SOURCES-1:0][31:0] source;
    logic [15:0]              offset_word, answer_offset = '0;

    assign offset_word = offsets[16*offset_index +: 16];

    assign source[0] = IDENTITY;
    assign source[1] = status;
    assign source[2] = {filled, started};
    assign source[3] = {skipped, cancelled};
    assign source[4] = {24'd0, branches};
    assign source[5] = {16'd0, wake_number};
    assign source[6] = {24'd0, pre_delay};
    assign source[7] = {16'd0, settle};
    assign source[8] = {16'd0, timeout};
    assign source[9] = {28'd0, offset_count};
    assign source[10] = {16'd0, answer_offset};

    always_comb begin
        select = '0;
        if (bus_read) begin
            if (is_offset) begin
                select[10] = 1'b1;
            end else begin
                case (bus_address)
                    12'h000: select[0] = 1'b1;
                    12'h002: select[1] = 1'b1;
                    12'h003: select[2] = 1'b1;
                    12'h004: select[3] = 1'b1;
                    12'h008: select[4] = 1'b1;
                    12'h009: select[5] = 1'b1;
                    12'h00A: select[6] = 1'b1;
                    12'h00B: select[7] = 1'b1;
                    12'h00C: select[8] = 1'b1;
                    12'h00D: select[9] = 1'b1;
                    default: ;
                endcase
            end
        end
    end

    // Hold the decoded read for a cycle when the slice allows it
    // The read value is then an AND-OR of held selects, which keeps the
    // address decode out of the 32 answer flops. The offset word is picked
    // in the decode cycle, because a store cannot change it before the
    // answer is taken.
    logic               answer_strobe = 1'b0;
    logic [1:0]         answer_response = '0;
    logic [SOURCES-1:0] answer_select = '0;

    if (ANSWER_DELAY == 3) begin : select_stage
        always_ff @(posedge clk_bb) begin
            answer_strobe   <= bus_read || bus_write;
            answer_response <= response;
            answer_select   <= select;
            answer_offset   <= offset_word;
        end
    end else begin : select_direct
        assign answer_strobe   = bus_read || bus_write;
        assign answer_response = response;
        assign answer_select   = select;
        assign answer_offset   = offset_word;
    end

    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        for (int k = 0; k < SOURCES; k++)
            read_value = read_value | (source[k] & {32{answer_select[k]}});
    end

    // Store an accepted write a cycle after its decode
    // This keeps the compares out of the register enables. Every register
    // stored that way is refused while the schedule runs, and the next
    // access comes two or more cycles later, so the extra cycle cannot be
    // seen.
    logic [7:0]  store_offset = '0;
    logic        store_branches = 1'b0, store_wake = 1'b0, store_pre_delay = 1'b0, store_settle = 1'b0, store_timeout = 1'b0, store_count = 1'b0;
    logic [15:0] store_data = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            store_offset    <= '0;
            store_branches  <= 1'b0;
            store_wake      <= 1'b0;
            store_pre_delay <= 1'b0;
            store_settle    <= 1'b0;
            store_timeout   <= 1'b0;
            store_count     <= 1'b0;
        end else begin
            for (int k = 0; k < 8; k++)
                store_offset[k] <= bus_write && is_offset && offset_index == 3'(k) && !offset_bad;
            store_branches  <= bus_write && bus_address == 12'h008 && !branches_bad;
            store_wake      <= bus_write && bus_address == 12'h009 && !wake_bad;
            store_pre_delay <= bus_write && bus_address == 12'h00A && !pre_delay_bad;
            store_settle    <= bus_write && bus_address == 12'h00B && !half_bad;
            store_timeout   <= bus_write && bus_address == 12'h00C && !half_bad;
            store_count     <= bus_write && bus_address == 12'h00D && !count_bad;
        end
    end

    always_ff @(posedge clk_bb) begin
        store_data <= bus_write_data;
    end

    // Answer
    always_ff @(posedge clk_bb) begin
        if (answer_strobe) begin
            reg_response  <= answer_response;
            reg_read_data <= read_value;
        end
    end

    // Write
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            start         <= 1'b0;
            stop          <= 1'b0;
            branches      <= 8'hFF;
            wake_number   <= 16'd1;
            pre_delay     <= 8'd8;
            settle        <= 16'd128;
            timeout       <= 16'd256;
            offset_count  <= 4'd1;
            offsets       <= '0;
        end else begin
            start <= bus_write && bus_address == 12'h001 && !control_bad && bus_write_data[0];
            stop  <= bus_write && bus_address == 12'h001 && !control_bad && bus_write_data[1];
            for (int k = 0; k < 8; k++)
                if (store_offset[k]) offsets[16*k +: 16] <= store_data;
            if (store_branches)  branches     <= store_data[7:0];
            if (store_wake)      wake_number  <= store_data;
            if (store_pre_delay) pre_delay    <= store_data[7:0];
            if (store_settle)    settle       <= store_data;
            if (store_timeout)   timeout      <= store_data;
            if (store_count)     offset_count <= store_data[3:0];
        end
    end

endmodule
