// Observation lane

module obs_lane #(
    parameter logic [11:0] PATTERN = 12'h000
) (
    input  logic        eclk_obs,
    input  logic        clk_obs,
    input  logic        rst_obs,
    input  logic        rst_gearing,
    input  logic        pad,

    input  logic [6:0]  tap,
    input  logic        reload,
    output logic [6:0]  tap_now = '0,
    output logic        tap_busy,

    input  logic [1:0]  cycle,
    input  logic        track_clear,
    output logic [3:0]  lateness = '0,
    output logic [5:0]  run = '0,

    input  logic [4:0]  word_position,
    output logic [11:0] word = '0
);

    // Step the DELAYF towards the tap, or reload tap 0
    logic       delay_loadn = 1'b0, delay_move = 1'b0, delay_direction = 1'b0;
    logic [1:0] tap_step = '0;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            tap_now         <= '0;
            tap_step        <= '0;
        end else if (reload) begin
            delay_loadn <= 1'b0;
            delay_move  <= 1'b0;
            tap_now     <= '0;
            tap_step    <= '0;
        end else begin
            delay_loadn <= 1'b1;
            case (tap_step)
                2'd0: if (delay_loadn && tap != tap_now) begin
                    delay_direction <= tap < tap_now;
                    tap_step        <= 2'd1;
                end
                2'd1: begin
                    delay_move <= 1'b1;
                    tap_step   <= 2'd2;
                end
                2'd2: begin
                    delay_move <= 1'b0;
                    tap_now    <= delay_direction ? tap_now - 7'd1 : tap_now + 7'd1;
                    tap_step   <= 2'd3;
                end
                default: tap_step <= 2'd0;
            endcase
        end
    end

    assign tap_busy = !delay_loadn || tap_step != 2'd0 || tap != tap_now;

    logic [3:0] bits;

    lane_io pad_cell (
        .eclk           (eclk_obs),
        .sclk           (clk_obs),
        .rst_gearing    (rst_gearing),
        .pad            (pad),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .bits           (bits)
    );

    // Keep eleven nibbles, newest bit in history[0]
    logic [43:0] history = '0;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) history <= '0;
        else         history <= {history[39:0], bits};
    end

    // Find the lane pattern, its last bit at position k of the newest nibble
    logic [3:0] match;
    logic [3:0] lateness_now;

    always_comb begin
        for (int k = 0; k < 4; k++)
            match[k] = history[k +: 12] == PATTERN;
    end

    // Count the lateness from the start of the frame, 4 cycle + 3 - k bits
    always_comb begin
        lateness_now = '0;
        for (int k = 3; k >= 0; k--)
            if (match[k]) lateness_now = 4'({cycle, 2'b11} - 4'(k));
    end

    // Count matches at one lateness in consecutive samples
    logic [1:0] since = '1;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            since    <= '1;
            lateness <= '0;
            run      <= '0;
        end else if (track_clear) begin
            since <= '1;
            run   <= '0;
        end else if (match != 4'b0000) begin
            since    <= '0;
            lateness <= lateness_now;
            if (since == 2'd2 && lateness_now == lateness)
                run <= run == 6'd63 ? run : run + 6'd1;
            else
                run <= '0;
        end else if (since != 2'd3) begin
            since <= since + 2'd1;
        end
    end

    // Take the lane word at the end of each frame
    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs)            word <= '0;
        else if (cycle == 2'd2) word <= history[{1'b0, word_position} +: 12];
    end

endmodule
