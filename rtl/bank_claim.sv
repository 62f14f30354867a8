// Claim on the writable parameter banks

module bank_claim #(
    parameter int CLAIM_WAIT = 6
) (
    input  logic           clk_bb,
    input  logic           rst_bb,

    input  logic [7:0]     host_param_write,
    input  logic [7:0]     host_param_commit,
    input  logic [5:0]     host_param_address,
    input  logic [17:0]    host_param_data,

    input  logic [7:0]     lms_param_write,
    input  logic [7:0]     lms_param_commit,
    input  logic [5:0]     lms_param_address,
    input  logic [17:0]    lms_param_data,
    input  logic           lms_writer_up,

    input  logic [7:0]     bank_ready,
    input  logic [7:0]     bank_active,

    output logic [7:0]     param_write = '0,
    output logic [7:0]     param_commit = '0,
    output logic [5:0]     param_address = '0,
    output logic [17:0]    param_data = '0,

    output logic [7:0]     host_blocked = '0,
    output logic [7:0]     lms_refused = '0,
    output logic [8*8-1:0] host_commit_count = '0
);

    typedef enum logic [1:0] {FREE, HOST, WAIT, LMS} owner_t;

    owner_t [7:0] owner = {8{FREE}};

    // Take one engine request into a slot
    // The host has the bus in a cycle with a host request, and the slot
    // then waits a cycle. The engine writer leaves a cycle between words and
    // host requests come many cycles apart, so a legal word never finds the
    // slot full.
    logic        slot_valid = 1'b0, slot_commit = 1'b0;
    logic [7:0]  slot_branch = '0;
    logic [5:0]  slot_address = '0;
    logic [17:0] slot_data = '0;
    logic [7:0]  lms_hit, host_hit;
    logic        lms_request, host_request = 1'b0;

    // Register the host requests next to the claim
    logic [7:0]  host_write = '0, host_commit = '0;
    logic [5:0]  host_address = '0;
    logic [17:0] host_data = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            host_write   <= '0;
            host_commit  <= '0;
            host_request <= 1'b0;
            host_address <= '0;
            host_data    <= '0;
        end else begin
            host_write   <= host_param_write;
            host_commit  <= host_param_commit;
            host_request <= |{host_param_write, host_param_commit};
            host_address <= host_param_address;
            host_data    <= host_param_data;
        end
    end

    assign lms_hit     = lms_param_write | lms_param_commit;
    assign host_hit    = host_write | host_commit;
    assign lms_request = |lms_hit;

    // Count the claim wait
    // A host write that bb_regs accepted before host_blocked rose is seen
    // here up to five cycles after the engine's first word, and it must
    // still land, so the engine owns the bank only once the wait has passed
    // without a host request to that branch.
    logic [3:0] wait_count = '0;
    logic       holding = 1'b0, slot_ready;

    assign slot_ready = slot_valid && !host_request && !holding;

    // Decide every request, branch by branch
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            owner             <= {8{FREE}};
            slot_valid        <= 1'b0;
            slot_commit       <= 1'b0;
            slot_branch       <= '0;
            slot_address      <= '0;
            slot_data         <= '0;
            wait_count        <= '0;
            holding           <= 1'b0;
            param_write       <= '0;
            param_commit      <= '0;
            param_address     <= '0;
            param_data        <= '0;
            lms_refused       <= '0;
            host_commit_count <= '0;
        end else begin
            param_write  <= '0;
            param_commit <= '0;
            lms_refused  <= '0;
            if (wait_count != 4'd0)
                wait_count <= wait_count - 4'd1;
            if (wait_count == 4'd1)
                holding <= 1'b0;

            if (host_request) begin
                param_address <= host_address;
                param_data    <= host_data;
            end else if (slot_ready) begin
                param_address <= slot_address;
                param_data    <= slot_data;
            end
            if (slot_ready)
                slot_valid <= 1'b0;

            for (int b = 0; b < 8; b++) begin
                // Host requests win the bus and a claim still in its wait
                if (host_hit[b] && owner[b] != LMS) begin
                    param_write[b]  <= host_write[b];
                    param_commit[b] <= host_commit[b];
                    owner[b]        <= host_commit[b] ? FREE : HOST;
                    if (host_commit[b] && !bank_ready[b])
                        host_commit_count[8*b +: 8] <= host_commit_count[8*b +: 8] + 8'd1;
                    if (owner[b] == WAIT) begin
                        lms_refused[b] <= 1'b1;
                        slot_valid     <= 1'b0;
                        wait_count     <= '0;
                        holding        <= 1'b0;
                    end
                end

                // Engine requests from the slot
                if (slot_ready && slot_branch[b]) begin
                    if (bank_ready[b] || owner[b] == HOST || !lms_writer_up
                        || (owner[b] == FREE && slot_commit)) begin
                        lms_refused[b] <= 1'b1;
                    end else if (owner[b] == FREE) begin
                        owner[b]   <= WAIT;
                        wait_count <= 4'(CLAIM_WAIT);
                        holding    <= 1'b1;
                        slot_valid <= 1'b1;
                    end else begin
                        owner[b]        <= slot_commit ? FREE : LMS;
                        param_write[b]  <= !slot_commit;
                        param_commit[b] <= slot_commit;
                    end
                end

                // A word that finds the slot full is refused
                if (lms_hit[b] && slot_valid && !slot_ready)
                    lms_refused[b] <= 1'b1;
            end

            if (lms_request && !(slot_valid && !slot_ready)) begin
                slot_valid   <= 1'b1;
                slot_commit  <= |lms_param_commit;
                slot_branch  <= lms_hit;
                slot_address <= lms_param_address;
                slot_data    <= lms_param_data;
            end
        end
    end

    // Block the host while the engine claims or owns a bank, and until the
    // engine writer has seen a bb reset
    // The block is clear during the reset, because an access that the bb
    // slice committed just before it is still being decided and must not be
    // refused for a claim that the reset has ended. The first edge after the
    // release sets it again while the writer is down, long before the slice
    // can commit a new access.
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            host_blocked <= '0;
        end else begin
            for (int b = 0; b < 8; b++)
                host_blocked[b] <= owner[b] == WAIT || owner[b] == LMS || !lms_writer_up;
        end
    end

    // Leave bank_active, which the claim does not need
    logic unused;
    assign unused = ^bank_active;

endmodule
