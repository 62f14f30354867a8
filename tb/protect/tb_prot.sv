// Protection slice smoke test

`timescale 1ns/1ps

module tb_prot;

    logic clk_bb = 1'b0;
    logic rst_bb = 1'b1;

    always #4.069 clk_bb = !clk_bb;

    logic        reg_read = 1'b0, reg_write = 1'b0;
    logic [11:0] reg_address = '0;
    logic [31:0] reg_write_data = '0, reg_read_data;
    logic [1:0]  reg_response;

    logic            armed = 1'b0;
    logic [7:0]      out_strobe = '0, saturated = '0;
    logic [8*16-1:0] y_i = '0, y_q = '0;
    logic [7:0]      param_write = '0;
    logic [5:0]      param_address = '0;
    logic [17:0]     param_data = '0;
    logic [7:0]      bank_active = '0, bank_ready = '0;
    logic            overdrive, range_fault;

    protect_regs dut (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data), .reg_response(reg_response),
        .armed(armed), .out_strobe(out_strobe), .saturated(saturated), .y_i(y_i), .y_q(y_q),
        .param_write(param_write), .param_address(param_address), .param_data(param_data),
        .bank_active(bank_active), .bank_ready(bank_ready),
        .overdrive(overdrive), .range_fault(range_fault)
    );

    int failures = 0;

    // Register access
    // The bus strobes are driven between the register slice edges, as the
    // slice does, and the answer is taken three edges later (ANSWER_DELAY 3).
    logic bus_busy = 1'b0;

    task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                  input logic [1:0] expected);
        wait (!bus_busy);
        bus_busy = 1'b1;
        @(posedge clk_bb);
        #1;
        reg_write      = 1'b1;
        reg_address    = address;
        reg_write_data = data;
        @(posedge clk_bb);
        #1;
        reg_write = 1'b0;
        repeat (2) @(posedge clk_bb);
        #1;
        if (reg_response !== expected) begin
            $display("FAIL: write 0x%03h = 0x%08h answered %0d, expected %0d", address, data, reg_response, expected);
            failures++;
        end
        bus_busy = 1'b0;
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        wait (!bus_busy);
        bus_busy = 1'b1;
        @(posedge clk_bb);
        #1;
        reg_read    = 1'b1;
        reg_address = address;
        @(posedge clk_bb);
        #1;
        reg_read = 1'b0;
        repeat (2) @(posedge clk_bb);
        #1;
        data     = reg_read_data;
        if (reg_response !== 2'd0) begin
            $display("FAIL: read 0x%03h answered %0d", address, reg_response);
            failures++;
        end
        bus_busy = 1'b0;
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_register(address, value);
        if (value !== expected) begin
            $display("FAIL: %s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected);
            failures++;
        end
    endtask

    // Sample source
    // Each group strobes all eight branches together, as the branch units do.
    // A scripted saturation pattern per branch is taken from sat_plan.
    logic        traffic = 1'b0;
    int          sample_number = 0;
    logic [7:0]  sat_plan [0:4095];
    int          strobe_cycle [0:4095];
    int          cycle = 0;

    initial for (int i = 0; i < 4096; i++) sat_plan[i] = '0;

    always @(posedge clk_bb) cycle <= cycle + 1;

    // Monitor reference, windows of 2^shift samples from the start of traffic
    int          shift = 5;
    longint      reference_sum [0:7];
    longint      reference_peak [0:7];
    int          reference_windows = 0;
    logic [31:0] reference_power [0:255][0:7];
    logic [31:0] reference_largest [0:255][0:7];

    task automatic reference_reset;
        for (int b = 0; b < 8; b++) begin
            reference_sum[b]  = 0;
            reference_peak[b] = 0;
        end
        reference_windows = 0;
    endtask

    initial begin
        forever begin
            @(posedge clk_bb);
            #1;
            out_strobe = '0;
            saturated  = '0;
            if (traffic && cycle % 4 == 0) begin
                logic signed [15:0] part_i, part_q;
                longint             power;

                out_strobe = '1;
                saturated  = sat_plan[sample_number % 4096];
                strobe_cycle[sample_number % 4096] = cycle;
                for (int b = 0; b < 8; b++) begin
                    part_i = 16'($urandom);
                    part_q = 16'($urandom);
                    if ($urandom % 16 == 0) part_i = -16'sd32768;
                    y_i[16*b +: 16] = part_i;
                    y_q[16*b +: 16] = part_q;
                    power = longint'(part_i) * part_i + longint'(part_q) * part_q;
                    reference_sum[b] += power;
                    if (power > reference_peak[b]) reference_peak[b] = power;
                end
                sample_number++;
                if (sample_number % (1 << shift) == 0) begin
                    for (int b = 0; b < 8; b++) begin
                        reference_power[reference_windows % 256][b]   = 32'(reference_sum[b] >> shift);
                        reference_largest[reference_windows % 256][b] = 32'(reference_peak[b]);
                        reference_sum[b]  = 0;
                        reference_peak[b] = 0;
                    end
                    reference_windows++;
                end
            end
        end
    end

    // Time the first monitor results
    int first_result_cycle = -1, first_count_cycle = -1;

    always @(posedge clk_bb) begin
        #0.5;
        if (first_result_cycle < 0 && dut.monitor.shown[0]) first_result_cycle = cycle;
        if (first_count_cycle < 0 && dut.windows != 0) first_count_cycle = cycle;
    end

    // Watch the overdrive output
    int overdrive_rise = -1;

    always @(posedge clk_bb) if (overdrive && overdrive_rise < 0) overdrive_rise = cycle;

    // Write one parameter word through the merged port
    task automatic parameter_write(input int branch, input int address, input int data);
        @(posedge clk_bb);
        #1;
        param_write   = 8'(1) << branch;
        param_address = 6'(address);
        param_data    = 18'(data);
        @(posedge clk_bb);
        #1;
        param_write = '0;
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_bb);
    endtask

    logic [31:0] value, count_before, count_after;
    int          checked;
    int          swap_cycle, fault_cycle;

    initial begin
        $display("tb_prot: reset values");
        wait_cycles(3);
        #1 rst_bb = 1'b0;
        wait_cycles(3);
        expect_register(12'h000, 32'h7072_0001, "identity");
        expect_register(12'h010, 32'd4096, "overdrive window");
        expect_register(12'h011, 32'd64, "overdrive threshold");
        expect_register(12'h018, 32'd131071, "w0 limit");
        expect_register(12'h020, 32'd12, "monitor window");
        write_register(12'h010, 32'd0, 2'd1);
        write_register(12'h020, 32'd21, 2'd1);
        write_register(12'h100, 32'd0, 2'd1);
        write_register(12'h106, 32'd0, 2'd2);
        write_register(12'h030, 32'd0, 2'd2);

        $display("tb_prot: power and peak monitors");
        write_register(12'h020, 32'd5, 2'd0);
        reference_reset();
        traffic = 1'b1;
        checked = 0;
        while (checked < 6) begin
            read_register(12'h021, count_before);
            if (count_before != 0) begin
                logic [31:0] power [0:7];
                logic [31:0] largest [0:7];
                for (int b = 0; b < 8; b++) begin
                    read_register(12'h100 + 12'(16 * b), power[b]);
                    read_register(12'h101 + 12'(16 * b), largest[b]);
                end
                read_register(12'h021, count_after);
                if (count_after == count_before) begin
                    for (int b = 0; b < 8; b++) begin
                        if (power[b] !== reference_power[(count_before - 1) % 256][b] ||
                            largest[b] !== reference_largest[(count_before - 1) % 256][b]) begin
                            $display("FAIL: window %0d branch %0d power %0d peak %0d, expected %0d and %0d",
                                     count_before - 1, b, power[b], largest[b],
                                     reference_power[(count_before - 1) % 256][b],
                                     reference_largest[(count_before - 1) % 256][b]);
                            failures++;
                        end
                    end
                    checked++;
                end
            end
            wait_cycles(30);
        end
        $display("tb_prot: %0d windows compared", checked);
        if (first_result_cycle - strobe_cycle[(1 << shift) - 1] != 12 ||
            first_count_cycle - strobe_cycle[(1 << shift) - 1] != 19) begin
            $display("FAIL: first results %0d and count %0d cycles after the last strobe, expected 12 and 19",
                     first_result_cycle - strobe_cycle[(1 << shift) - 1],
                     first_count_cycle - strobe_cycle[(1 << shift) - 1]);
            failures++;
        end

        $display("tb_prot: overdrive window and threshold");
        traffic = 1'b0;
        wait_cycles(8);
        armed = 1'b1;
        write_register(12'h010, 32'd32, 2'd0);
        write_register(12'h011, 32'd5, 2'd0);
        wait_cycles(4);
        sample_number = 0;
        for (int i = 0; i < 4096; i++) sat_plan[i] = '0;
        // four in window 0, four at the end of window 1 and four at the start of window 2
        sat_plan[3] = 8'h04; sat_plan[9] = 8'h04; sat_plan[10] = 8'h04; sat_plan[31] = 8'h04;
        for (int i = 60; i < 68; i++) sat_plan[i] = 8'h04;

        // five in window 4 trip at the fifth
        sat_plan[130] = 8'h04; sat_plan[131] = 8'h04; sat_plan[140] = 8'h04;
        sat_plan[150] = 8'h04; sat_plan[155] = 8'h04;
        overdrive_rise = -1;
        traffic = 1'b1;
        wait (sample_number == 120);
        if (overdrive_rise >= 0) begin
            $display("FAIL: overdrive tripped below the threshold"); failures++;
        end
        wait (sample_number == 170);
        if (overdrive_rise < 0) begin
            $display("FAIL: overdrive did not trip at the threshold"); failures++;
        end else if (overdrive_rise - strobe_cycle[155] != 2) begin
            $display("FAIL: overdrive rose %0d cycles after the fifth saturated sample, expected 2",
                     overdrive_rise - strobe_cycle[155]);
            failures++;
        end
        expect_register(12'h001, 32'h0500_0004, "status while tripped");
        expect_register(12'h002, 32'h04, "seen branch 2");
        expect_register(12'h122, 32'd17, "total saturated on branch 2");
        expect_register(12'h112, 32'd0, "total saturated on branch 1");
        armed = 1'b0;
        wait_cycles(3);
        if (overdrive !== 1'b0) begin
            $display("FAIL: overdrive still high after disarm"); failures++;
        end
        expect_register(12'h002, 32'h04, "seen branch 2 held");
        write_register(12'h002, 32'h04, 2'd0);
        expect_register(12'h002, 32'h00, "seen cleared");
        write_register(12'h003, 32'h04, 2'd0);
        expect_register(12'h122, 32'd0, "total cleared");
        traffic = 1'b0;

        $display("tb_prot: weight range of the banks");
        write_register(12'h018, 32'd70000, 2'd0);
        write_register(12'h019, 32'd20000, 2'd0);
        write_register(12'h019, 32'h20000, 2'd1);
        wait_cycles(2);
        parameter_write(4, 45, 30000);
        parameter_write(4, 40, 65536);
        parameter_write(4, 50, -70001);
        parameter_write(4, 33, 200000);
        parameter_write(4, 51, -20000);
        wait_cycles(2);
        expect_register(12'h145, 32'h0000_0420, "other bank words of branch 4");
        expect_register(12'h144, 32'h0, "active bank words of branch 4");
        expect_register(12'h001, 32'h0010_0000, "other bank of branch 4 out of range");
        if (range_fault !== 1'b0) begin
            $display("FAIL: range fault from a bank that is not active"); failures++;
        end

        // commit, then a write to the ready bank is refused by the branch
        bank_ready[4] = 1'b1;
        parameter_write(4, 41, 30000);
        wait_cycles(2);
        expect_register(12'h145, 32'h0000_0420, "write to a ready bank ignored");

        @(posedge clk_bb);
        #1;
        bank_active[4] = 1'b1;
        bank_ready[4]  = 1'b0;
        swap_cycle = cycle;
        fault_cycle = -1;
        while (fault_cycle < 0 && cycle < swap_cycle + 10) begin
            @(posedge clk_bb);
            if (range_fault) fault_cycle = cycle;
        end
        if (fault_cycle - swap_cycle != 2) begin
            $display("FAIL: range fault %0d cycles after the swap, expected 2", fault_cycle - swap_cycle);
            failures++;
        end
        expect_register(12'h144, 32'h0000_0420, "active bank words after the swap");

        $display("tb_prot: range flags survive a clk_bb reset");
        #1 rst_bb = 1'b1;
        wait_cycles(2);
        #1 rst_bb = 1'b0;
        wait_cycles(4);
        expect_register(12'h144, 32'h0000_0420, "flags after reset");
        if (range_fault !== 1'b1) begin
            $display("FAIL: range fault lost over a clk_bb reset"); failures++;
        end

        $display("tb_prot: a clean bank swapped in clears the fault");
        write_register(12'h019, 32'd20000, 2'd0);
        parameter_write(4, 45, 100);
        parameter_write(4, 50, -65536);
        wait_cycles(2);
        expect_register(12'h145, 32'h0, "bank A clean");
        bank_ready[4] = 1'b1;
        wait_cycles(2);
        #1;
        bank_active[4] = 1'b0;
        bank_ready[4]  = 1'b0;
        wait_cycles(3);
        if (range_fault !== 1'b0) begin
            $display("FAIL: range fault stays with a clean active bank"); failures++;
        end
        expect_register(12'h145, 32'h0000_0420, "bank B keeps its flags");
        parameter_write(4, 45, 100);
        wait_cycles(2);
        expect_register(12'h145, 32'h0000_0400, "rewritten word clears its flag");
        expect_register(12'h113, 32'd0, "saturated in the last window of branch 1");

        if (failures == 0) $display("tb_prot: PASS");
        else               $display("tb_prot: FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #2ms;
        $display("tb_prot: FAIL (timeout)");
        $finish;
    end

endmodule
