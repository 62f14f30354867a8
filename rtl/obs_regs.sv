// Observation register file

module obs_regs (
    input  logic            clk_obs,
    input  logic            rst_obs,

    input  logic            reg_read,
    input  logic            reg_write,
    input  logic [11:0]     reg_address,
    input  logic [31:0]     reg_write_data,
    output logic [31:0]     reg_read_data = '0,
    output logic [1:0]      reg_response = '0,

    input  logic [2:0]      state,
    input  logic            locked,
    input  logic [1:0]      found,
    input  logic [3:0]      lane_skew,
    input  logic [3:0]      lane0_lateness,
    input  logic [1:0][6:0] tap_now,
    input  logic [1:0][6:0] chosen,
    input  logic [1:0][7:0] passing,
    input  logic [1:0][1:0] edges,
    input  logic [1:0][7:0] edge_first,
    input  logic [1:0][7:0] edge_last,
    input  logic [15:0]     errors,
    input  logic [15:0]     losses,
    input  logic [15:0]     scans,
    input  logic [15:0]     scan_misses,

    output logic            retrain = 1'b0,
    output logic            clear_counts = 1'b0,
    output logic            tap_override = 1'b0,
    output logic [6:0]      half_bit,
    output logic [13:0]     lane_tap = '0
);

    localparam logic [31:0] IDENTITY   = 32'h6F62_0002;
    localparam logic [1:0]  OK         = 2'd0;
    localparam logic [1:0]  REFUSED    = 2'd1;
    localparam logic [1:0]  NO_REG     = 2'd2;
    localparam logic [6:0]  HALF_RESET = 7'd54;

    initial half_bit = HALF_RESET;

    // Form the local read value
    logic [31:0] local_data;
    logic        lane;
    logic [7:0]  skew_field;

    assign lane       = reg_address[0];
    assign skew_field = {{4{lane_skew[3]}}, lane_skew};

    always_comb begin
        case (reg_address)
            12'h000: local_data = IDENTITY;
            12'h001: local_data = {8'd0, skew_field, 4'd0, lane0_lateness, 2'd0, found, locked, state};
            12'h003: local_data = {31'd0, tap_override};
            12'h004: local_data = {25'd0, half_bit};
            12'h005: local_data = {16'd0, errors};
            12'h006: local_data = {16'd0, losses};
            12'h007: local_data = {scan_misses, scans};
            12'h010, 12'h011: local_data = {25'd0, lane_tap[7*lane +: 7]};
            12'h020, 12'h021: local_data = {6'd0, edges[lane], passing[lane], 1'b0, chosen[lane],
                                            1'b0, tap_now[lane]};
            12'h030, 12'h031: local_data = {16'd0, edge_last[lane], edge_first[lane]};
            default: local_data = '0;
        endcase
    end

    // Decide the response
    logic [1:0] response;
    logic       write_accepted;

    always_comb begin
        case (reg_address)
            12'h000, 12'h001, 12'h005, 12'h006, 12'h007, 12'h020, 12'h021, 12'h030, 12'h031:
                response = reg_write ? REFUSED : OK;
            12'h004:
                response = reg_write && reg_write_data > 32'd127 ? REFUSED : OK;
            12'h002, 12'h003, 12'h010, 12'h011:
                response = OK;
            default:
                response = NO_REG;
        endcase
    end

    assign write_accepted = reg_write && response == OK;

    // Answer on the next cycle
    // The answer flops have no reset, so that an access the slice committed
    // before a reset still returns its own answer.
    always_ff @(posedge clk_obs) begin
        if (reg_read || reg_write) begin
            reg_response  <= response;
            reg_read_data <= reg_read ? local_data : 32'd0;
        end
    end

    // Hold the writable registers
    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            retrain      <= 1'b0;
            clear_counts <= 1'b0;
            tap_override <= 1'b0;
            half_bit     <= HALF_RESET;
            lane_tap     <= '0;
        end else begin
            retrain      <= write_accepted && reg_address == 12'h002 && reg_write_data[0];
            clear_counts <= write_accepted && reg_address == 12'h002 && reg_write_data[1];
            if (write_accepted && reg_address == 12'h003)
                tap_override <= reg_write_data[0];
            if (write_accepted && reg_address == 12'h004)
                half_bit <= reg_write_data[6:0];
            if (write_accepted && (reg_address == 12'h010 || reg_address == 12'h011))
                lane_tap[7*lane +: 7] <= reg_write_data[6:0];
        end
    end

endmodule
