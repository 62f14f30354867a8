// bb register file under a reset after a write
`timescale 1ns/1ps

module tb_bb_regs;
    logic clk_bb = 0, rst_bb = 1;
    always #4.069 clk_bb = ~clk_bb;

    logic        reg_read = 0, reg_write = 0;
    logic [11:0] reg_address = 0;
    logic [31:0] reg_write_data = 0, reg_read_data;
    logic [1:0]  reg_response;
    logic [116:0] link_status = 0;
    logic [7:0]  param_write, param_commit, bank_active = 0, bank_ready = 0;
    logic [5:0]  param_address;
    logic [17:0] param_data;
    logic [6:0]  param_read_address;
    logic [8*18-1:0] param_read_data = 0;
    logic [7:0]  param_blocked = 0;
    logic        param_port_free;

    bb_regs dut (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data), .reg_response(reg_response),
        .link_status(link_status), .lane_tap(), .retrain(), .clear_counts(),
        .armed(1'b0), .en(8'd0), .permit(8'd0), .lead(), .hold(),
        .param_write(param_write), .param_address(param_address), .param_data(param_data),
        .param_commit(param_commit), .param_read_address(param_read_address),
        .param_read_data(param_read_data), .bank_active(bank_active), .bank_ready(bank_ready)
`ifndef ORIG
        , .param_blocked(param_blocked), .param_port_free(param_port_free)
`endif
    );

    // Feed registers on the reset, as in the top level, and a bank that keeps
    // its words and states through the reset
    logic [7:0]  feed_write, feed_commit;
    logic [5:0]  feed_address;
    logic [17:0] feed_data;
    logic [17:0] words [8][64];
    int          commits [8];

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            feed_write  <= '0;
            feed_commit <= '0;
        end else begin
            feed_write  <= param_write;
            feed_commit <= param_commit;
        end
    end

    always_ff @(posedge clk_bb) begin
        feed_address <= param_address;
        feed_data    <= param_data;
        for (int b = 0; b < 8; b++) begin
            if (feed_write[b] && !rst_bb) words[b][feed_address] <= feed_data;
            if (feed_commit[b] && !rst_bb) commits[b] <= commits[b] + 1;
        end
    end

    // The slice captures the answer six cycles after its strobe
    int passed = 0, failed = 0;
    logic [1:0] answer;

    task automatic strobe(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input int reset_after, output logic [1:0] response);
        @(posedge clk_bb);
        reg_write      <= write;
        reg_read       <= !write;
        reg_address    <= address;
        reg_write_data <= data;
        @(posedge clk_bb);
        reg_write <= 0;
        reg_read  <= 0;
        for (int c = 1; c <= 6; c++) begin
            if (c == reset_after) #1 rst_bb = 1;
            @(posedge clk_bb);
        end
        response = reg_response;
        if (reset_after > 0) begin
            repeat (3) @(posedge clk_bb);
            #1 rst_bb = 0;
        end
        repeat (12) @(posedge clk_bb);
    endtask

    task automatic check(input bit ok, input string what);
        if (ok) passed++;
        else begin
            failed++;
            $display("FAIL  %s", what);
        end
    endtask

    initial begin
        logic [1:0] response;
        logic [17:0] value;
        int          count_before;
        int          busy_cycles, first_busy, cycle;
        for (int b = 0; b < 8; b++) begin
            commits[b] = 0;
            for (int w = 0; w < 64; w++) words[b][w] = '0;
        end
        repeat (4) @(posedge clk_bb);
        #1 rst_bb = 0;
        repeat (4) @(posedge clk_bb);

        // A write or commit answered done must land, whatever cycle a reset comes in
        $display("tb_bb_regs: parameter write and bank commit against a reset 1 to 6 cycles after the strobe");
        for (int after = 0; after <= 6; after++) begin
            value = 18'(32'h1000 + after * 17);
            strobe(1, 12'h100 + 12'h080 * 3 + 12'd5, {14'd0, value}, after, response);
            check(response != 2'd0 || words[3][5] == value,
                  $sformatf("PARAM write answered done with a reset %0d cycles after the strobe did not land", after));
            count_before = commits[6];
            strobe(1, 12'h506, 32'd1, after, response);
            check(response != 2'd0 || commits[6] == count_before + 1,
                  $sformatf("BANK commit answered done with a reset %0d cycles after the strobe did not land (%0d commits)",
                            after, commits[6] - count_before));
        end
`ifndef ORIG
        // A blocked branch refuses writes and commits
        $display("tb_bb_regs: refusals while param_blocked is high");
        param_blocked = 8'h04;
        strobe(1, 12'h100 + 12'h080 * 2 + 12'd7, 32'h3, 0, response);
        check(response == 2'd1, "PARAM write to a blocked branch was not refused");
        strobe(1, 12'h502, 32'd1, 0, response);
        check(response == 2'd1, "BANK commit of a blocked branch was not refused");
        strobe(1, 12'h100 + 12'h080 * 1 + 12'd7, 32'h3, 0, response);
        check(response == 2'd0, "PARAM write to another branch was refused");
        param_blocked = 8'h00;

        // The read port is taken for one cycle of a PARAM read only
        $display("tb_bb_regs: param_port_free around a PARAM read");
        begin
            busy_cycles = 0; first_busy = -1;
            @(posedge clk_bb);
            reg_read <= 1; reg_address <= 12'h100 + 12'd9;
            for (cycle = 0; cycle < 10; cycle++) begin
                @(posedge clk_bb);
                reg_read <= 0;
                #1;
                if (!param_port_free) begin
                    busy_cycles++;
                    if (first_busy < 0) first_busy = cycle;
                    check(param_read_address == 7'd9, "read address not on the port while it is taken");
                end
            end
            check(busy_cycles == 1 && first_busy == 1,
                  $sformatf("port taken %0d cycles from cycle %0d, expected 1 from cycle 1", busy_cycles, first_busy));
        end

        // Relocks are counted, the first lock is not
        $display("tb_bb_regs: retrain counter");
        for (int k = 0; k < 4; k++) begin
            @(posedge clk_bb) link_status[1] <= 1;
            repeat (3) @(posedge clk_bb);
            @(posedge clk_bb) link_status[1] <= 0;
            repeat (3) @(posedge clk_bb);
        end
        strobe(0, 12'h005, 0, 0, response);
        check(response == 2'd0 && reg_read_data == 32'd3,
              $sformatf("RETRAINS reads 0x%08x with response %0d after four locks, expected 3", reg_read_data, response));
`endif
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
