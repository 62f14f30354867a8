// Loopback stand-in for the harness self-test
`timescale 1ns/1ps

module txcomp_loopback (
    input  logic        bb_clk,
    input  logic [15:0] bb_data,
    input  logic        bb_frame,

    output logic        conv_clk,
    output logic [15:0] conv_data,
    output logic        conv_frame,

    input  logic        obs_clk,
    input  logic [1:0]  obs_data,

    input  logic        osc_25m,

    output logic [7:0]  pa_en,
    output logic        bias_sclk,
    output logic        bias_sdi,
    output logic        bias_sync_n,

    input  logic        host_sclk,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output logic        host_miso,
    output logic        host_irq_n
);

    // Delaying the clock by a bit and a half turns the centred baseband bits
    // into converter bits launched on the clock edges, nibbles on rising
    // ones. A whole bit of that is the inversion.
    localparam real BIT = 1000.0 / 491.52;

    assign #(0.5 * BIT) conv_clk = !bb_clk;
    assign conv_data  = bb_data;
    assign conv_frame = bb_frame;

    // The observation pins carry gate-bias DAC frames for the decoder test,
    // obs_clk standing in for the inverted frame select
    assign pa_en       = '0;
    assign bias_sclk   = obs_data[0];
    assign bias_sdi    = obs_data[1];
    assign bias_sync_n = !obs_clk;
    assign host_irq_n  = 1'b1;

    // SPI slave with the frame and port timing of the interface guide
    logic [1:0]  sclk_sync = '0, cs_sync = '1, mosi_sync = '0;
    logic        sclk_last = 1'b0;
    logic [6:0]  count = '0;
    logic [46:0] shift_in = '0;
    logic        frame_read = 1'b0;
    logic [39:0] reply = '0;
    logic [31:0] registers [0:3];
    logic        rise;

    initial begin
        host_miso = 1'b0;
        for (int i = 0; i < 4; i++) registers[i] = 32'h1000_0000 + i;
    end

    assign rise = sclk_sync[1] && !sclk_last && !cs_sync[1];

    always @(posedge osc_25m) begin
        logic [46:0] word;
        logic [6:0]  next;
        logic [14:0] address;

        sclk_sync <= {sclk_sync[0], host_sclk};
        cs_sync   <= {cs_sync[0], host_cs_n};
        mosi_sync <= {mosi_sync[0], host_mosi};
        sclk_last <= sclk_sync[1];

        word = {shift_in[45:0], mosi_sync[1]};
        next = count + 7'd1;
        if (cs_sync[1]) begin
            count     <= '0;
            host_miso <= 1'b0;
        end else if (rise && count != 7'd64) begin
            count    <= next;
            shift_in <= word;
            if (next == 7'd1) frame_read <= mosi_sync[1];

            // Answer a read at cycle 16 and a write at cycle 48
            if (frame_read && next == 7'd16) begin
                address = word[14:0];
                reply <= address < 4 ? {registers[address[1:0]], 8'h80} : {32'd0, 8'h83};
            end
            if (!frame_read && next == 7'd48) begin
                address = word[46:32];
                if (address < 4) registers[address[1:0]] <= word[31:0];
                reply <= {address < 4 ? 8'h80 : 8'h83, 32'd0};
            end

            // Launch each MISO bit from the detected rising edge
            if (next >= (frame_read ? 7'd24 : 7'd56) && next < 7'd64) begin
                host_miso <= reply[39];
                reply     <= {reply[38:0], 1'b0};
            end else begin
                host_miso <= 1'b0;
            end
        end
    end

endmodule
