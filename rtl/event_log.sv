// Event log and interrupt

module event_log #(
    parameter int DEPTH = 1024
) (
    input  logic        clk_hk,
    input  logic        rst_hk,

    input  logic [7:0]  bank_active_bb,
    input  logic        link_locked_bb,
    input  logic        fit_toggle_lms,
    input  logic [2:0]  fit_last_branch_lms,
    input  logic [2:0]  fit_last_status_lms,
    input  logic        capture_toggle_bb,
    input  logic [2:0]  capture_last_branch_bb,
    input  logic        rst_bb,
    input  logic        rst_conv,
    input  logic        rst_obs,
    input  logic        rst_lms,

    input  logic [12:0] trip_cause,
    input  logic        arm_accepted,
    input  logic        arm_refused,
    input  logic [3:0]  arm_blockers,
    input  logic        armed,
    input  logic        bias_off_done,

    input  logic        pop,
    input  logic        clear,
    input  logic        lost_clear,
    output logic [63:0] head = '0,
    output logic [$clog2(DEPTH):0] fill = '0,
    output logic [15:0] lost = '0,
    output logic [31:0] time_low,

    input  logic [6:1]  irq_clear,
    input  logic [6:0]  irq_mask,
    input  logic [$clog2(DEPTH):0] irq_level,
    output logic [6:0]  irq_cause = '0,
    output logic        host_irq_n = 1'b1
);

    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam int SLOTS         = 20;

    localparam int PROTECTION = 0;
    localparam int BANK       = 5;
    localparam int FIT        = 13;
    localparam int CAPTURE    = 14;
    localparam int LINK       = 15;
    localparam int RESET      = 16;

    // Bring the levels and toggles in
    logic [7:0] bank_seen;
    logic       link_seen, fit_seen, capture_seen;

    for (genvar b = 0; b < 8; b++) begin : bank_sync
        sync_bit #(.STAGES(2)) sync_bank (
            .clk(clk_hk), .rst(rst_hk), .d(bank_active_bb[b]), .q(bank_seen[b]));
    end

    sync_bit #(.STAGES(2)) sync_link (
        .clk(clk_hk), .rst(rst_hk), .d(link_locked_bb), .q(link_seen));
    sync_bit #(.STAGES(2)) sync_fit (
        .clk(clk_hk), .rst(rst_hk), .d(fit_toggle_lms), .q(fit_seen));
    sync_bit #(.STAGES(2)) sync_capture (
        .clk(clk_hk), .rst(rst_hk), .d(capture_toggle_bb), .q(capture_seen));

    // Catch every domain reset, however short
    // Each flag is set asynchronously and stays up until the first clk_hk
    // edge after the release, where its synchronizer has already seen it.
    logic [3:0] domain_rst;
    logic [3:0] reset_seen;

    assign domain_rst = {rst_lms, rst_obs, rst_conv, rst_bb};

    for (genvar d = 0; d < 4; d++) begin : reset_catch
        logic flag = 1'b1;

        always_ff @(posedge clk_hk or posedge domain_rst[d]) begin
            if (domain_rst[d]) flag <= 1'b1;
            else               flag <= 1'b0;
        end

        sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_reset (
            .clk(clk_hk), .rst(rst_hk), .d(flag), .q(reset_seen[d]));
    end

    // Find the events of this cycle
    logic [12:0] cause_last = '0;
    logic [12:0] cause_new;
    logic        armed_last = 1'b0, fit_last = 1'b0, capture_last = 1'b0, link_last = 1'b0;
    logic        fit_event, capture_event, armed_event, link_lost_event;

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            cause_last   <= '0;
            armed_last   <= 1'b0;
            fit_last     <= 1'b0;
            capture_last <= 1'b0;
            link_last    <= 1'b0;
        end else begin
            cause_last   <= trip_cause;
            armed_last   <= armed;
            fit_last     <= fit_seen;
            capture_last <= capture_seen;
            link_last    <= link_seen;
        end
    end

    assign cause_new       = trip_cause & ~cause_last;
    assign armed_event     = armed && !armed_last;
    assign fit_event       = fit_seen != fit_last;
    assign capture_event   = capture_seen != capture_last;
    assign link_lost_event = link_last && !link_seen;

    // Hold one pending entry per slot
    // Level slots compare the present level with the one last logged, so an
    // even number of changes between two entries leaves nothing to log.
    // Pulse slots keep their first argument, and a second pulse before the
    // entry is written counts as lost.
    logic [SLOTS-1:0]       pending;
    logic [SLOTS-1:0][15:0] argument;
    logic [SLOTS-1:0][3:0]  code;
    logic [SLOTS-1:0][3:0]  source;
    logic [SLOTS-1:0]       served;

    logic [12:0] causes_held = '0;
    logic [3:0]  blockers_held = '0;
    logic [2:0]  fit_branch_held = '0, fit_status_held = '0, capture_branch_held = '0;
    logic [4:0]  pulses_pending = '0;
    logic [4:0]  pulses_now;
    logic [7:0]  bank_logged = '0;
    logic        link_logged = 1'b0;
    logic [3:0]  reset_logged = '1;

    assign pulses_now = {capture_event, fit_event, bias_off_done, armed_event, arm_accepted};

    always_comb begin
        pending = '0;
        argument = '0;
        code = '0;
        source = '0;

        pending[PROTECTION]     = causes_held != '0;
        source[PROTECTION]      = 4'd1;
        argument[PROTECTION]    = {3'd0, causes_held};

        pending[PROTECTION + 1] = pulses_pending[0];
        source[PROTECTION + 1]  = 4'd1;
        code[PROTECTION + 1]    = 4'd1;

        pending[PROTECTION + 2] = blockers_held != '0;
        source[PROTECTION + 2]  = 4'd1;
        code[PROTECTION + 2]    = 4'd2;
        argument[PROTECTION + 2] = {12'd0, blockers_held};

        pending[PROTECTION + 3] = pulses_pending[1];
        source[PROTECTION + 3]  = 4'd1;
        code[PROTECTION + 3]    = 4'd3;

        pending[PROTECTION + 4] = pulses_pending[2];
        source[PROTECTION + 4]  = 4'd1;
        code[PROTECTION + 4]    = 4'd4;

        for (int b = 0; b < 8; b++) begin
            pending[BANK + b]  = bank_seen[b] != bank_logged[b];
            source[BANK + b]   = 4'd2;
            code[BANK + b]     = 4'(b);
            argument[BANK + b] = {15'd0, bank_seen[b]};
        end

        pending[FIT]  = pulses_pending[3];
        source[FIT]   = 4'd3;
        code[FIT]     = {1'b0, fit_status_held};
        argument[FIT] = {13'd0, fit_branch_held};

        pending[CAPTURE]  = pulses_pending[4];
        source[CAPTURE]   = 4'd4;
        argument[CAPTURE] = {13'd0, capture_branch_held};

        pending[LINK] = link_seen != link_logged;
        source[LINK]  = 4'd5;
        code[LINK]    = {3'd0, link_seen};

        for (int d = 0; d < 4; d++) begin
            pending[RESET + d]  = reset_seen[d] != reset_logged[d];
            source[RESET + d]   = 4'd6;
            code[RESET + d]     = 4'(d);
            argument[RESET + d] = {15'd0, reset_seen[d]};
        end
    end

    // Serve the first pending slot
    logic       any_pending;
    logic [4:0] chosen;

    always_comb begin
        any_pending = 1'b0;
        chosen      = '0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (pending[i]) begin
                any_pending = 1'b1;
                chosen      = 5'(i);
            end
        end
    end

    assign served = any_pending ? SLOTS'(1) << chosen : '0;

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            causes_held         <= '0;
            blockers_held       <= '0;
            pulses_pending      <= '0;
            fit_branch_held     <= '0;
            fit_status_held     <= '0;
            capture_branch_held <= '0;
            bank_logged         <= '0;
            link_logged         <= 1'b0;
            reset_logged        <= '1;
        end else begin
            causes_held <= (served[PROTECTION] ? 13'd0 : causes_held) | cause_new;

            if (arm_refused && (blockers_held == '0 || served[PROTECTION + 2]))
                blockers_held <= arm_blockers;
            else if (served[PROTECTION + 2])
                blockers_held <= '0;

            pulses_pending <= (pulses_pending & ~{served[CAPTURE], served[FIT], served[PROTECTION + 4],
                                                  served[PROTECTION + 3], served[PROTECTION + 1]})
                              | pulses_now;

            if (fit_event && (!pulses_pending[3] || served[FIT])) begin
                fit_branch_held <= fit_last_branch_lms;
                fit_status_held <= fit_last_status_lms;
            end
            if (capture_event && (!pulses_pending[4] || served[CAPTURE]))
                capture_branch_held <= capture_last_branch_bb;

            for (int b = 0; b < 8; b++)
                if (served[BANK + b]) bank_logged[b] <= bank_seen[b];
            if (served[LINK]) link_logged <= link_seen;
            for (int d = 0; d < 4; d++)
                if (served[RESET + d]) reset_logged[d] <= reset_seen[d];
        end
    end

    // Count collisions of pulses with their own pending entry
    logic [4:0] collisions;
    logic [2:0] collision_count;

    assign collisions = pulses_now & pulses_pending & ~{served[CAPTURE], served[FIT], served[PROTECTION + 4],
                                                       served[PROTECTION + 3], served[PROTECTION + 1]};

    always_comb begin
        collision_count = 3'(arm_refused && blockers_held != '0 && !served[PROTECTION + 2]);
        for (int i = 0; i < 5; i++) collision_count = collision_count + 3'(collisions[i]);
    end

    // Keep the time base
    logic [39:0] now = '0;

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) now <= '0;
        else        now <= now + 40'd1;
    end

    assign time_low = now[31:0];

    // Write the entry unless the log is full
    // Entries are never overwritten, so the oldest ones, which hold the
    // first trip, survive an overflow.
    (* ram_style = "block" *)
    logic [63:0] memory [0:DEPTH-1];

    logic [ADDRESS_WIDTH:0] write_pointer = '0, read_pointer = '0, read_next;
    logic [ADDRESS_WIDTH:0] stored;
    logic                   full, write, dropped;
    logic                   write_delay = 1'b0;

    assign stored  = write_pointer - read_pointer;
    assign full    = stored == (ADDRESS_WIDTH + 1)'(DEPTH);
    assign write   = any_pending && !full;
    assign dropped = any_pending && full;

    always_ff @(posedge clk_hk) begin
        if (write)
            memory[write_pointer[ADDRESS_WIDTH-1:0]] <= {source[chosen], code[chosen], argument[chosen], now};
    end

    // Show an entry from the second cycle after its write
    // The head read is one cycle behind its address, so this keeps a read of
    // the head away from the memory word that is being written.
    assign read_next = clear ? write_pointer + (ADDRESS_WIDTH + 1)'(write)
                             : read_pointer + (ADDRESS_WIDTH + 1)'(pop);

    always_ff @(posedge clk_hk) begin
        head <= memory[read_next[ADDRESS_WIDTH-1:0]];
    end

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            write_delay   <= 1'b0;
            fill          <= '0;
        end else begin
            write_pointer <= write_pointer + (ADDRESS_WIDTH + 1)'(write);
            read_pointer  <= read_next;
            if (clear) begin
                write_delay <= 1'b0;
                fill        <= '0;
            end else begin
                write_delay <= write;
                fill        <= fill + (ADDRESS_WIDTH + 1)'(write_delay) - (ADDRESS_WIDTH + 1)'(pop);
            end
        end
    end

    // Count lost entries
    logic [3:0] lost_now;

    assign lost_now = 4'(dropped) + 4'(collision_count);

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk)
            lost <= '0;
        else if (lost_clear)
            lost <= '0;
        else if (lost_now != 4'd0)
            lost <= 17'(lost) + 17'(lost_now) > 17'hFFFF ? 16'hFFFF : lost + 16'(lost_now);
    end

    // Raise the interrupt causes
    // Bit 0 follows the fill level, the others hold until written with 1.
    logic [6:1] irq_set;
    logic       fill_reached;

    assign fill_reached = irq_level != '0 && fill >= irq_level;
    assign irq_set = {link_lost_event, capture_event, fit_event, armed_event, cause_new != '0,
                      lost_now != 4'd0};

    always_ff @(posedge clk_hk or posedge rst_hk) begin
        if (rst_hk) begin
            irq_cause  <= '0;
            host_irq_n <= 1'b1;
        end else begin
            irq_cause  <= {(irq_cause[6:1] & ~irq_clear) | irq_set, fill_reached};
            host_irq_n <= !(|(irq_cause & irq_mask));
        end
    end

endmodule
