// Converter register file

module conv_regs #(
    parameter int START = 4
) (
    input  logic        clk_conv,
    input  logic        rst_conv,

    input  logic        reg_read,
    input  logic        reg_write,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data = '0,
    output logic [1:0]  reg_response = '0,

    input  logic        aligned,
    input  logic        align_failed,
    input  logic        align_busy,
    input  logic        marker_present,
    input  logic [6:0]  edge_step,
    output logic [5:0]  phase_offset,
    output logic        realign = 1'b0,

    input  logic        running,
    input  logic        fault,
    input  logic [3:0]  fill,
    input  logic [3:0]  fill_lowest,
    input  logic [3:0]  fill_highest,

    input  logic [2:0]  obs_branch,
    output logic        obs_training = 1'b0,
    output logic        link_training = 1'b0
);

    localparam logic [31:0] IDENTITY       = 32'h6376_0001;
    localparam logic [1:0]  OK             = 2'd0;
    localparam logic [1:0]  REFUSED        = 2'd1;
    localparam logic [1:0]  NO_REG         = 2'd2;
    localparam logic [5:0]  OFFSET_RESET   = 6'd24;
    localparam int          OFFSET_MAX     = 47;

    initial phase_offset = OFFSET_RESET;

    // Count completed alignments and crossing faults
    logic        aligned_previous = 1'b0, fault_previous = 1'b0;
    logic [15:0] align_count = '0, fault_count = '0;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            aligned_previous <= 1'b0;
            fault_previous   <= 1'b0;
            align_count      <= '0;
            fault_count      <= '0;
        end else begin
            aligned_previous <= aligned;
            fault_previous   <= fault;
            if (aligned && !aligned_previous && align_count != 16'hFFFF)
                align_count <= align_count + 16'd1;
            if (fault && !fault_previous && fault_count != 16'hFFFF)
                fault_count <= fault_count + 16'd1;
        end
    end

    // Form the local read value
    logic [31:0] local_data;

    always_comb begin
        case (reg_address)
            12'h000: local_data = IDENTITY;
            12'h001: local_data = {17'd0, edge_step, 4'd0, marker_present, align_busy, align_failed, aligned};
            12'h002: local_data = {26'd0, phase_offset};
            12'h003: local_data = {8'(START), 6'd0, fault, running, 4'd0, fill_highest, fill_lowest, fill};
            12'h004: local_data = {27'd0, link_training, obs_training, obs_branch};
            12'h006: local_data = {fault_count, align_count};
            default: local_data = '0;
        endcase
    end

    // Decide the response
    logic [1:0] response;
    logic       write_accepted;

    always_comb begin
        case (reg_address)
            12'h000, 12'h001, 12'h003, 12'h006:
                response = reg_write ? REFUSED : OK;
            12'h002:
                response = reg_write && reg_write_data > 32'(OFFSET_MAX) ? REFUSED : OK;
            12'h004, 12'h005:
                response = OK;
            default:
                response = NO_REG;
        endcase
    end

    assign write_accepted = reg_write && response == OK;

    // Answer on the next cycle
    // The answer flops have no reset, so that an access the slice committed
    // before a reset still returns its own answer.
    always_ff @(posedge clk_conv) begin
        if (reg_read || reg_write) begin
            reg_response  <= response;
            reg_read_data <= reg_read ? local_data : 32'd0;
        end
    end

    // Hold the writable registers
    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            phase_offset  <= OFFSET_RESET;
            obs_training  <= 1'b0;
            link_training <= 1'b0;
            realign       <= 1'b0;
        end else begin
            realign <= write_accepted && reg_address == 12'h005 && reg_write_data[0];
            if (write_accepted && reg_address == 12'h002)
                phase_offset <= reg_write_data[5:0];
            if (write_accepted && reg_address == 12'h004)
                {link_training, obs_training} <= reg_write_data[4:3];
        end
    end

endmodule
