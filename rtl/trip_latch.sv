// Protection trip latch

module trip_latch #(
    parameter int COOL_DOWN_RESET = 200,
    parameter int CYCLES_PER_MS   = 25000
) (
    input  logic        clk_hk,
    input  logic        rst_hk,

    input  logic        framing_lost,
    input  logic        bb_frequency_bad,
    input  logic        obs_stopped,
    input  logic        obs_frequency_bad,
    input  logic        bb_pll_lock,
    input  logic        obs_pll_lock,
    input  logic        crossing_fault,
    input  logic        rst_bb,
    input  logic        rst_conv,
    input  logic        host_trip,
    input  logic        overdrive,
    input  logic        range_fault,

    input  logic        arm,
    input  logic [12:0] cause_clear,
    input  logic [15:0] cool_down_ms,

    input  logic        bias_enable,
    input  logic        bias_ready,
    input  logic        bias_sending_off,
    output logic        bias_on_start,
    output logic        bias_off_start,

    output logic [12:0] cause,
    output logic [12:0] live,
    output logic        kill = 1'b1,
    output logic        armed,
    output logic        arming = 1'b0,
    output logic        arm_allowed,
    output logic [3:0]  arm_blockers,
    output logic [15:0] cool_down_remaining = 16'(COOL_DOWN_RESET)
);

    localparam int HK_RESET = 10;

    initial cause = 13'(1) << HK_RESET;
    localparam int COUNT_WIDTH = $clog2(CYCLES_PER_MS);

    // Bring the other domains in
    // Every synchronizer resets to the active level, so a source reads as
    // active until it has been seen inactive after an hk reset.
    logic framing_synced, bb_unlock_synced, obs_unlock_synced;
    logic crossing_synced, rst_bb_synced, rst_conv_synced;
    logic overdrive_synced, range_synced;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_framing (
        .clk(clk_hk), .rst(rst_hk), .d(framing_lost), .q(framing_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_bb_lock (
        .clk(clk_hk), .rst(rst_hk), .d(!bb_pll_lock), .q(bb_unlock_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_obs_lock (
        .clk(clk_hk), .rst(rst_hk), .d(!obs_pll_lock), .q(obs_unlock_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_crossing (
        .clk(clk_hk), .rst(rst_hk), .d(crossing_fault), .q(crossing_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_rst_bb (
        .clk(clk_hk), .rst(rst_hk), .d(rst_bb), .q(rst_bb_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_rst_conv (
        .clk(clk_hk), .rst(rst_hk), .d(rst_conv), .q(rst_conv_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_overdrive (
        .clk(clk_hk), .rst(rst_hk), .d(overdrive), .q(overdrive_synced));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_range (
        .clk(clk_hk), .rst(rst_hk), .d(range_fault), .q(range_synced));

    assign live = {range_synced, overdrive_synced, 1'b0, host_trip, rst_conv_synced,
                   rst_bb_synced, crossing_synced, obs_unlock_synced, bb_unlock_synced,
                   obs_frequency_bad, obs_stopped, bb_frequency_bad, framing_synced};

    // Set on any source, clear only once an accepted arm has the bias up
    // An arm with the bias sequence off clears the latch on the same edge, as
    // it did before the bias port existed.
    logic arm_start;

    assign arm_start      = arm && arm_allowed && kill && !arming;
    assign bias_on_start  = arm_start && bias_enable;
    assign bias_off_start = |live && (arming || !kill) && bias_enable;

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            kill   <= 1'b1;
            arming <= 1'b0;
            cause  <= 13'(1) << HK_RESET;
        end else begin
            cause <= (cause & ~(cause_clear & ~live)) | live;
            if (|live) begin
                kill   <= 1'b1;
                arming <= 1'b0;
            end else if (arming && bias_ready) begin
                kill   <= 1'b0;
                arming <= 1'b0;
            end else if (arm_start) begin
                kill   <= bias_on_start;
                arming <= bias_on_start;
            end
        end
    end

    assign armed = !kill;

    // Start the cool-down on a clk_bb reset or a bb PLL lock loss
    logic                   cool_down_start;
    logic                   rst_bb_last = 1'b1, bb_unlock_last = 1'b1;
    logic [COUNT_WIDTH-1:0] millisecond = '0;

    assign cool_down_start = (rst_bb_synced && !rst_bb_last) || (bb_unlock_synced && !bb_unlock_last);

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            rst_bb_last         <= 1'b1;
            bb_unlock_last      <= 1'b1;
            millisecond         <= '0;
            cool_down_remaining <= 16'(COOL_DOWN_RESET);
        end else begin
            rst_bb_last    <= rst_bb_synced;
            bb_unlock_last <= bb_unlock_synced;

            if (cool_down_start) begin
                millisecond         <= '0;
                cool_down_remaining <= cool_down_ms;
            end else if (cool_down_remaining > cool_down_ms) begin
                cool_down_remaining <= cool_down_ms;
            end else if (cool_down_remaining != '0) begin
                if (millisecond == COUNT_WIDTH'(CYCLES_PER_MS - 1)) begin
                    millisecond         <= '0;
                    cool_down_remaining <= cool_down_remaining - 16'd1;
                end else begin
                    millisecond <= millisecond + 1'b1;
                end
            end
        end
    end

    assign arm_blockers = {bias_sending_off, cool_down_remaining != '0, cause != '0, live != '0};
    assign arm_allowed  = arm_blockers == '0;

endmodule
