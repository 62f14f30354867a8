// Four-state bring-up run
`timescale 1ns/1ps

module icarus_x;

    localparam real BIT = 1000.0 / 491.52;
    localparam logic [15:0] TRAINING_WORD = 16'hF400;
    localparam real BASEBAND_START = 2.0;
    localparam real RUN_LIMIT = 800000.0;

    // Registers of the interface guide
    localparam logic [14:0] HK_ID          = 15'h0000;
    localparam logic [14:0] TRIP_CAUSE     = 15'h0010;
    localparam logic [14:0] TRIP_LIVE      = 15'h0011;
    localparam logic [14:0] ARM            = 15'h0012;
    localparam logic [14:0] HOST_TRIP      = 15'h0013;
    localparam logic [14:0] COOL_DOWN      = 15'h0014;
    localparam logic [14:0] BIAS_SETTLE    = 15'h0031;
    localparam logic [14:0] BIAS_ON        = 15'h0040;
    localparam logic [14:0] BIAS_OFF       = 15'h0048;
    localparam logic [14:0] IRQ_CAUSE      = 15'h0060;
    localparam logic [14:0] IRQ_MASK       = 15'h0061;
    localparam logic [14:0] LINK_STATUS    = 15'h1001;
    localparam logic [14:0] LEAD           = 15'h1080;
    localparam logic [14:0] HOLD           = 15'h1081;
    localparam logic [14:0] PARAM          = 15'h1100;
    localparam logic [14:0] BANK           = 15'h1500;
    localparam logic [14:0] CROSSING       = 15'h2003;

    logic        bb_clk = 1'b0;
    logic [15:0] bb_data = '0;
    logic        bb_frame = 1'b0;
    logic        obs_clk = 1'b0;
    logic [1:0]  obs_data = '0;
    logic        osc_25m = 1'b0;
    logic        host_sclk = 1'b0;
    logic        host_cs_n = 1'b1;
    logic        host_mosi = 1'b0;

    wire         conv_clk, conv_frame;
    wire  [15:0] conv_data;
    wire  [7:0]  pa_en;
    wire         bias_sclk, bias_sdi, bias_sync_n;
    wire         host_miso, host_irq_n;

    txcomp_top dut (
        .bb_clk     (bb_clk),
        .bb_data    (bb_data),
        .bb_frame   (bb_frame),
        .conv_clk   (conv_clk),
        .conv_data  (conv_data),
        .conv_frame (conv_frame),
        .obs_clk    (obs_clk),
        .obs_data   (obs_data),
        .osc_25m    (osc_25m),
        .pa_en      (pa_en),
        .bias_sclk  (bias_sclk),
        .bias_sdi   (bias_sdi),
        .bias_sync_n(bias_sync_n),
        .host_sclk  (host_sclk),
        .host_cs_n  (host_cs_n),
        .host_mosi  (host_mosi),
        .host_miso  (host_miso),
        .host_irq_n (host_irq_n)
    );

    // Clocks from time 0
    // Every edge is placed from its absolute time, because a half period
    // rounded to the 1 ps precision would make bb_clk and obs_clk drift about
    // 120 ppm apart, far more than the converter crossing can follow.
    initial begin
        real edge_time;
        edge_time = BASEBAND_START + BIT;
        forever begin
            #(edge_time - $realtime) bb_clk = !bb_clk;
            edge_time += BIT;
        end
    end

    initial begin
        real edge_time;
        edge_time = 1.0;
        forever begin
            #(edge_time - $realtime) obs_clk = !obs_clk;
            edge_time += 1000.0 / 184.32 / 2.0;
        end
    end

    always #20 osc_25m = !osc_25m;

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("%12.3f ns  FAIL  %s", $realtime, what);
        end
    endfunction

    // Baseband source
    // Mode 0 sends training, mode 1 empty symbols, mode 2 bursts in which
    // every branch is woken.
    int          baseband_mode = 0;
    int          symbol_left = 0;
    logic [7:0]  symbol_mask = '0;
    logic [15:0] lane_word [0:16];

    function automatic logic [15:0] control_word(input logic [8:0] payload);
        return {4'b1111, 1'b0, payload[8:6], 1'b0, payload[5:3], 1'b0, payload[2:0]};
    endfunction

    task automatic next_group();
        logic        start;
        logic [63:0] cycle_word;
        logic [15:0] sample;

        if (baseband_mode == 0) begin
            for (int lane = 0; lane < 17; lane++) lane_word[lane] = TRAINING_WORD;
            return;
        end

        // Start a symbol when the last one has ended
        start = symbol_left == 0;
        if (start) begin
            if (baseband_mode == 2 && symbol_mask == 8'h00) begin
                symbol_mask = 8'hFF;
                symbol_left = 400;
            end else begin
                symbol_mask = 8'h00;
                symbol_left = 32;
            end
        end
        symbol_left--;

        // Zero samples in empty symbols keep the training nibbles off the data lanes
        for (int cycle = 0; cycle < 4; cycle++) begin
            for (int part = 0; part < 4; part++) begin
                sample = symbol_mask == 8'h00 ? 16'd0 : 16'($urandom_range(12000) - 6000);
                cycle_word[16*part +: 16] = sample;
            end
            for (int lane = 0; lane < 16; lane++)
                lane_word[lane][4*(3 - cycle) +: 4] = cycle_word[4*lane +: 4];
        end
        lane_word[16] = control_word({start, symbol_mask});
    endtask

    // Launch every bit half a bit before the bb_clk edge it is centred on,
    // the first bit of each nibble on a rising edge
    initial begin
        real change_time;
        change_time = BASEBAND_START + BIT / 2.0;
        forever begin
            next_group();
            for (int position = 15; position >= 0; position--) begin
                #(change_time - $realtime);
                for (int lane = 0; lane < 16; lane++) bb_data[lane] = lane_word[lane][position];
                bb_frame = lane_word[16][position];
                change_time += BIT;
            end
        end
    end

    // Unknown control outputs
    // Each output keeps the time it last became unknown, so a value that
    // stays unknown is caught without sampling.
    localparam int OUTPUTS = 8;

    bit     checking = 1'b0;
    real    check_from = 0.0;
    real    unknown_since [OUTPUTS];
    real    first_unknown [OUTPUTS];
    real    unknown_time [OUTPUTS];
    int     unknown_count [OUTPUTS];
    real    known_from [OUTPUTS];

    function automatic string output_name(input int index);
        case (index)
            0: return "pa_en";
            1: return "conv_data";
            2: return "conv_frame";
            3: return "bias_sclk";
            4: return "bias_sdi";
            5: return "bias_sync_n";
            6: return "host_miso";
            default: return "host_irq_n";
        endcase
    endfunction

    function automatic bit output_known(input int index);
        case (index)
            0: return !$isunknown(pa_en);
            1: return !$isunknown(conv_data);
            2: return !$isunknown(conv_frame);
            3: return !$isunknown(bias_sclk);
            4: return !$isunknown(bias_sdi);
            5: return !$isunknown(bias_sync_n);
            6: return !$isunknown(host_miso);
            default: return !$isunknown(host_irq_n);
        endcase
    endfunction

    function automatic void observe(input int index);
        bit known;
        known = output_known(index);
        if (known && known_from[index] < 0.0) known_from[index] = $realtime;
        if (!known) known_from[index] = -1.0;
        if (!checking) return;
        if (!known && unknown_since[index] < 0.0) begin
            unknown_since[index] = $realtime;
            if (unknown_count[index] == 0) first_unknown[index] = $realtime;
            unknown_count[index]++;
            if (unknown_count[index] <= 3)
                $display("%12.3f ns  %s unknown", $realtime, output_name(index));
        end else if (known && unknown_since[index] >= 0.0) begin
            unknown_time[index] += $realtime - unknown_since[index];
            unknown_since[index] = -1.0;
        end
    endfunction

    initial
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown_since[index] = -1.0;
            first_unknown[index] = -1.0;
            unknown_time[index]  = 0.0;
            unknown_count[index] = 0;
            known_from[index]    = -1.0;
        end

    always @(pa_en)       observe(0);
    always @(conv_data)   observe(1);
    always @(conv_frame)  observe(2);
    always @(bias_sclk)   observe(3);
    always @(bias_sdi)    observe(4);
    always @(bias_sync_n) observe(5);
    always @(host_miso)   observe(6);
    always @(host_irq_n)  observe(7);

    task automatic report_unknowns();
        string ending;
        for (int index = 0; index < OUTPUTS; index++) begin
            ending = "";
            if (unknown_since[index] >= 0.0) begin
                unknown_time[index] += $realtime - unknown_since[index];
                ending = ", still unknown at the end";
            end
            if (unknown_count[index] == 0) begin
                passed++;
                $display("icarus_x: %-11s known from %.3f ns to the end", output_name(index), known_from[index]);
            end else begin
                failed++;
                $display("%12.3f ns  FAIL  %s unknown %0d times from %.3f ns, %.3f ns in all%s", $realtime,
                         output_name(index), unknown_count[index], first_unknown[index], unknown_time[index], ending);
            end
        end
    endtask

    // Documented levels
    // The latch is tripped from the end of the power-on reset until the arm,
    // which clears the enable and data output registers and leaves the bias
    // port idle. After the host trip the enables and data must be zero
    // within 2 us.
    bit     tripped_window = 1'b0;
    bit     idle_bias = 1'b0;
    int     level_misses = 0;

    always @(pa_en or conv_data or bias_sclk or bias_sdi or bias_sync_n or tripped_window or idle_bias) begin
        if (tripped_window && (pa_en !== 8'd0 || conv_data !== 16'd0)) begin
            level_misses++;
            if (level_misses <= 3)
                $display("%12.3f ns  pa_en %b conv_data %h while the latch is tripped", $realtime, pa_en,
                         conv_data);
        end
        if (idle_bias && {bias_sclk, bias_sdi, bias_sync_n} !== 3'b101) begin
            level_misses++;
            if (level_misses <= 3)
                $display("%12.3f ns  bias port %b%b%b before the first arm", $realtime, bias_sclk, bias_sdi,
                         bias_sync_n);
        end
    end

    // Activity that shows the run reached every output
    int     enables_seen = 0;
    int     data_words = 0;
    int     bias_frames = 0;
    int     irq_falls = 0;

    always @(pa_en) if (!$isunknown(pa_en)) enables_seen |= pa_en;
    always @(conv_data) if (conv_data !== 16'd0 && !$isunknown(conv_data)) data_words++;
    always @(negedge bias_sync_n) if (checking) bias_frames++;
    always @(negedge host_irq_n) if (checking) irq_falls++;

    // Host port in mode 0 at 6.25 MHz, MISO sampled 35 ns before each rising
    // SCLK edge
    real    trip_issue = 0.0;
    event   trip_issued;

    task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                             output logic [31:0] read_data, output logic [7:0] status);
        logic [63:0] mosi;
        logic [63:0] miso;
        mosi = read ? {1'b1, address, 48'd0} : {1'b0, address, write_data, 16'd0};
        host_cs_n = 1'b0;
        host_mosi = mosi[63];
        #80;
        for (int k = 0; k < 64; k++) begin
            #45 miso[63 - k] = host_miso;
            #35 host_sclk = 1'b1;
            if (k == 47 && !read && address == ARM) idle_bias = 1'b0;
            if (k == 47 && !read && address == HOST_TRIP) begin
                trip_issue = $realtime;
                -> trip_issued;
            end
            #80 host_sclk = 1'b0;
            if (k < 63) host_mosi = mosi[62 - k];
        end
        #80 host_cs_n = 1'b1;
        #160;
        read_data = miso[39:8];
        status    = miso[7:0];
    endtask

    task automatic write_register(input logic [14:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        logic [7:0]  status;
        spi_frame(1'b0, address, value, data, status);
        check(status === 8'h80, $sformatf("%s: write 0x%08x to 0x%04x gave status 0x%02x", what, value, address,
                                          status));
    endtask

    task automatic read_register(input logic [14:0] address, input string what, output logic [31:0] data);
        logic [7:0] status;
        spi_frame(1'b1, address, 32'd0, data, status);
        check(status === 8'h80, $sformatf("%s: read 0x%04x gave status 0x%02x", what, address, status));
    endtask

    task automatic expect_register(input logic [14:0] address, input logic [31:0] value, input logic [31:0] mask,
                                   input string what);
        logic [31:0] data;
        read_register(address, what, data);
        check((data & mask) === (value & mask),
              $sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address, data, value,
                        mask));
    endtask

    // Poll a register until the masked value matches, one read every few us
    task automatic wait_register(input logic [14:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input int attempts, input string what);
        logic [31:0] data;
        bit          matched;
        matched = 1'b0;
        for (int attempt = 0; attempt < attempts && !matched; attempt++) begin
            read_register(address, what, data);
            matched = (data & mask) === (value & mask);
            if (!matched) #2000;
        end
        check(matched, $sformatf("%s: 0x%04x still reads 0x%08x", what, address, data));
        if (matched) $display("%12.3f ns  %s", $realtime, what);
    endtask

    // Take the enables and data as killed 2 us after the host trip is issued
    always @(trip_issued) begin
        #2000;
        tripped_window = 1'b1;
        $display("%12.3f ns  2 us after the host trip, enables and data must be zero from here", $realtime);
    end

    // Flush the log now and then, so the progress shows through a pipe
    always #20000 $fflush();

    // Stop a run that hangs
    initial begin
        #(RUN_LIMIT);
        $display("%12.3f ns  FAIL  run limit reached", $realtime);
        report_unknowns();
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish(0);
    end

    // Bring-up, bank load and commit, arm, traffic and a trip
    initial begin
        // Start the checks as the clk_hk reset releases, on the second
        // rising osc_25m edge, which ends the power-on reset. The other
        // domains stay in reset until their clocks start, and the trip latch
        // holds the kill from here on.
        repeat (2) @(posedge osc_25m);
        check_from = $realtime;
        checking = 1'b1;
        tripped_window = 1'b1;
        idle_bias = 1'b1;
        for (int index = 0; index < OUTPUTS; index++) observe(index);
        $display("%12.3f ns  power-on reset ends, every control output is checked from here", $realtime);

        // Settings while the baseband trains
        #3000;
        expect_register(HK_ID, 32'h686B0001, '1, "hk identity");
        write_register(COOL_DOWN, 0, "cool-down off");
        write_register(BIAS_SETTLE, 2, "bias settle 2 us");
        write_register(BIAS_ON + 15'd2, 32'hA5C3, "bias on code of branch 2");
        write_register(BIAS_OFF + 15'd5, 32'h3C5A, "bias off code of branch 5");
        write_register(IRQ_MASK, 32'h7E, "every held interrupt cause to host_irq_n");

        // Only the power-up trip causes may have raised an interrupt cause,
        // and bit 0 follows the log fill
        expect_register(IRQ_CAUSE, 32'h0, 32'h7A, "interrupt causes after power-up");
        write_register(IRQ_CAUSE, 32'h7E, "clear interrupt causes");
        write_register(LEAD, 64, "lead");
        write_register(HOLD, 32, "hold");
        expect_register(LINK_STATUS, 32'h000FFFF1, 32'h000FFFF7, "frame and lane lock in training");

        // Empty symbols lock the link
        baseband_mode = 1;

        // Unit gain into bank B of two branches, which becomes active at
        // their next symbol start
        for (int branch = 0; branch < 8; branch += 5) begin
            write_register(PARAM + 15'(128 * branch + 40), 32'h10000, "w[0] of the writable bank");
            write_register(BANK + 15'(branch), 1, "commit");
        end
        $display("%12.3f ns  unit gain written to bank B of branches 0 and 5 and committed", $realtime);

        wait_register(CROSSING, 32'h10000, 32'h30000, 20, "converter crossing running");
        expect_register(LINK_STATUS, 32'h000FFFF3, 32'h000FFFFF, "link lock");
        expect_register(BANK + 15'd5, 32'h1, '1, "bank B active on a committed branch");
        expect_register(BANK + 15'd1, 32'h0, '1, "bank A active and B writable on the others");

        // Arm as the interface guide asks
        wait_register(TRIP_LIVE, 32'h0, 32'h1FFF, 20, "no live trip source");
        write_register(TRIP_CAUSE, 32'h1FFF, "clear trip causes");
        write_register(ARM, 1, "arm");
        tripped_window = 1'b0;
        wait_register(ARM, 32'h1, 32'h1, 10, "armed");
        write_register(IRQ_CAUSE, 32'h7E, "clear interrupt causes after the arm");

        // Bursts on every branch, and a host trip inside one
        baseband_mode = 2;
        fork
            wait (pa_en === 8'hFF);
            #20000;
        join_any
        disable fork;
        check(pa_en === 8'hFF, "no burst on every branch within 20 us of the arm");
        if (pa_en === 8'hFF) $display("%12.3f ns  burst on every branch", $realtime);
        #2000;
        write_register(HOST_TRIP, 1, "host trip");
        expect_register(TRIP_CAUSE, 32'h200, 32'h200, "host trip cause");

        // Let the off codes finish
        #20000;
        check(enables_seen == 8'hFF, $sformatf("enables seen high 0x%02x, expected every branch", enables_seen));
        check(data_words > 1000, $sformatf("%0d converter data changes with data", data_words));
        check(bias_frames == 16, $sformatf("%0d bias frames, expected 8 on codes and 8 off codes", bias_frames));
        check(irq_falls >= 3, $sformatf("host_irq_n fell %0d times, expected at the mask, the arm and the trip",
                                        irq_falls));
        check(level_misses == 0, $sformatf("%0d departures from the documented levels", level_misses));
        report_unknowns();
        $display("icarus_x: checked from %.3f ns to %.3f ns, %0d bias frames, %0d converter data changes, %0d %s",
                 check_from, $realtime, bias_frames, data_words, irq_falls, "falls of host_irq_n");
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule
