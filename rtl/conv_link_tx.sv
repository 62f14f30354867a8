// Converter link transmitter

module conv_link_tx #(
    parameter int OUTPUT_DELAY = 36
) (
    input  logic        clk_conv,
    input  logic        eclk_conv,
    input  logic        rst_conv,
    input  logic        rst_gearing,
    input  logic        kill,

    input  logic [71:0] read_word,
    input  logic [1:0]  read_cycle,

    input  logic        link_training,
    input  logic        obs_training,
    input  logic [2:0]  obs_branch,

    output logic [15:0] conv_data,
    output logic        conv_frame,
    output logic        conv_clk,
    output logic [7:0]  pa_en
);

    localparam logic [15:0] TRAINING_WORD = 16'hF400;

    function automatic logic [15:0] control_word(input logic [8:0] payload);
        return {4'b1111, 1'b0, payload[8:6], 1'b0, payload[5:3], 1'b0, payload[2:0]};
    endfunction

    // Clear on the kill at once, release on a clk_conv edge
    logic output_clear;

    reset_sync clear_sync (
        .clk         (clk_conv),
        .rst_async_in(kill || rst_conv),
        .rst         (output_clear)
    );

    // Hold the payload and the training choice for a whole group
    logic [8:0] held_payload = '0;
    logic       held_training = 1'b0;
    logic [8:0] group_payload;
    logic       group_training;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            held_payload  <= '0;
            held_training <= 1'b0;
        end else if (read_cycle == 2'd0) begin
            held_payload  <= group_payload;
            held_training <= group_training;
        end
    end

    assign group_payload  = read_cycle == 2'd0 ? {link_training, obs_training, obs_branch, 4'd0}
                                               : held_payload;
    assign group_training = read_cycle == 2'd0 ? link_training : held_training;

    // Pick this cycle's nibbles
    logic [15:0] frame_word;
    logic [3:0]  frame_nibble, training_nibble;

    assign frame_word      = group_training ? TRAINING_WORD : control_word(group_payload);
    assign frame_nibble    = frame_word[4*(3 - read_cycle) +: 4];
    assign training_nibble = TRAINING_WORD[4*(3 - read_cycle) +: 4];

    // Output registers, the enables one stage longer
    // The last enable stage is the output register of each pin's I/O cell, so
    // no fabric route lies between it and the pad to eat into the lead.
    logic [63:0] lane_word = '0;
    logic [3:0]  frame_out = '0;
    logic [7:0]  en_stage = '0;
    (* syn_useioff *) logic [7:0] en_pin = '0;

    always_ff @(posedge clk_conv or posedge output_clear) begin
        if (output_clear) begin
            lane_word <= '0;
            en_stage  <= '0;
            en_pin    <= '0;
        end else begin
            lane_word <= group_training ? 64'd0 : read_word[63:0];
            en_stage  <= group_training ? 8'd0 : read_word[71:64];
            en_pin    <= en_stage;
        end
    end

    assign pa_en = en_pin;

    // Send the training word past the kill
    // The host trains the link while disarmed, when the kill holds the data
    // registers clear. The training nibble therefore has a register of its
    // own on rst_conv only, which holds nothing but the training word or zero.
    logic [3:0] training_out = '0;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) training_out <= '0;
        else          training_out <= group_training ? training_nibble : 4'd0;
    end

    // The frame lane keeps running through a kill so the converter stays framed
    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) frame_out <= '0;
        else          frame_out <= frame_nibble;
    end

    // Serialize each nibble most significant bit first
    // The true LVDS lanes and the clock leave through a fixed output delay of
    // OUTPUT_DELAY taps, about the extra delay of the LVDS25E frame lane, so
    // that all 18 outputs reach the pins together.
    logic [15:0] data_serial;
    logic        clock_serial;

    for (genvar lane = 0; lane < 16; lane++) begin : data_lane
        ODDRX2F gearing (
            .SCLK(clk_conv),
            .ECLK(eclk_conv),
            .RST (rst_gearing),
            .D0  (lane_word[4*lane + 3] | training_out[3]),
            .D1  (lane_word[4*lane + 2] | training_out[2]),
            .D2  (lane_word[4*lane + 1] | training_out[1]),
            .D3  (lane_word[4*lane]     | training_out[0]),
            .Q   (data_serial[lane])
        );

        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(OUTPUT_DELAY)) delay (
            .A(data_serial[lane]),
            .Z(conv_data[lane])
        );
    end

    // The frame lane passes a delay cell at tap 0, so every output has the
    // same cell in its path and only the taps differ
    logic frame_serial;

    ODDRX2F frame_gearing (
        .SCLK(clk_conv),
        .ECLK(eclk_conv),
        .RST (rst_gearing),
        .D0  (frame_out[3]),
        .D1  (frame_out[2]),
        .D2  (frame_out[1]),
        .D3  (frame_out[0]),
        .Q   (frame_serial)
    );

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) frame_delay (
        .A(frame_serial),
        .Z(conv_frame)
    );

    ODDRX2F clock_gearing (
        .SCLK(clk_conv),
        .ECLK(eclk_conv),
        .RST (rst_gearing),
        .D0  (1'b1),
        .D1  (1'b0),
        .D2  (1'b1),
        .D3  (1'b0),
        .Q   (clock_serial)
    );

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(OUTPUT_DELAY)) clock_delay (
        .A(clock_serial),
        .Z(conv_clk)
    );

endmodule
