// Branch outputs back into cycle words

module tx_regroup #(
    parameter int LATENCY = 20
) (
    input  logic            clk_bb,
    input  logic            rst_bb,

    input  logic [7:0]      out_strobe,
    input  logic [8*16-1:0] y_i,
    input  logic [8*16-1:0] y_q,
    input  logic [7:0]      en,

    output logic            tx_valid = 1'b0,
    output logic [1:0]      tx_cycle = '0,
    output logic [71:0]     tx_word = '0
);

    // Delay the enables by the branch pipeline
    logic [LATENCY-1:0][7:0] en_delay = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) en_delay <= '0;
        else        en_delay <= {en_delay[LATENCY-2:0], en};
    end

    // Walk through the four cycles of a group
    // The branch outputs hold their sample until the next out_strobe, which
    // comes four or more cycles later, so the words are taken straight from
    // them. The word select rests at zero between groups, so the strobe does
    // not steer it.
    logic [255:0] group;
    logic [1:0]   cycle = '0;
    logic [1:0]   word_select = '0;
    logic [2:0]   remaining = '0;
    logic         strobe;

    assign strobe = &out_strobe;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            group[64*c      +: 16] = y_i[32*c      +: 16];
            group[64*c + 16 +: 16] = y_q[32*c      +: 16];
            group[64*c + 32 +: 16] = y_i[32*c + 16 +: 16];
            group[64*c + 48 +: 16] = y_q[32*c + 16 +: 16];
        end
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            cycle       <= '0;
            word_select <= '0;
            remaining   <= '0;
        end else if (strobe) begin
            cycle       <= 2'd1;
            word_select <= 2'd1;
            remaining   <= 3'd3;
        end else begin
            cycle <= cycle + 2'd1;
            if (remaining != '0) begin
                word_select <= word_select + 2'd1;
                remaining   <= remaining - 3'd1;
            end
        end
    end

    // Register the word with the enables of its own cycle
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            tx_valid <= 1'b0;
            tx_cycle <= '0;
            tx_word  <= '0;
        end else begin
            tx_valid <= strobe || remaining != '0;
            tx_cycle <= strobe ? 2'd0 : cycle;
            tx_word  <= {en_delay[LATENCY-1], strobe || remaining != '0 ? group[64*word_select +: 64] : 64'd0};
        end
    end

endmodule
