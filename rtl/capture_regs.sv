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
    output logic [31:0]  reg_read_data,
    output logic [1:0]   reg_response,

    output logic         start,
    output logic         stop,
    output logic [7:0]   branches,
    output logic [15:0]  wake_number,
    output logic [7:0]   pre_delay,
    output logic [15:0]  settle,
    output logic [15:0]  timeout,
    output logic [3:0]   offset_count,
    output logic [8*16-1:0] offsets,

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

    // Register the bus when the slice takes the answer a cycle later
    // The slice is placed near the host side and the decode drives every
    // schedule register, so the bus is not decoded in the cycle it arrives.
    logic        bus_read, bus_write;
    logic [11:0] bus_address;
    logic [31:0] bus_write_data;

    if (ANSWER_DELAY < 1 || ANSWER_DELAY > 2) begin : bad_delay
        $error("capture_regs: ANSWER_DELAY must be 1 or 2");
    end

    if (ANSWER_DELAY == 2) begin : bus_stage
        always_ff @(posedge clk_bb or posedge rst_bb) begin
            if (rst_bb) begin
                bus_read  <= 1'b0;
                bus_write <= 1'b0;
            end else begin
                bus_read  <= reg_read;
                bus_write <= reg_write;
            end
        end

        always_ff @(posedge clk_bb) begin
            bus_address    <= reg_address;
            bus_write_data <= reg_write_data;
        end
    end else begin : bus_direct
        assign bus_read       = reg_read;
        assign bus_write      = reg_write;
        assign bus_address    = reg_address;
        assign bus_write_data = reg_write_data;
    end

    // Decode
    logic        is_offset;
    logic [2:0]  offset_index;
    logic        above_byte, above_half, wake_bad, count_bad, control_bad;

    assign is_offset    = bus_address[11:3] == 9'h002;
    assign offset_index = bus_address[2:0];
    assign above_byte   = bus_write_data > 32'hFF;
    assign above_half   = bus_write_data > 32'hFFFF;
    assign wake_bad     = above_half || bus_write_data == '0;
    assign count_bad    = bus_write_data > 32'd8 || bus_write_data == '0;
    assign control_bad  = bus_write_data[0] && (running || bus_write_data[1]);

    logic [1:0]  response;
    logic [31:0] read_value;

    always_comb begin
        response   = OK;
        read_value = '0;
        if (is_offset) begin
            read_value = {16'd0, offsets[16*offset_index +: 16]};
            if (bus_write && (running || above_half)) response = REFUSED;
        end else begin
            case (bus_address)
                12'h000: begin
                    read_value = IDENTITY;
                    if (bus_write) response = REFUSED;
                end
                12'h001: if (bus_write && control_bad) response = REFUSED;
                12'h002: begin
                    read_value = status;
                    if (bus_write) response = REFUSED;
                end
                12'h003: begin
                    read_value = {filled, started};
                    if (bus_write) response = REFUSED;
                end
                12'h004: begin
                    read_value = {skipped, cancelled};
                    if (bus_write) response = REFUSED;
                end
                12'h008: begin
                    read_value = {24'd0, branches};
                    if (bus_write && (running || above_byte || bus_write_data == '0))
                        response = REFUSED;
                end
                12'h009: begin
                    read_value = {16'd0, wake_number};
                    if (bus_write && (running || wake_bad)) response = REFUSED;
                end
                12'h00A: begin
                    read_value = {24'd0, pre_delay};
                    if (bus_write && (running || above_byte)) response = REFUSED;
                end
                12'h00B: begin
                    read_value = {16'd0, settle};
                    if (bus_write && (running || above_half)) response = REFUSED;
                end
                12'h00C: begin
                    read_value = {16'd0, timeout};
                    if (bus_write && (running || above_half)) response = REFUSED;
                end
                12'h00D: begin
                    read_value = {28'd0, offset_count};
                    if (bus_write && (running || count_bad)) response = REFUSED;
                end
                default: response = NO_REG;
            endcase
        end
    end

    // Write and answer
    // An accepted write is stored a cycle after its decode, to keep the
    // compares out of the register enables. Every register stored that way
    // is refused while the schedule runs, and the next access comes two or
    // more cycles later, so the extra cycle cannot be seen.
    logic        accept, store;
    logic [11:0] store_address;
    logic [15:0] store_data;

    assign accept = bus_write && response == OK;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) store <= 1'b0;
        else        store <= accept && bus_address != 12'h001;
    end

    always_ff @(posedge clk_bb) begin
        store_address <= bus_address;
        store_data    <= bus_write_data[15:0];
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            reg_response  <= OK;
            reg_read_data <= '0;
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
            start <= accept && bus_address == 12'h001 && bus_write_data[0];
            stop  <= accept && bus_address == 12'h001 && bus_write_data[1];
            if (bus_read || bus_write) begin
                reg_response  <= response;
                reg_read_data <= bus_read && response == OK ? read_value : 32'd0;
            end
            if (store) begin
                if (store_address[11:3] == 9'h002) offsets[16*store_address[2:0] +: 16] <= store_data;
                case (store_address)
                    12'h008: branches     <= store_data[7:0];
                    12'h009: wake_number  <= store_data;
                    12'h00A: pre_delay    <= store_data[7:0];
                    12'h00B: settle       <= store_data;
                    12'h00C: timeout      <= store_data;
                    12'h00D: offset_count <= store_data[3:0];
                    default: ;
                endcase
            end
        end
    end

endmodule
