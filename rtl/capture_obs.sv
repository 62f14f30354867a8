// Capture observation writer

module capture_obs (
    input  logic        clk_obs,
    input  logic        rst_obs,

    input  logic        obs_valid,
    input  logic [23:0] obs_sample,
    input  logic        obs_locked,

    input  logic        window_toggle,
    input  logic        window_in_reset,
    input  logic        window_echo,
    output logic        window_ack_toggle,
    output logic        window_ack_in_reset,
    output logic        window_ack_echo,
    input  logic        window_buffer,
    input  logic [7:0]  window_pre_delay,
    output logic        window_failed = 1'b0,

    output logic        observation_write = 1'b0,
    output logic [12:0] observation_address = '0,
    output logic [23:0] observation_data = '0
);

    localparam int LENGTH = 4096;

    // Window request from clk_bb
    logic pending, finish = 1'b0;

    toggle_ack window_pair (
        .clk(clk_obs), .rst(rst_obs),
        .pending(pending), .finish(finish),
        .request_toggle(window_toggle), .request_in_reset(window_in_reset),
        .request_echo(window_echo),
        .acknowledge_toggle(window_ack_toggle), .acknowledge_in_reset(window_ack_in_reset),
        .acknowledge_echo(window_ack_echo)
    );

    // Skip the pre-delay, then store 4,096 samples
    // The failed flag is set with finish, a cycle before the acknowledge
    // toggles, and is held until the next window ends, so clk_bb reads it as
    // part of the answer.
    logic        active = 1'b0, buffer = 1'b0;
    logic [7:0]  skip = '0;
    logic [11:0] index = '0;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            active            <= 1'b0;
            finish            <= 1'b0;
            observation_write <= 1'b0;
            buffer            <= 1'b0;
            skip              <= '0;
            index             <= '0;
        end else begin
            finish            <= 1'b0;
            observation_write <= 1'b0;
            if (!pending) begin
                active <= 1'b0;
            end else if (!active && !finish) begin
                active <= 1'b1;
                buffer <= window_buffer;
                skip   <= window_pre_delay;
                index  <= '0;
            end else if (active && !obs_locked) begin
                active <= 1'b0;
                finish <= 1'b1;
            end else if (active && obs_valid) begin
                if (skip != '0) begin
                    skip <= skip - 8'd1;
                end else begin
                    observation_write <= 1'b1;
                    index             <= index + 12'd1;
                    if (index == 12'(LENGTH - 1)) begin
                        active <= 1'b0;
                        finish <= 1'b1;
                    end
                end
            end
        end
    end

    // Keep the failed flag out of the clk_obs reset
    // clk_bb reads it with the acknowledge, and a reset just before that read
    // would change it under the reader.
    logic window_lost, window_full;

    assign window_lost = pending && active && !obs_locked;
    assign window_full = pending && active && obs_locked && obs_valid && skip == '0
                         && index == 12'(LENGTH - 1);

    always_ff @(posedge clk_obs) begin
        if (window_lost)      window_failed <= 1'b1;
        else if (window_full) window_failed <= 1'b0;
    end

    always_ff @(posedge clk_obs) begin
        observation_address <= {buffer, index};
        observation_data    <= obs_sample;
    end

endmodule
