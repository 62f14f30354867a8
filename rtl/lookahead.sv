// Lookahead delay and sample groups

module lookahead (
    input  logic            clk_bb,
    input  logic            rst_bb,

    input  logic            rx_valid,
    input  logic [63:0]     rx_word,
    input  logic [1:0]      rx_phase,
    input  logic            rx_start,
    input  logic [7:0]      rx_mask,

    output logic            la_strobe = 1'b0,
    output logic [8*16-1:0] la_x_i = '0,
    output logic [8*16-1:0] la_x_q = '0,
    output logic            la_start = 1'b0,
    output logic [7:0]      la_mask = '0
);

    // A write is read back 126 cycles later, and two read registers make it 128
    localparam int READ_AHEAD = 2;

    logic [6:0] write_address = '0, read_address;

    (* ram_style = "block" *)
    logic [71:0] word_memory [0:127];

    (* ram_style = "distributed" *)
    logic [3:0] control_memory [0:127];

    logic [71:0] word_read = '0;
    logic [3:0]  control_read = '0;

    assign read_address = write_address + 7'(READ_AHEAD);

    always_ff @(posedge clk_bb) begin
        word_memory[write_address]    <= {rx_mask, rx_word};
        control_memory[write_address] <= {rx_valid, rx_phase, rx_start};
        word_read                     <= word_memory[read_address];
        control_read                  <= control_memory[read_address];
    end

    // Ignore entries not yet written since reset
    logic [7:0] age = '0;
    logic       read_written = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            write_address <= '0;
            age           <= '0;
            read_written  <= 1'b0;
        end else begin
            write_address <= write_address + 7'd1;
            if (!age[7]) age <= age + 8'd1;
            read_written  <= age >= 8'(128 - READ_AHEAD);
        end
    end

    // Delayed cycle word
    logic        delayed_valid = 1'b0;
    logic [1:0]  delayed_phase = '0;
    logic        delayed_start = 1'b0;
    logic [7:0]  delayed_mask = '0;
    logic [63:0] delayed_word = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            delayed_valid <= 1'b0;
            delayed_phase <= '0;
            delayed_start <= 1'b0;
            delayed_mask  <= '0;
            delayed_word  <= '0;
        end else begin
            delayed_valid <= read_written && control_read[3];
            delayed_phase <= read_written ? control_read[2:1] : 2'd0;
            delayed_start <= read_written && control_read[0];
            delayed_mask  <= read_written ? word_read[71:64] : 8'd0;
            delayed_word  <= word_read[63:0];
        end
    end

    // Collect the first three cycles of the group
    logic [2:0][63:0] part = '0;
    logic [2:0]       run = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            part <= '0;
            run  <= '0;
        end else begin
            if (delayed_phase != 2'd3) part[delayed_phase] <= delayed_word;
            run[0] <= delayed_valid && delayed_phase == 2'd0;
            run[1] <= run[0] && delayed_valid && delayed_phase == 2'd1;
            run[2] <= run[1] && delayed_valid && delayed_phase == 2'd2;
        end
    end

    // Present the eight branches with the fourth cycle of every group time
    // A group time that carries no group still gets its strobe, with zero
    // samples and no symbol start, so the branch models step through link
    // outages. The strobes keep at least four cycles apart when the group
    // boundary moves at a frame lock, which skips at most one group time.
    logic [255:0] group;
    logic         group_whole, group_due;
    logic [1:0]   since_strobe = 2'd3;

    assign group       = {delayed_word, part[2], part[1], part[0]};
    assign group_whole = run[2] && delayed_valid && delayed_phase == 2'd3;
    assign group_due   = delayed_phase == 2'd3 && (group_whole || since_strobe == 2'd3);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            since_strobe <= 2'd3;
            la_strobe    <= 1'b0;
            la_x_i       <= '0;
            la_x_q       <= '0;
            la_start     <= 1'b0;
            la_mask      <= '0;
        end else begin
            la_strobe <= group_due;
            if (group_due)                since_strobe <= 2'd0;
            else if (since_strobe != 2'd3) since_strobe <= since_strobe + 2'd1;

            if (group_due) begin
                for (int c = 0; c < 4; c++) begin
                    la_x_i[32*c      +: 16] <= group_whole ? group[64*c      +: 16] : 16'd0;
                    la_x_q[32*c      +: 16] <= group_whole ? group[64*c + 16 +: 16] : 16'd0;
                    la_x_i[32*c + 16 +: 16] <= group_whole ? group[64*c + 32 +: 16] : 16'd0;
                    la_x_q[32*c + 16 +: 16] <= group_whole ? group[64*c + 48 +: 16] : 16'd0;
                end
                la_start <= group_whole && delayed_start;
                la_mask  <= group_whole ? delayed_mask : 8'd0;
            end
        end
    end

endmodule
