// Engine bank write across to clk_bb

module lms_bank_writer #(
    parameter int FIRST_WAIT  = 12,
    parameter int COMMIT_WAIT = 4
) (
    input  logic           clk_lms,
    input  logic           rst_lms,

    input  logic           word_write,
    input  logic [5:0]     word_address,
    input  logic [17:0]    word_data,
    input  logic           start,
    input  logic [2:0]     branch,
    input  logic [7:0]     commits,
    output logic           busy = 1'b0,
    output logic           done = 1'b0,
    output logic           refused = 1'b0,

    input  logic           clk_bb,
    input  logic           rst_bb,

    output logic [7:0]     lms_param_write = '0,
    output logic [7:0]     lms_param_commit = '0,
    output logic [5:0]     lms_param_address = '0,
    output logic [17:0]    lms_param_data = '0,
    input  logic [7:0]     lms_refused,
    input  logic [8*8-1:0] host_commit_count,
    output logic           writer_up = 1'b0
);

    // Hold the request bundle in clk_lms
    logic [2:0] request_branch = '0;
    logic [7:0] request_commits = '0;
    logic       request_ready, request_done, request_error;
    logic       request_toggle, request_in_reset, request_echo;
    logic       acknowledge_toggle, acknowledge_in_reset, acknowledge_echo;
    logic       bb_refused = 1'b0;

    // The toggle changes a cycle after the bundle, and a port that is down
    // then refuses the write at once
    logic sent = 1'b0;

    always_ff @(posedge clk_lms or posedge rst_lms) begin
        if (rst_lms) begin
            busy            <= 1'b0;
            sent            <= 1'b0;
            done            <= 1'b0;
            refused         <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start && !busy) begin
                refused         <= 1'b0;
                busy            <= 1'b1;
                sent            <= 1'b0;
            end
            if (busy && !sent) begin
                sent <= 1'b1;
                if (!request_ready) begin
                    busy    <= 1'b0;
                    done    <= 1'b1;
                    refused <= 1'b1;
                end
            end
            if (busy && sent && request_done) begin
                busy    <= 1'b0;
                done    <= 1'b1;
                refused <= request_error || bb_refused;
            end
        end
    end

    // Keep the request bundle out of the clk_lms reset
    // clk_bb may be taking it in the cycles before it sees the reset.
    always_ff @(posedge clk_lms) begin
        if (start && !busy) begin
            request_branch  <= branch;
            request_commits <= commits;
        end
    end

    toggle_req request (
        .clk(clk_lms), .rst(rst_lms),
        .start(busy && !sent && request_ready), .ready(request_ready),
        .done(request_done), .error(request_error),
        .request_toggle(request_toggle), .request_in_reset(request_in_reset),
        .request_echo(request_echo), .acknowledge_toggle(acknowledge_toggle),
        .acknowledge_in_reset(acknowledge_in_reset), .acknowledge_echo(acknowledge_echo));

    // Keep the words in a RAM with a clock on each side
    // The words are written before the request toggle changes and read only
    // while it is pending, so the clk_bb read never meets a write.
    (* ram_style = "distributed" *)
    logic [17:0] words [0:63];
    logic [5:0]  read_address = '0;
    logic [17:0] read_word = '0;

    always_ff @(posedge clk_lms) begin
        if (word_write && !busy) words[word_address] <= word_data;
    end

    always_ff @(posedge clk_bb) begin
        read_word <= words[read_address];
    end

    // Serve the request in clk_bb
    logic pending, finish = 1'b0;

    toggle_ack acknowledge (
        .clk(clk_bb), .rst(rst_bb), .pending(pending), .finish(finish),
        .request_toggle(request_toggle), .request_in_reset(request_in_reset),
        .request_echo(request_echo), .acknowledge_toggle(acknowledge_toggle),
        .acknowledge_in_reset(acknowledge_in_reset), .acknowledge_echo(acknowledge_echo));

    // Count the writer up once clk_lms has echoed the bb reset, or is itself
    // seen in reset, which counts as having seen it
    logic partner_level_seen, echo_seen, reset_unseen = 1'b1;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sync_partner_level (
        .clk(clk_bb), .rst(1'b0), .d(request_in_reset), .q(partner_level_seen));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sync_partner_echo (
        .clk(clk_bb), .rst(1'b0), .d(request_echo), .q(echo_seen));

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            reset_unseen <= 1'b1;
            writer_up    <= 1'b0;
        end else begin
            if (acknowledge_in_reset && (echo_seen || partner_level_seen))
                reset_unseen <= 1'b0;
            writer_up <= !reset_unseen;
        end
    end

    // Write word 0, wait for the claim, then the other words a cycle apart
    typedef enum logic [2:0] {IDLE, FIRST, CLAIM, WORDS, COMMIT, ANSWER, FINISH} phase_t;

    phase_t     phase = IDLE;
    logic [2:0] bb_branch = '0;
    logic [6:0] word = '0;
    logic [4:0] count = '0;
    logic       gap = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            phase             <= IDLE;
            bb_branch         <= '0;
            word              <= '0;
            count             <= '0;
            gap               <= 1'b0;
            finish            <= 1'b0;
            read_address      <= '0;
            lms_param_write   <= '0;
            lms_param_commit  <= '0;
            lms_param_address <= '0;
            lms_param_data    <= '0;
        end else begin
            lms_param_write  <= '0;
            lms_param_commit <= '0;
            finish           <= 1'b0;
            count            <= count + 5'd1;

            case (phase)
                // Refuse a set taken before the host's last commit
                IDLE: begin
                    read_address <= '0;
                    count        <= '0;
                    if (pending) begin
                        bb_branch <= request_branch;
                        if (host_commit_count[8*request_branch +: 8] != request_commits) begin
                            phase <= FINISH;
                        end else begin
                            phase <= FIRST;
                        end
                    end
                end

                FIRST: begin
                    lms_param_write[bb_branch] <= 1'b1;
                    lms_param_address          <= '0;
                    lms_param_data             <= read_word;
                    read_address               <= 6'd1;
                    word                       <= 7'd1;
                    count                      <= '0;
                    phase                      <= CLAIM;
                end

                CLAIM: begin
                    if (bb_refused || lms_refused[bb_branch]) begin
                        phase <= FINISH;
                    end else if (count == 5'(FIRST_WAIT)) begin
                        gap   <= 1'b0;
                        phase <= WORDS;
                    end
                end

                WORDS: begin
                    gap <= !gap;
                    if (bb_refused || lms_refused[bb_branch]) begin
                        phase <= FINISH;
                    end else if (!gap) begin
                        lms_param_write[bb_branch] <= 1'b1;
                        lms_param_address          <= word[5:0];
                        lms_param_data             <= read_word;
                        read_address               <= word[5:0] + 6'd1;
                        word                       <= word + 7'd1;
                        if (word == 7'd63)
                            phase <= COMMIT;
                    end
                end

                COMMIT: begin
                    gap <= !gap;
                    if (gap) begin
                        lms_param_commit[bb_branch] <= 1'b1;
                        count                       <= '0;
                        phase                       <= ANSWER;
                    end
                end

                ANSWER: begin
                    if (count == 5'(COMMIT_WAIT))
                        phase <= FINISH;
                end

                // Answer once the result has settled
                FINISH: begin
                    finish <= 1'b1;
                    if (finish) begin
                        finish <= 1'b0;
                        phase  <= IDLE;
                    end
                end

                default: phase <= IDLE;
            endcase
        end
    end

    // Keep the refusal out of the clk_bb reset
    // clk_lms reads it with the acknowledge, and a reset just before that
    // read would change it under the reader.
    always_ff @(posedge clk_bb) begin
        if (phase == IDLE && pending)
            bb_refused <= host_commit_count[8*request_branch +: 8] != request_commits;
        else if (phase != IDLE && phase != FINISH && lms_refused[bb_branch])
            bb_refused <= 1'b1;
    end

endmodule
