// Gate-bias converter port

module bias_dac #(
    parameter logic [3:0] COMMAND       = 4'h3,
    parameter int         CYCLES_PER_US = 25
) (
    input  logic          clk_hk,
    input  logic          rst_hk,

    input  logic          on_start,
    input  logic          off_start,
    input  logic [8*16-1:0] on_codes,
    input  logic [8*16-1:0] off_codes,
    input  logic [15:0]   settle_us,

    output logic          ready,
    output logic          sending_on,
    output logic          settling,
    output logic          sending_off,
    output logic          off_done,
    output logic [2:0]    channel,
    output logic [15:0]   frames_sent = '0,

    output logic          bias_sclk = 1'b1,
    output logic          bias_sdi = 1'b0,
    output logic          bias_sync_n = 1'b1
);

    localparam int FRAME_LOW  = 48;
    localparam int GAP        = 4;
    localparam int TICK_WIDTH = $clog2(CYCLES_PER_US);

    typedef enum logic [2:0] {IDLE, SEND_ON, SETTLE, READY, SEND_OFF} mode_t;

    mode_t       mode = IDLE;
    logic [3:0]  next_channel = '0;
    logic        frame_active = 1'b0;
    logic [5:0]  phase = '0;
    logic [1:0]  gap_left = '0;
    logic [23:0] shift = '0;
    logic [2:0]  frame_channel = '0;

    // Pick the word of the next frame
    logic        sequence_running;
    logic        frame_start;
    logic        frame_end;
    logic        last_frame_end;
    logic [15:0] next_code;

    assign sequence_running = mode == SEND_ON || mode == SEND_OFF;
    assign frame_start      = sequence_running && !next_channel[3] && !frame_active && gap_left == 2'd0 &&
                              !off_start;
    assign frame_end        = frame_active && phase == 6'(FRAME_LOW - 1);
    assign last_frame_end   = frame_end && next_channel[3];
    assign next_code        = mode == SEND_ON ? on_codes[16*next_channel[2:0] +: 16]
                                              : off_codes[16*next_channel[2:0] +: 16];

    // Shift the frame out
    // SCLK idles high and SDI changes on its rising edge, so the converter
    // samples each bit on the falling edge half an SCLK period later.
    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            frame_active  <= 1'b0;
            phase         <= '0;
            gap_left      <= '0;
            shift         <= '0;
            frame_channel <= '0;
            bias_sclk     <= 1'b1;
            bias_sdi      <= 1'b0;
            bias_sync_n   <= 1'b1;
        end else if (frame_start) begin
            frame_active  <= 1'b1;
            phase         <= '0;
            shift         <= {COMMAND, 1'b0, next_channel[2:0], next_code};
            frame_channel <= next_channel[2:0];
            bias_sync_n   <= 1'b0;
            bias_sdi      <= COMMAND[3];
        end else if (frame_end) begin
            frame_active <= 1'b0;
            gap_left     <= 2'(GAP - 1);
            bias_sclk    <= 1'b1;
            bias_sdi     <= 1'b0;
            bias_sync_n  <= 1'b1;
        end else if (frame_active) begin
            phase <= phase + 6'd1;
            if (!phase[0]) begin
                bias_sclk <= 1'b0;
            end else begin
                bias_sclk <= 1'b1;
                bias_sdi  <= shift[22];
                shift     <= shift << 1;
            end
        end else if (gap_left != 2'd0) begin
            gap_left <= gap_left - 2'd1;
        end
    end

    // Step through the channels
    // A trip during the on codes lets the frame in progress finish, because a
    // frame cut short leaves the converter in a state of its own, and then
    // sends every off code from channel 0.
    logic [TICK_WIDTH-1:0] tick = '0;
    logic [15:0]           settle_left = '0;

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            mode         <= IDLE;
            next_channel <= '0;
            tick         <= '0;
            settle_left  <= '0;
        end else if (off_start) begin
            mode         <= SEND_OFF;
            next_channel <= '0;
        end else begin
            if (frame_start) next_channel <= next_channel + 4'd1;

            case (mode)
                IDLE: begin
                    if (on_start) begin
                        mode         <= SEND_ON;
                        next_channel <= '0;
                    end
                end
                SEND_ON: begin
                    if (last_frame_end) begin
                        mode        <= SETTLE;
                        tick        <= '0;
                        settle_left <= settle_us;
                    end
                end
                SETTLE: begin
                    if (settle_left == 16'd0) begin
                        mode <= READY;
                    end else if (tick == TICK_WIDTH'(CYCLES_PER_US - 1)) begin
                        tick        <= '0;
                        settle_left <= settle_left - 16'd1;
                    end else begin
                        tick <= tick + 1'b1;
                    end
                end
                SEND_OFF: begin
                    if (last_frame_end) mode <= IDLE;
                end
                default: ;
            endcase
        end
    end

    // Count frames and report the state
    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk)                                 frames_sent <= '0;
        else if (frame_end && frames_sent != 16'hFFFF) frames_sent <= frames_sent + 16'd1;
    end

    assign ready       = mode == READY;
    assign sending_on  = mode == SEND_ON;
    assign settling    = mode == SETTLE;
    assign sending_off = mode == SEND_OFF;
    assign off_done    = mode == SEND_OFF && last_frame_end && !off_start;
    assign channel     = frame_channel;

endmodule
