// Protection register file

module protect_regs (
    input  logic            clk_bb,
    input  logic            rst_bb,

    input  logic            reg_read,
    input  logic            reg_write,
    input  logic [11:0]     reg_address,
    input  logic [31:0]     reg_write_data,
    output logic [31:0]     reg_read_data = '0,
    output logic [1:0]      reg_response = '0,

    input  logic            armed,
    input  logic [7:0]      out_strobe,
    input  logic [7:0]      saturated,
    input  logic [8*16-1:0] y_i,
    input  logic [8*16-1:0] y_q,

    input  logic [7:0]      param_write,
    input  logic [5:0]      param_address,
    input  logic [17:0]     param_data,
    input  logic [7:0]      bank_active,
    input  logic [7:0]      bank_ready,

    output logic            overdrive = 1'b0,
    output logic            range_fault
);

    localparam logic [31:0] IDENTITY = 32'h7072_0001;
    localparam logic [1:0]  OK       = 2'd0;
    localparam logic [1:0]  REFUSED  = 2'd1;
    localparam logic [1:0]  NO_REG   = 2'd2;

    localparam logic [15:0] WINDOW_RESET    = 16'd4096;
    localparam logic [15:0] THRESHOLD_RESET = 16'd64;
    localparam logic [16:0] LIMIT_RESET     = 17'd131071;
    localparam logic [4:0]  SHIFT_RESET     = 5'd12;

    // Register the bus, because the decode fans out to the monitors of every
    // branch. The slice therefore sees the answer a cycle later.
    // The bus and answer flops have no reset, so that an access the slice
    // committed before a clk_bb reset still returns its own answer. The
    // clears and stores after them are on the reset.
    logic        bus_read = 1'b0, bus_write = 1'b0, bus_seen_clear = 1'b0, bus_total_clear = 1'b0;
    logic [11:0] bus_address = '0;
    logic [16:0] bus_write_data = '0;
    logic        data_zero = 1'b0, data_above_16 = 1'b0, data_above_17 = 1'b0, data_below_4 = 1'b0, data_above_20 = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            bus_seen_clear  <= 1'b0;
            bus_total_clear <= 1'b0;
        end else begin
            bus_seen_clear  <= reg_write && reg_address == 12'h002;
            bus_total_clear <= reg_write && reg_address == 12'h003;
        end
    end

    // Compare the write value on the way in, so that the refusals of the
    // decode cycle are single flops
    always_ff @(posedge clk_bb) begin
        bus_read       <= reg_read;
        bus_write      <= reg_write;
        bus_address    <= reg_address;
        bus_write_data <= reg_write_data[16:0];
        data_zero      <= reg_write_data == 32'd0;
        data_above_16  <= reg_write_data > 32'hFFFF;
        data_above_17  <= reg_write_data > 32'h1FFFF;
        data_below_4   <= reg_write_data < 32'd4;
        data_above_20  <= reg_write_data > 32'd20;
    end

    logic [15:0] overdrive_window = WINDOW_RESET, overdrive_threshold = THRESHOLD_RESET;
    logic [16:0] limit_start = LIMIT_RESET, limit_thermal = LIMIT_RESET;
    logic [4:0]  monitor_shift = SHIFT_RESET;
    logic [7:0]  overdrive_seen = '0;

    // Decode the strobe
    logic       overdrive_restart = 1'b0, monitor_restart = 1'b0;
    logic [7:0] seen_clear, total_clear;

    // Overdrive of each branch
    logic [2:0]       branch_index;
    logic [7:0]       tripped;
    logic [7:0][15:0] last_window;
    logic [31:0]      total_read;

    assign branch_index = bus_address[6:4];

    // Look up the saturation total from the slice's own address, which is
    // held a cycle ahead of the bus register
    protect_overdrive check (
        .clk_bb     (clk_bb),
        .rst_bb     (rst_bb),
        .strobe     (out_strobe),
        .saturated  (saturated),
        .armed      (armed),
        .window     (overdrive_window),
        .threshold  (overdrive_threshold),
        .restart    (overdrive_restart),
        .total_clear(total_clear),
        .tripped    (tripped),
        .last_window(last_window),
        .read_branch(reg_address[6:4]),
        .read_total (total_read)
    );

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) overdrive <= 1'b0;
        else        overdrive <= |tripped;
    end

    // Weight range
    logic [3:0]  flags_address;
    logic [19:0] flags_read;
    logic [7:0]  active_bad, other_bad;

    assign flags_address = {bank_active[branch_index] ^ bus_address[0], branch_index};

    protect_range range (
        .clk_bb       (clk_bb),
        .rst_bb       (rst_bb),
        .param_write  (param_write),
        .param_address(param_address),
        .param_data   (param_data),
        .bank_active  (bank_active),
        .bank_ready   (bank_ready),
        .limit_start  (limit_start),
        .limit_thermal(limit_thermal),
        .view_address (flags_address),
        .view_flags   (flags_read),
        .active_bad   (active_bad),
        .other_bad    (other_bad),
        .fault        (range_fault)
    );

    // Power and peak
    logic        power_shown;
    logic [31:0] power_read, peak_read;
    logic [31:0] windows;

    protect_monitor monitor (
        .clk_bb      (clk_bb),
        .rst_bb      (rst_bb),
        .strobe      (out_strobe[0]),
        .y_i         (y_i),
        .y_q         (y_q),
        .window_shift(monitor_shift),
        .restart     (monitor_restart),
        .read_branch (branch_index),
        .read_shown  (power_shown),
        .read_power  (power_read),
        .read_peak   (peak_read),
        .windows     (windows)
    );

    // Form the read value
    // Each kind of branch register is taken from the addressed branch in the
    // strobe cycle, and the kind is chosen in the next one. Both range kinds
    // come through one read port, addressed by the bank they name.
    logic [4:0][31:0] branch_kind, branch_kind_held = '0;
    logic [31:0]      local_data;

    assign branch_kind[0] = power_read;
    assign branch_kind[1] = peak_read;
    assign branch_kind[2] = total_read;
    assign branch_kind[3] = {16'd0, last_window[branch_index]};
    assign branch_kind[4] = {12'd0, flags_read};

    always_comb begin
        casez (bus_address)
            12'h000: local_data = IDENTITY;
            12'h001: local_data = {5'd0, armed, range_fault, overdrive, other_bad, active_bad, tripped};
            12'h002: local_data = {24'd0, overdrive_seen};
            12'h010: local_data = {16'd0, overdrive_window};
            12'h011: local_data = {16'd0, overdrive_threshold};
            12'h018: local_data = {15'd0, limit_start};
            12'h019: local_data = {15'd0, limit_thermal};
            12'h020: local_data = {27'd0, monitor_shift};
            12'h021: local_data = windows;
            default: local_data = '0;
        endcase
    end

    // Decide the response
    logic [1:0] response;
    logic       branch_register;

    assign branch_register = bus_address[11:7] == 5'b00010 && bus_address[3:0] <= 4'h5;

    always_comb begin
        casez (bus_address)
            12'h000, 12'h001, 12'h021:
                response = bus_write ? REFUSED : OK;
            12'h002, 12'h003:
                response = OK;
            12'h010:
                response = bus_write && (data_zero || data_above_16) ? REFUSED : OK;
            12'h011:
                response = bus_write && data_above_16 ? REFUSED : OK;
            12'h018, 12'h019:
                response = bus_write && data_above_17 ? REFUSED : OK;
            12'h020:
                response = bus_write && (data_below_4 || data_above_20) ? REFUSED : OK;
            default:
                response = !branch_register ? NO_REG : bus_write ? REFUSED : OK;
        endcase
    end

    // Answer two cycles after the registered strobe
    // With the bus register the slice must be built with ANSWER_DELAY = 3,
    // because one multiplexer over all 60 registers misses 163.84 MHz.
    logic        answer_pending = 1'b0, read_held = 1'b0, branch_held = 1'b0;
    logic [2:0]  kind_held = '0;
    logic [1:0]  response_held = OK;
    logic [31:0] local_held = '0;

    always_ff @(posedge clk_bb) begin
        answer_pending <= bus_read || bus_write;
        if (bus_read || bus_write) begin
            read_held     <= bus_read;
            branch_held   <= branch_register;
            kind_held     <= bus_address[2:0];
            response_held <= response;
        end
        if (answer_pending) begin
            reg_response  <= response_held;
            reg_read_data <= !read_held  ? 32'd0 :
                             branch_held ? branch_kind_held[kind_held[2] ? 3'd4 : kind_held] : local_held;
        end
    end

    // Read the monitor results as zero until a window has published them,
    // through the flops' own clear
    always_ff @(posedge clk_bb) begin
        local_held       <= local_data;
        branch_kind_held <= branch_kind;
        if (!power_shown) branch_kind_held[1:0] <= '0;
    end

    // Pass the one-cycle clears on
    // Decode the two clears on the way in, because the total clear reaches
    // the lookups of the saturation counts in the same cycle
    assign seen_clear  = bus_seen_clear  ? bus_write_data[7:0] : 8'd0;
    assign total_clear = bus_total_clear ? bus_write_data[7:0] : 8'd0;

    // Decode each accepted write into an enable of its own
    // The writable registers and their restarts take the write one cycle
    // after the decode, so that every register enable is a single flop.
    // The next access comes many cycles later, so the delay cannot be read.
    logic        store_window = 1'b0, store_threshold = 1'b0, store_start = 1'b0, store_thermal = 1'b0, store_shift = 1'b0;
    logic [16:0] store_data = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            store_window    <= 1'b0;
            store_threshold <= 1'b0;
            store_start     <= 1'b0;
            store_thermal   <= 1'b0;
            store_shift     <= 1'b0;
        end else begin
            store_window    <= bus_write && bus_address == 12'h010 && !data_zero && !data_above_16;
            store_threshold <= bus_write && bus_address == 12'h011 && !data_above_16;
            store_start     <= bus_write && bus_address == 12'h018 && !data_above_17;
            store_thermal   <= bus_write && bus_address == 12'h019 && !data_above_17;
            store_shift     <= bus_write && bus_address == 12'h020 && !data_below_4 && !data_above_20;
        end
    end

    always_ff @(posedge clk_bb) begin
        store_data <= bus_write_data;
    end

    // Restart the windows with the new value
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            overdrive_restart <= 1'b0;
            monitor_restart   <= 1'b0;
        end else begin
            overdrive_restart <= store_window || store_threshold;
            monitor_restart   <= store_shift;
        end
    end

    // Hold the writable registers
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            overdrive_window    <= WINDOW_RESET;
            overdrive_threshold <= THRESHOLD_RESET;
            limit_start         <= LIMIT_RESET;
            limit_thermal       <= LIMIT_RESET;
            monitor_shift       <= SHIFT_RESET;
        end else begin
            if (store_window)    overdrive_window    <= store_data[15:0];
            if (store_threshold) overdrive_threshold <= store_data[15:0];
            if (store_start)     limit_start         <= store_data;
            if (store_thermal)   limit_thermal       <= store_data;
            if (store_shift)     monitor_shift       <= store_data[4:0];
        end
    end

    // Remember which branches reached the threshold
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) overdrive_seen <= '0;
        else        overdrive_seen <= (overdrive_seen & ~seen_clear) | tripped;
    end

endmodule
