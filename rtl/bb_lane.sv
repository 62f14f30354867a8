// Baseband lane

module bb_lane (
    input  logic       eclk_bb,
    input  logic       clk_bb,
    input  logic       rst_bb,
    input  logic       rst_gearing,
    input  logic       pad,

    input  logic [6:0] tap,
    input  logic       bit_step,

    input  logic [1:0] frame_phase,
    input  logic       lock_enable,
    input  logic       lock_clear,
    output logic       locked = 1'b0,
    output logic [3:0] offset = '0,

    input  logic [3:0] delay_bits,
    output logic [3:0] match,
    output logic [3:0] aligned = '0
);

    // Step the DELAYF towards the tap register
    logic       delay_loadn = 1'b0, delay_move = 1'b0, delay_direction = 1'b0;
    logic [6:0] tap_now = '0;
    logic [1:0] tap_step = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            tap_now         <= '0;
            tap_step        <= '0;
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

    logic [3:0] bits;

    lane_io pad_cell (
        .eclk           (eclk_bb),
        .sclk           (clk_bb),
        .rst_gearing    (rst_gearing),
        .pad            (pad),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .delay_direction(delay_direction),
        .bits           (bits)
    );

    // Keep the last five nibbles, newest bit in history[0]
    logic [19:0] history = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) history <= '0;
        else        history <= {history[15:0], bits};
    end

    // Take the lane one bit earlier at odd frame parity
    // The bit added at the bottom is the first one of the nibble that the
    // gearing presents in this cycle, so a match at position 3 reads the
    // gearing output directly.
    logic [19:0] stream;

    assign stream = bit_step ? {history[18:0], bits[3]} : history;

    // Find the 11110 pattern, position k of its zero counted from the first bit
    always_comb begin
        for (int k = 0; k < 4; k++)
            match[k] = stream[7-k -: 5] == 5'b11110;
    end

    // Select the nibble delayed by delay_bits
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) aligned <= '0;
        else        aligned <= stream[{1'b0, delay_bits} +: 4];
    end

    // Measure the offset from the frame lane, whose zero falls on phase 1 bit 0
    logic [3:0] offset_now;
    logic       offset_legal;
    logic [2:0] since = '1;
    logic [2:0] count = '0;

    always_comb begin
        offset_now = {frame_phase - 2'd1, 2'b00};
        for (int k = 0; k < 4; k++)
            if (match[k]) offset_now = {frame_phase - 2'd1, 2'(k)};
    end

    // Accept offsets from -6 to 6 bits
    assign offset_legal = offset_now != 4'd7 && offset_now != 4'd8 && offset_now != 4'd9;

    // Count equal offsets in consecutive groups, one match every four cycles
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            locked <= 1'b0;
            offset <= '0;
            since  <= '1;
            count  <= '0;
        end else if (lock_clear) begin
            locked <= 1'b0;
            offset <= '0;
            since  <= '1;
            count  <= '0;
        end else if (!locked) begin
            if (since != 3'd7) since <= since + 3'd1;
            if (!lock_enable) begin
                count <= '0;
            end else if (match != 4'b0000) begin
                since  <= '0;
                offset <= offset_now;
                if (since == 3'd3 && offset_now == offset && offset_legal) begin
                    count  <= count + 3'd1;
                    locked <= count == 3'd6;   // eighth equal offset
                end else begin
                    count <= '0;
                end
            end
        end
    end

endmodule
