// Housekeeping protection smoke test

`timescale 1ns/1ps

module tb_hk;

    localparam int DEPTH = 16;

    logic clk_hk = 1'b0;
    logic rst_hk = 1'b1;

    always #20 clk_hk = !clk_hk;

    // Trip sources
    logic framing_lost = 1'b0, bb_frequency_bad = 1'b0, obs_stopped = 1'b0, obs_frequency_bad = 1'b0;
    logic bb_pll_lock = 1'b1, obs_pll_lock = 1'b1, crossing_fault = 1'b0;
    logic rst_bb = 1'b1, rst_conv = 1'b1, rst_obs = 1'b1, rst_lms = 1'b1;
    logic overdrive = 1'b0, range_fault = 1'b0;

    // Event inputs from other domains
    logic [7:0] bank_active_bb = '0;
    logic       link_locked_bb = 1'b0;
    logic       fit_toggle_lms = 1'b0, capture_toggle_bb = 1'b0;
    logic [2:0] fit_last_branch_lms = '0, fit_last_status_lms = '0, capture_last_branch_bb = '0;

    // Register bus
    logic        reg_read = 1'b0, reg_write = 1'b0;
    logic [11:0] reg_address = '0;
    logic [31:0] reg_write_data = '0, reg_read_data;
    logic [1:0]  reg_response;

    // Wiring as in the top level
    logic [12:0] trip_cause, trip_live, cause_clear;
    logic        kill, armed, arming, arm_allowed, arm, arm_refused, host_trip;
    logic [3:0]  arm_blockers, domain_reset;
    logic [15:0] cool_down_ms, cool_down_remaining;
    logic        bias_enable, bias_ready, bias_sending_on, bias_settling, bias_sending_off, bias_off_done;
    logic        bias_on_start, bias_off_start, bias_send_off;
    logic [2:0]  bias_channel;
    logic [15:0] bias_frames_sent, bias_settle_us;
    logic [8*16-1:0] bias_on_codes, bias_off_codes;
    logic        bias_sclk, bias_sdi, bias_sync_n;
    logic [63:0] event_head;
    logic [10:0] event_fill, irq_level;

    assign event_fill[10:$clog2(DEPTH) + 1] = '0;
    logic [15:0] event_lost;
    logic [31:0] event_time;
    logic        event_pop, event_clear, event_lost_clear;
    logic [6:0]  irq_cause, irq_mask;
    logic [6:1]  irq_clear;
    logic        host_irq_n;

    trip_latch #(.COOL_DOWN_RESET(2), .CYCLES_PER_MS(25)) protection (
        .clk_hk(clk_hk), .rst_hk(rst_hk),
        .framing_lost(framing_lost), .bb_frequency_bad(bb_frequency_bad), .obs_stopped(obs_stopped),
        .obs_frequency_bad(obs_frequency_bad), .bb_pll_lock(bb_pll_lock), .obs_pll_lock(obs_pll_lock),
        .crossing_fault(crossing_fault), .rst_bb(rst_bb), .rst_conv(rst_conv), .host_trip(host_trip),
        .overdrive(overdrive), .range_fault(range_fault),
        .arm(arm), .cause_clear(cause_clear), .cool_down_ms(cool_down_ms),
        .bias_enable(bias_enable), .bias_ready(bias_ready), .bias_sending_off(bias_sending_off),
        .bias_on_start(bias_on_start), .bias_off_start(bias_off_start),
        .cause(trip_cause), .live(trip_live), .kill(kill), .armed(armed), .arming(arming),
        .arm_allowed(arm_allowed), .arm_blockers(arm_blockers), .cool_down_remaining(cool_down_remaining)
    );

    bias_dac bias (
        .clk_hk(clk_hk), .rst_hk(rst_hk),
        .on_start(bias_on_start), .off_start(bias_off_start || bias_send_off),
        .on_codes(bias_on_codes), .off_codes(bias_off_codes), .settle_us(bias_settle_us),
        .ready(bias_ready), .sending_on(bias_sending_on), .settling(bias_settling),
        .sending_off(bias_sending_off), .off_done(bias_off_done), .channel(bias_channel),
        .frames_sent(bias_frames_sent),
        .bias_sclk(bias_sclk), .bias_sdi(bias_sdi), .bias_sync_n(bias_sync_n)
    );

    event_log #(.DEPTH(DEPTH)) log (
        .clk_hk(clk_hk), .rst_hk(rst_hk),
        .bank_active_bb(bank_active_bb), .link_locked_bb(link_locked_bb),
        .fit_toggle_lms(fit_toggle_lms), .fit_last_branch_lms(fit_last_branch_lms),
        .fit_last_status_lms(fit_last_status_lms), .capture_toggle_bb(capture_toggle_bb),
        .capture_last_branch_bb(capture_last_branch_bb),
        .rst_bb(rst_bb), .rst_conv(rst_conv), .rst_obs(rst_obs), .rst_lms(rst_lms),
        .trip_cause(trip_cause), .arm_accepted(arm), .arm_refused(arm_refused),
        .arm_blockers(arm_blockers), .armed(armed), .bias_off_done(bias_off_done),
        .pop(event_pop), .clear(event_clear), .lost_clear(event_lost_clear),
        .head(event_head), .fill(event_fill[$clog2(DEPTH):0]), .lost(event_lost), .time_low(event_time),
        .irq_clear(irq_clear), .irq_mask(irq_mask), .irq_level(irq_level[$clog2(DEPTH):0]),
        .irq_cause(irq_cause), .host_irq_n(host_irq_n)
    );

    hk_regs #(.EVENT_DEPTH(DEPTH)) registers (
        .clk_hk(clk_hk), .rst_hk(rst_hk),
        .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data), .reg_response(reg_response),
        .trip_cause(trip_cause), .trip_live(trip_live), .armed(armed), .arming(arming),
        .arm_allowed(arm_allowed), .arm_blockers(arm_blockers), .cool_down_remaining(cool_down_remaining),
        .cause_clear(cause_clear), .arm(arm), .arm_refused(arm_refused), .host_trip(host_trip),
        .cool_down_ms(cool_down_ms), .domain_reset(domain_reset),
        .bb_count(16'd192), .obs_count(16'd576),
        .bias_enable(bias_enable), .bias_send_off(bias_send_off), .bias_settle_us(bias_settle_us),
        .bias_on_codes(bias_on_codes), .bias_off_codes(bias_off_codes),
        .bias_ready(bias_ready), .bias_sending_on(bias_sending_on), .bias_settling(bias_settling),
        .bias_sending_off(bias_sending_off), .bias_channel(bias_channel), .bias_frames_sent(bias_frames_sent),
        .event_head(event_head), .event_fill(event_fill), .event_lost(event_lost), .event_time(event_time),
        .event_pop(event_pop), .event_clear(event_clear), .event_lost_clear(event_lost_clear),
        .irq_cause(irq_cause), .irq_clear(irq_clear), .irq_mask(irq_mask), .irq_level(irq_level)
    );

    // Converter model
    // It takes SDI on every falling SCLK edge while SYNC_N is low and checks
    // the frame rules at each SYNC_N rise.
    int          failures = 0;
    int          frames = 0;
    logic [23:0] frame_word [0:63];
    realtime     frame_end_time [0:63];
    logic [23:0] shift_in;
    int          bits_in;
    realtime     last_fall, sync_fall_time, last_sync_rise;
    logic        in_frame = 1'b0;

    initial last_sync_rise = -1.0e9;

    always @(negedge bias_sync_n) begin
        if (!bias_sclk) begin
            $display("FAIL: SYNC_N fell with SCLK low at %0t", $realtime);
            failures++;
        end
        if ($realtime - last_sync_rise < 159.0) begin
            $display("FAIL: SYNC_N high for only %0.1f ns", $realtime - last_sync_rise);
            failures++;
        end
        sync_fall_time = $realtime;
        bits_in = 0;
        in_frame = 1'b1;
    end

    always @(negedge bias_sclk) begin
        if (!bias_sync_n) begin
            shift_in = {shift_in[22:0], bias_sdi};
            bits_in++;
            last_fall = $realtime;
        end
    end

    always @(bias_sdi) begin
        if (in_frame && !bias_sync_n && !bias_sclk) begin
            $display("FAIL: SDI changed while SCLK was low at %0t", $realtime);
            failures++;
        end
    end

    always @(posedge bias_sync_n) begin
        if (in_frame) begin
            in_frame = 1'b0;
            last_sync_rise = $realtime;
            if (bits_in != 24) begin
                $display("FAIL: frame of %0d bits", bits_in);
                failures++;
            end
            if (frames < 64) begin
                frame_word[frames]     = shift_in;
                frame_end_time[frames] = $realtime;
            end
            frames++;
        end
    end

    // Register access
    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [1:0] expected);
        @(posedge clk_hk);
        #1;
        reg_write      = 1'b1;
        reg_address    = address;
        reg_write_data = data;
        @(posedge clk_hk);
        #1;
        reg_write = 1'b0;
        if (reg_response !== expected) begin
            $display("FAIL: write 0x%03h = 0x%08h answered %0d, expected %0d", address, data, reg_response, expected);
            failures++;
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        @(posedge clk_hk);
        #1;
        reg_read    = 1'b1;
        reg_address = address;
        @(posedge clk_hk);
        #1;
        reg_read = 1'b0;
        data     = reg_read_data;
        if (reg_response !== 2'd0) begin
            $display("FAIL: read 0x%03h answered %0d", address, reg_response);
            failures++;
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                   input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if ((value & mask) !== expected) begin
            $display("FAIL: %s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask);
            failures++;
        end
    endtask

    task automatic pop_entry(output logic [63:0] entry);
        logic [31:0] low, high;
        read_register(12'h051, low);
        read_register(12'h052, high);
        entry = {high, low};
        write_register(12'h053, 32'd1, 2'd0);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_hk);
    endtask

    // Empty the log into entries
    logic [63:0] entries [0:63];
    int          entry_count;

    task automatic drain_log;
        logic [31:0] fill;
        logic [63:0] entry;
        entry_count = 0;
        read_register(12'h050, fill);
        while (fill != 0 && entry_count < 64) begin
            pop_entry(entry);
            entries[entry_count] = entry;
            entry_count++;
            read_register(12'h050, fill);
        end
    endtask

    function automatic bit has_entry(input logic [3:0] source, input logic [3:0] code,
                                     input logic [15:0] argument_mask, input logic [15:0] argument);
        for (int i = 0; i < entry_count; i++)
            if (entries[i][63:60] == source && entries[i][59:56] == code &&
                (entries[i][55:40] & argument_mask) == argument)
                return 1'b1;
        return 1'b0;
    endfunction

    // Check a run of eight frames
    task automatic check_frames(input int first, input logic [15:0] base, input string what);
        for (int c = 0; c < 8; c++) begin
            if (frame_word[first + c] !== {4'h3, 1'b0, 3'(c), base + 16'(c)}) begin
                $display("FAIL: %s frame %0d is 0x%06h, expected 0x%06h", what, c,
                         frame_word[first + c], {4'h3, 1'b0, 3'(c), base + 16'(c)});
                failures++;
            end
        end
    endtask

    int          first_frame;
    realtime     armed_time, arm_edge;

    always @(posedge clk_hk) if (reg_write && reg_address == 12'h012) arm_edge = $realtime;
    logic [31:0] value;

    initial begin
        $display("tb_hk: power-up");
        wait_cycles(4);
        rst_hk = 1'b0;
        wait_cycles(3);
        rst_bb = 1'b0; rst_conv = 1'b0; rst_obs = 1'b0; rst_lms = 1'b0;
        wait_cycles(10);

        if (bias_sync_n !== 1'b1 || bias_sclk !== 1'b1 || host_irq_n !== 1'b1) begin
            $display("FAIL: bias or interrupt pins not idle after power-up");
            failures++;
        end

        expect_register(12'h011, 32'hFFFF_FFFF, 32'h0, "no live source");
        if (frames != 0) begin
            $display("FAIL: %0d bias frames sent at power-up", frames); failures++;
        end
        drain_log();
        if (!has_entry(4'd1, 4'd0, 16'h0400, 16'h0400)) begin
            $display("FAIL: no power-up trip entry with cause bit 10");
            failures++;
        end
        for (int d = 0; d < 4; d++)
            if (!has_entry(4'd6, 4'(d), 16'h1, 16'h0)) begin
                $display("FAIL: no release entry for domain %0d", d);
                failures++;
            end
        $display("tb_hk: %0d power-up entries", entry_count);

        $display("tb_hk: arm with the bias sequence");
        for (int b = 0; b < 8; b++) begin
            write_register(12'h040 + 12'(b), 32'h1000 + 32'(b), 2'd0);
            write_register(12'h048 + 12'(b), 32'h0100 + 32'(b), 2'd0);
        end
        write_register(12'h031, 32'd2, 2'd0);
        write_register(12'h014, 32'd0, 2'd0);
        write_register(12'h010, 32'h1FFF, 2'd0);
        expect_register(12'h012, 32'hFF, 32'h02, "arm allowed");

        first_frame = frames;
        write_register(12'h012, 32'd1, 2'd0);
        expect_register(12'h012, 32'h07, 32'h06, "arming");
        wait (armed === 1'b1);
        armed_time = $realtime;
        if (frames - first_frame != 8) begin
            $display("FAIL: %0d on frames before armed", frames - first_frame);
            failures++;
        end
        check_frames(first_frame, 16'h1000, "on");
        if (armed_time - frame_end_time[first_frame + 7] < 2000.0) begin
            $display("FAIL: armed %0.1f ns after the last on frame, settle is 2 us",
                     armed_time - frame_end_time[first_frame + 7]);
            failures++;
        end
        $display("tb_hk: armed %0.1f ns after the last on frame", armed_time - frame_end_time[first_frame + 7]);
        if (armed_time - arm_edge != 40.0 * (415 + 25 * 2)) begin
            $display("FAIL: armed %0.0f cycles after the arm write, expected %0d",
                     (armed_time - arm_edge) / 40.0, 415 + 25 * 2);
            failures++;
        end

        $display("tb_hk: trip while armed sends the off codes");
        first_frame = frames;
        write_register(12'h013, 32'd1, 2'd0);
        wait_cycles(3);
        if (armed !== 1'b0 || kill !== 1'b1) begin
            $display("FAIL: host trip did not clear armed");
            failures++;
        end
        write_register(12'h010, 32'h1FFF, 2'd0);

        $display("tb_hk: arm during the off codes is refused");
        expect_register(12'h012, 32'hFF, 32'h80, "only the off codes block the arm");
        write_register(12'h012, 32'd1, 2'd1);
        wait (bias_sending_off === 1'b0);
        wait_cycles(2);
        if (frames - first_frame != 8) begin
            $display("FAIL: %0d off frames", frames - first_frame);
            failures++;
        end
        check_frames(first_frame, 16'h0100, "off");

        $display("tb_hk: trip in the middle of the on codes");
        first_frame = frames;
        write_register(12'h012, 32'd1, 2'd0);
        wait (frames == first_frame + 3);
        wait_cycles(20);
        framing_lost = 1'b1;
        wait_cycles(4);
        framing_lost = 1'b0;
        wait (bias_sending_off === 1'b0);
        wait_cycles(10);
        if (frames - first_frame != 12) begin
            $display("FAIL: %0d frames for a trip in the fourth on frame, expected 4 on and 8 off",
                     frames - first_frame);
            failures++;
        end
        for (int c = 0; c < 4; c++)
            if (frame_word[first_frame + c] !== {4'h3, 1'b0, 3'(c), 16'h1000 + 16'(c)}) begin
                $display("FAIL: on frame %0d before the trip is 0x%06h", c, frame_word[first_frame + c]);
                failures++;
            end
        check_frames(first_frame + 4, 16'h0100, "off after a trip in the on codes");
        if (armed !== 1'b0) begin
            $display("FAIL: armed rose after a trip in the on codes");
            failures++;
        end

        drain_log();
        if (!has_entry(4'd1, 4'd1, 16'h0, 16'h0)) begin
            $display("FAIL: no arm entry"); failures++;
        end
        if (!has_entry(4'd1, 4'd3, 16'h0, 16'h0)) begin
            $display("FAIL: no armed entry"); failures++;
        end
        if (!has_entry(4'd1, 4'd2, 16'hF, 16'h8)) begin
            $display("FAIL: no refusal entry naming the off codes"); failures++;
        end
        if (!has_entry(4'd1, 4'd0, 16'h0200, 16'h0200)) begin
            $display("FAIL: no host trip entry"); failures++;
        end
        if (!has_entry(4'd1, 4'd0, 16'h0001, 16'h0001)) begin
            $display("FAIL: no framing trip entry"); failures++;
        end
        if (!has_entry(4'd1, 4'd4, 16'h0, 16'h0)) begin
            $display("FAIL: no off codes entry"); failures++;
        end
        for (int i = 1; i < entry_count; i++)
            if (entries[i][39:0] < entries[i - 1][39:0]) begin
                $display("FAIL: entry %0d is older than the one before", i);
                failures++;
            end
        $display("tb_hk: %0d entries after the arm tests", entry_count);

        $display("tb_hk: events from the other domains");
        bank_active_bb[3] = 1'b1;
        link_locked_bb    = 1'b1;
        fit_last_branch_lms = 3'd5; fit_last_status_lms = 3'd4;
        fit_toggle_lms    = 1'b1;
        capture_last_branch_bb = 3'd6;
        capture_toggle_bb = 1'b1;
        wait_cycles(10);
        link_locked_bb = 1'b0;
        #10 rst_obs = 1'b1;
        #5 rst_obs = 1'b0;
        wait_cycles(10);
        drain_log();
        if (!has_entry(4'd2, 4'd3, 16'hFFFF, 16'h1)) begin
            $display("FAIL: no swap entry of branch 3"); failures++;
        end
        if (!has_entry(4'd3, 4'd4, 16'hFFFF, 16'h5)) begin
            $display("FAIL: no fit entry of branch 5 with status 4"); failures++;
        end
        if (!has_entry(4'd4, 4'd0, 16'hFFFF, 16'h6)) begin
            $display("FAIL: no capture entry of branch 6"); failures++;
        end
        if (!has_entry(4'd5, 4'd1, 16'h0, 16'h0) ||
            !has_entry(4'd5, 4'd0, 16'h0, 16'h0)) begin
            $display("FAIL: no link lock and loss entries"); failures++;
        end
        if (!has_entry(4'd6, 4'd2, 16'h1, 16'h1) ||
            !has_entry(4'd6, 4'd2, 16'h1, 16'h0)) begin
            $display("FAIL: a 5 ns clk_obs reset left no entries"); failures++;
        end

        $display("tb_hk: interrupt");
        write_register(12'h060, 32'h7E, 2'd0);
        wait_cycles(2);
        if (host_irq_n !== 1'b1) begin
            $display("FAIL: interrupt low with the mask clear"); failures++;
        end
        write_register(12'h061, 32'h04, 2'd0);
        write_register(12'h013, 32'd1, 2'd0);
        wait_cycles(3);
        if (host_irq_n !== 1'b0) begin
            $display("FAIL: trip did not pull host_irq_n low"); failures++;
        end
        write_register(12'h060, 32'h04, 2'd0);
        wait_cycles(3);
        if (host_irq_n !== 1'b1) begin
            $display("FAIL: cause clear did not release host_irq_n"); failures++;
        end
        write_register(12'h061, 32'h80, 2'd1);

        $display("tb_hk: entry visible from the second cycle after its write");
        write_register(12'h055, 32'h3, 2'd0);
        wait_cycles(2);
        @(posedge clk_hk);
        #1 bank_active_bb[0] = 1'b1;
        wait (log.write === 1'b1);
        @(posedge clk_hk);
        #1;
        if (event_fill !== 0) begin
            $display("FAIL: entry counted in the cycle after its write"); failures++;
        end
        @(posedge clk_hk);
        #1;
        if (event_fill !== 1 || event_head[63:56] !== {4'd2, 4'd0}) begin
            $display("FAIL: entry not at the head two cycles after its write"); failures++;
        end
        write_register(12'h053, 32'd1, 2'd0);
        write_register(12'h053, 32'd1, 2'd1);

        $display("tb_hk: overflow keeps the oldest entries");
        write_register(12'h055, 32'h3, 2'd0);
        write_register(12'h061, 32'h02, 2'd0);
        for (int i = 0; i < DEPTH + 5; i++) begin
            bank_active_bb[1] = !bank_active_bb[1];
            wait_cycles(6);
        end
        wait_cycles(4);
        expect_register(12'h050, 32'hFFFF_FFFF, 32'(DEPTH), "log full");
        expect_register(12'h054, 32'hFFFF_FFFF, 32'd5, "five entries lost");
        if (host_irq_n !== 1'b0) begin
            $display("FAIL: lost entries did not raise the interrupt"); failures++;
        end
        drain_log();
        if (entry_count != DEPTH) begin
            $display("FAIL: %0d entries drained from a full log", entry_count); failures++;
        end
        for (int i = 0; i < entry_count; i++)
            if (entries[i][40] !== 1'(~i[0])) begin
                $display("FAIL: entry %0d holds bank %0d, so an old entry was overwritten", i, entries[i][40]);
                failures++;
                break;
            end

        $display("tb_hk: arm with the bias port off");
        write_register(12'h030, 32'd0, 2'd0);
        write_register(12'h032, 32'd1, 2'd1);
        write_register(12'h010, 32'h1FFF, 2'd0);
        first_frame = frames;
        write_register(12'h012, 32'd1, 2'd0);
        if (armed !== 1'b1) begin
            $display("FAIL: arm with the bias port off did not act on the edge of the write"); failures++;
        end
        write_register(12'h030, 32'd1, 2'd1);
        write_register(12'h013, 32'd1, 2'd0);
        wait_cycles(60);
        if (frames != first_frame) begin
            $display("FAIL: %0d frames with the bias port off", frames - first_frame); failures++;
        end

        if (failures == 0) $display("tb_hk: PASS");
        else               $display("tb_hk: FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #20ms;
        $display("tb_hk: FAIL (timeout)");
        $finish;
    end

endmodule
