// Housekeeping register file

module hk_regs #(
    parameter logic [31:0] BUILD_ID        = 32'd0,
    parameter int          COOL_DOWN_RESET = 200,
    parameter int          SETTLE_RESET    = 1000,
    parameter int          EVENT_DEPTH     = 1024
) (
    input  logic        clk_hk,
    input  logic        rst_hk,

    input  logic        reg_read,
    input  logic        reg_write,
    input  logic [11:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic [31:0] reg_read_data = '0,
    output logic [1:0]  reg_response = '0,

    input  logic [12:0] trip_cause,
    input  logic [12:0] trip_live,
    input  logic        armed,
    input  logic        arming,
    input  logic        arm_allowed,
    input  logic [3:0]  arm_blockers,
    input  logic [15:0] cool_down_remaining,
    output logic [12:0] cause_clear,
    output logic        arm,
    output logic        arm_refused,
    output logic        host_trip,
    output logic [15:0] cool_down_ms = 16'(COOL_DOWN_RESET),
    output logic [3:0]  domain_reset = '0,

    input  logic [15:0] bb_count,
    input  logic [15:0] obs_count,

    output logic          bias_enable = 1'b1,
    output logic          bias_send_off,
    output logic [15:0]   bias_settle_us = 16'(SETTLE_RESET),
    output logic [8*16-1:0] bias_on_codes,
    output logic [8*16-1:0] bias_off_codes,
    input  logic          bias_ready,
    input  logic          bias_sending_on,
    input  logic          bias_settling,
    input  logic          bias_sending_off,
    input  logic [2:0]    bias_channel,
    input  logic [15:0]   bias_frames_sent,

    input  logic [63:0]   event_head,
    input  logic [10:0]   event_fill,
    input  logic [15:0]   event_lost,
    input  logic [31:0]   event_time,
    output logic          event_pop,
    output logic          event_clear,
    output logic          event_lost_clear,
    input  logic [6:0]    irq_cause,
    output logic [6:1]    irq_clear,
    output logic [6:0]    irq_mask = '0,
    output logic [10:0]   irq_level = 11'd1
);

    localparam logic [31:0] IDENTITY = 32'h686B_0001;
    localparam logic [1:0]  OK       = 2'd0;
    localparam logic [1:0]  REFUSED  = 2'd1;
    localparam logic [1:0]  NO_REG   = 2'd2;

    logic [7:0][15:0] on_code = '0, off_code = '0;
    logic [31:0]      event_high_held = '0;

    // Form the read value
    logic [31:0] local_data;
    logic [2:0]  code_index;

    assign code_index = reg_address[2:0];

    always_comb begin
        casez (reg_address)
            12'h000: local_data = IDENTITY;
            12'h001: local_data = BUILD_ID;
            12'h010: local_data = {19'd0, trip_cause};
            12'h011: local_data = {19'd0, trip_live};
            12'h012: local_data = {24'd0, arm_blockers, 1'b0, arming, arm_allowed, armed};
            12'h014: local_data = {16'd0, cool_down_ms};
            12'h015: local_data = {16'd0, cool_down_remaining};
            12'h016: local_data = {28'd0, domain_reset};
            12'h020: local_data = {16'd0, bb_count};
            12'h021: local_data = {16'd0, obs_count};
            12'h030: local_data = {31'd0, bias_enable};
            12'h031: local_data = {16'd0, bias_settle_us};
            12'h033: local_data = {bias_frames_sent, 9'd0, bias_channel,
                                   bias_sending_off, bias_settling, bias_sending_on, bias_ready};
            12'h04?: local_data = {16'd0, reg_address[3] ? off_code[code_index] : on_code[code_index]};
            12'h050: local_data = {21'd0, event_fill};
            12'h051: local_data = event_fill != '0 ? event_head[31:0] : 32'd0;
            12'h052: local_data = event_high_held;
            12'h054: local_data = {16'd0, event_lost};
            12'h056: local_data = event_time;
            12'h060: local_data = {25'd0, irq_cause};
            12'h061: local_data = {25'd0, irq_mask};
            12'h062: local_data = {21'd0, irq_level};
            default: local_data = '0;
        endcase
    end

    // Decide the response
    logic [1:0] response;
    logic       write_accepted;
    logic       command;
    logic       bias_idle;

    assign command   = reg_write_data[0];
    assign bias_idle = !armed && !arming && !bias_sending_off;

    always_comb begin
        casez (reg_address)
            12'h000, 12'h001, 12'h011, 12'h015, 12'h020, 12'h021, 12'h033, 12'h050, 12'h051,
            12'h052, 12'h054, 12'h056:
                response = reg_write ? REFUSED : OK;
            12'h012:
                response = reg_write && command && !arm_allowed ? REFUSED : OK;
            12'h014, 12'h031, 12'h04?:
                response = reg_write && reg_write_data > 32'hFFFF ? REFUSED : OK;
            12'h016:
                response = reg_write && reg_write_data > 32'hF ? REFUSED : OK;
            12'h030:
                response = reg_write && (reg_write_data > 32'h1 || !bias_idle) ? REFUSED : OK;
            12'h032:
                response = reg_write && command && (!bias_idle || !bias_enable) ? REFUSED : OK;
            12'h053:
                response = reg_write && command && event_fill == '0 ? REFUSED : OK;
            12'h061:
                response = reg_write && reg_write_data > 32'h7F ? REFUSED : OK;
            12'h062:
                response = reg_write && reg_write_data > 32'(EVENT_DEPTH) ? REFUSED : OK;
            12'h010, 12'h013, 12'h055, 12'h060:
                response = OK;
            default:
                response = NO_REG;
        endcase
    end

    assign write_accepted = reg_write && response == OK;

    // Answer on the next cycle
    // The answer flops have no reset, so that an access the slice committed
    // before a reset still returns its own answer.
    always_ff @(posedge clk_hk) begin
        if (reg_read || reg_write) begin
            reg_response  <= response;
            reg_read_data <= reg_read ? local_data : 32'd0;
        end
    end

    // Keep the upper half of the entry read through EVENT_LOW
    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk)
            event_high_held <= '0;
        else if (reg_read && reg_address == 12'h051)
            event_high_held <= event_fill != '0 ? event_head[63:32] : 32'd0;
    end

    // Pass the one-cycle commands on
    // They act in the strobe cycle, in which the response was decided, so an
    // arm that is answered as done has always taken effect. They are decoded
    // apart from the response to keep the host trip out of the arm check.
    assign cause_clear      = reg_write && reg_address == 12'h010 ? reg_write_data[12:0] : 13'd0;
    assign arm              = reg_write && reg_address == 12'h012 && command && arm_allowed;
    assign arm_refused      = reg_write && reg_address == 12'h012 && command && !arm_allowed;
    assign host_trip        = reg_write && reg_address == 12'h013 && command;
    assign bias_send_off    = write_accepted && reg_address == 12'h032 && command;
    assign event_pop        = write_accepted && reg_address == 12'h053 && command;
    assign event_clear      = reg_write && reg_address == 12'h055 && reg_write_data[0];
    assign event_lost_clear = reg_write && reg_address == 12'h055 && reg_write_data[1];
    assign irq_clear        = reg_write && reg_address == 12'h060 ? reg_write_data[6:1] : 6'd0;

    // Hold the writable registers
    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            cool_down_ms   <= 16'(COOL_DOWN_RESET);
            domain_reset   <= '0;
            bias_enable    <= 1'b1;
            bias_settle_us <= 16'(SETTLE_RESET);
            on_code        <= '0;
            off_code       <= '0;
            irq_mask       <= '0;
            irq_level      <= 11'd1;
        end else if (write_accepted) begin
            casez (reg_address)
                12'h014: cool_down_ms   <= reg_write_data[15:0];
                12'h016: domain_reset   <= reg_write_data[3:0];
                12'h030: bias_enable    <= reg_write_data[0];
                12'h031: bias_settle_us <= reg_write_data[15:0];
                12'h04?: begin
                    if (reg_address[3]) off_code[code_index] <= reg_write_data[15:0];
                    else                on_code[code_index]  <= reg_write_data[15:0];
                end
                12'h061: irq_mask  <= reg_write_data[6:0];
                12'h062: irq_level <= reg_write_data[10:0];
                default: ;
            endcase
        end
    end

    assign bias_on_codes  = on_code;
    assign bias_off_codes = off_code;

endmodule
