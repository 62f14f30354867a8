// Input clock monitors

module clock_monitor #(
    parameter int WINDOW        = 625,
    parameter int BB_EXPECTED   = 192,
    parameter int OBS_EXPECTED  = 576,
    parameter int BB_TOLERANCE  = 4,
    parameter int OBS_TOLERANCE = 12,
    parameter int QUIET_LIMIT   = 4
) (
    input  logic        clk_hk,
    input  logic        rst_hk,
    input  logic        obs_clk,
    input  logic        clk_bb,

    output logic        obs_stopped,
    output logic        obs_frequency_bad = 1'b1,
    output logic        bb_frequency_bad = 1'b1,
    output logic [15:0] obs_count = '0,
    output logic [15:0] bb_count = '0
);

    // Divide the observation pin clock by 16 in its own flops
    // These flops and the bb divider have no reset, so the monitors keep
    // watching a clock whose domain is held in reset.
    logic [3:0] obs_divider = '0;
    logic [4:0] bb_divider  = '0;

    always_ff @(posedge obs_clk) obs_divider <= obs_divider + 4'd1;

    // Divide clk_bb by 32
    always_ff @(posedge clk_bb) bb_divider <= bb_divider + 5'd1;

    // Bring both into clk_hk and find their edges
    logic obs_level, obs_last = 1'b0, obs_edge;
    logic bb_level, bb_last = 1'b0, bb_edge;

    sync_bit #(.STAGES(2)) sync_obs (.clk(clk_hk), .rst(rst_hk), .d(obs_divider[3]), .q(obs_level));
    sync_bit #(.STAGES(2)) sync_bb  (.clk(clk_hk), .rst(rst_hk), .d(bb_divider[4]),  .q(bb_level));

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            obs_last <= 1'b0;
            bb_last  <= 1'b0;
        end else begin
            obs_last <= obs_level;
            bb_last  <= bb_level;
        end
    end

    assign obs_edge = obs_level != obs_last;
    assign bb_edge  = bb_level != bb_last;

    // Count cycles since the last observation edge
    logic [2:0] quiet = 3'(QUIET_LIMIT);

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk)                        quiet <= 3'(QUIET_LIMIT);
        else if (obs_edge)                 quiet <= '0;
        else if (quiet != 3'(QUIET_LIMIT)) quiet <= quiet + 3'd1;
    end

    assign obs_stopped = quiet == 3'(QUIET_LIMIT);

    // Count edges over a fixed window and check both rates
    logic [9:0]  window_count = '0;
    logic [15:0] obs_edges = '0, bb_edges = '0;
    logic        window_end;

    assign window_end = window_count == 10'(WINDOW - 1);

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            window_count      <= '0;
            obs_edges         <= '0;
            bb_edges          <= '0;
            obs_count         <= '0;
            bb_count          <= '0;
            obs_frequency_bad <= 1'b1;
            bb_frequency_bad  <= 1'b1;
        end else begin
            window_count <= window_end ? 10'd0 : window_count + 10'd1;
            obs_edges    <= window_end ? 16'(obs_edge) : obs_edges + 16'(obs_edge);
            bb_edges     <= window_end ? 16'(bb_edge)  : bb_edges + 16'(bb_edge);
            if (window_end) begin
                obs_count         <= obs_edges;
                bb_count          <= bb_edges;
                obs_frequency_bad <= obs_edges < 16'(OBS_EXPECTED - OBS_TOLERANCE) ||
                                     obs_edges > 16'(OBS_EXPECTED + OBS_TOLERANCE);
                bb_frequency_bad  <= bb_edges < 16'(BB_EXPECTED - BB_TOLERANCE) ||
                                     bb_edges > 16'(BB_EXPECTED + BB_TOLERANCE);
            end
        end
    end

endmodule
