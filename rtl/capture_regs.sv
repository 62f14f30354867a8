// Capture register file

module capture_regs (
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

    // Decode
    logic        is_offset;
    logic [2:0]  offset_index;
    logic        above_byte, above_half, wake_bad, count_bad, control_bad;

    assign is_offset    = reg_address[11:3] == 9'h002;
    assign offset_index = reg_address[2:0];
    assign above_byte   = reg_write_data > 32'hFF;
    assign above_half   = reg_write_data > 32'hFFFF;
    assign wake_bad     = above_half || reg_write_data == '0;
    assign count_bad    = reg_write_data > 32'd8 || reg_write_data == '0;
    assign control_bad  = reg_write_data[0] && (running || reg_write_data[1]);

    logic [1:0]  response;
    logic [31:0] read_value;

    always_comb begin
        response   = OK;
        read_value = '0;
        if (is_offset) begin
            read_value = {16'd0, offsets[16*offset_index +: 16]};
            if (reg_write && (running || above_half)) response = REFUSED;
        end else begin
            case (reg_address)
                12'h000: begin
                    read_value = IDENTITY;
                    if (reg_write) response = REFUSED;
                end
                12'h001: if (reg_write && control_bad) response = REFUSED;
                12'h002: begin
                    read_value = status;
                    if (reg_write) response = REFUSED;
                end
                12'h003: begin
                    read_value = {filled, started};
                    if (reg_write) response = REFUSED;
                end
                12'h004: begin
                    read_value = {skipped, cancelled};
                    if (reg_write) response = REFUSED;
                end
                12'h008: begin
                    read_value = {24'd0, branches};
                    if (reg_write && (running || above_byte || reg_write_data == '0))
                        response = REFUSED;
                end
                12'h009: begin
                    read_value = {16'd0, wake_number};
                    if (reg_write && (running || wake_bad)) response = REFUSED;
                end
                12'h00A: begin
                    read_value = {24'd0, pre_delay};
                    if (reg_write && (running || above_byte)) response = REFUSED;
                end
                12'h00B: begin
                    read_value = {16'd0, settle};
                    if (reg_write && (running || above_half)) response = REFUSED;
                end
                12'h00C: begin
                    read_value = {16'd0, timeout};
                    if (reg_write && (running || above_half)) response = REFUSED;
                end
                12'h00D: begin
                    read_value = {28'd0, offset_count};
                    if (reg_write && (running || count_bad)) response = REFUSED;
                end
                default: response = NO_REG;
            endcase
        end
    end

    // Write and answer
    logic accept;

    assign accept = reg_write && response == OK;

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
            start <= accept && reg_address == 12'h001 && reg_write_data[0];
            stop  <= accept && reg_address == 12'h001 && reg_write_data[1];
            if (reg_read || reg_write) begin
                reg_response  <= response;
                reg_read_data <= reg_read && response == OK ? read_value : 32'd0;
            end
            if (accept) begin
                if (is_offset) offsets[16*offset_index +: 16] <= reg_write_data[15:0];
                case (reg_address)
                    12'h008: branches     <= reg_write_data[7:0];
                    12'h009: wake_number  <= reg_write_data[15:0];
                    12'h00A: pre_delay    <= reg_write_data[7:0];
                    12'h00B: settle       <= reg_write_data[15:0];
                    12'h00C: timeout      <= reg_write_data[15:0];
                    12'h00D: offset_count <= reg_write_data[3:0];
                    default: ;
                endcase
            end
        end
    end

endmodule
