// PA enable sequencer

module pa_sequencer #(
    parameter int LATENCY = 132
) (
    input  logic        clk_bb,
    input  logic        rst_bb,

    input  logic        rx_valid,
    input  logic [1:0]  rx_phase,
    input  logic        rx_start,
    input  logic [7:0]  rx_mask,

    input  logic        armed,
    input  logic        armed_window,
    input  logic [6:0]  lead,
    input  logic [15:0] hold,

    output logic [7:0]  en = '0,
    output logic [7:0]  permit = '0,
    output logic [7:0]  seq_on = '0,
    output logic [7:0]  seq_permit = '0
);

    // Every value below that names cycle t is computed during cycle t-1 and
    // registered, and the delay line reads three cycles ahead of its use.
    localparam int READ_AHEAD = 3;
    localparam int OUTPUT_DISTANCE = LATENCY - READ_AHEAD;

    // Control delay line, one copy for the lead tap and one for the output
    logic [7:0] write_address = '0;
    logic [7:0] tap_address, output_address;

    (* ram_style = "block" *)
    logic [11:0] tap_memory [0:255];

    (* ram_style = "block" *)
    logic [11:0] output_memory [0:255];

    logic [11:0] tap_read = '0, output_read = '0;
    logic [11:0] tap_control = '0, output_control = '0;

    assign output_address = write_address - 8'(OUTPUT_DISTANCE);
    assign tap_address    = write_address - 8'(OUTPUT_DISTANCE) + 8'(lead);

    always_ff @(posedge clk_bb) begin
        tap_memory[write_address]    <= {rx_valid, rx_phase, rx_start, rx_mask};
        output_memory[write_address] <= {rx_valid, rx_phase, rx_start, rx_mask};
        tap_read                     <= tap_memory[tap_address];
        output_read                  <= output_memory[output_address];
    end

    // Ignore entries not yet written since reset
    logic [8:0] age = '0;
    logic [8:0] tap_distance = 9'(OUTPUT_DISTANCE);
    logic       tap_written = 1'b0, output_written = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            write_address  <= '0;
            age            <= '0;
            tap_distance   <= 9'(OUTPUT_DISTANCE);
            tap_written    <= 1'b0;
            output_written <= 1'b0;
            tap_control    <= '0;
            output_control <= '0;
        end else begin
            write_address  <= write_address + 8'd1;
            if (!age[8]) age <= age + 9'd1;
            tap_distance   <= 9'(OUTPUT_DISTANCE) - 9'(lead);
            tap_written    <= age >= tap_distance;
            output_written <= age >= 9'(OUTPUT_DISTANCE);
            tap_control    <= tap_written ? tap_read : 12'd0;
            output_control <= output_written ? output_read : 12'd0;
        end
    end

    // Split the controls of cycle t + lead and cycle t
    logic       tap_valid, tap_first;
    logic [7:0] tap_mask;
    logic       output_valid, output_first;
    logic [1:0] output_phase;
    logic [7:0] output_mask;

    assign tap_valid    = tap_control[11];
    assign tap_first    = tap_control[11] && tap_control[10:9] == 2'd0 && tap_control[8];
    assign tap_mask     = tap_control[7:0];
    assign output_valid = output_control[11];
    assign output_phase = output_control[10:9];
    assign output_first = output_control[11] && output_control[10:9] == 2'd0 && output_control[8];
    assign output_mask  = output_control[7:0];

    // Count cycles since the arm took effect
    // The lead test compares the registered count with lead, and the arm
    // level only selects between that and the test of a zero count. This
    // keeps the arm, which comes from far away, off the carry chains.
    logic       armed_before = 1'b0;
    logic [6:0] armed_run = '0;
    logic [6:0] armed_run_next;
    logic       run_reaches_lead;

    assign armed_run_next   = !armed || !armed_before ? 7'd0 :
                              armed_run == 7'd127     ? 7'd127 : armed_run + 7'd1;
    assign run_reaches_lead = armed_before ? {1'b0, armed_run} + 8'd1 >= {1'b0, lead} : lead == 7'd0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            armed_before <= 1'b0;
            armed_run    <= '0;
        end else begin
            armed_before <= armed;
            armed_run    <= armed_run_next;
        end
    end

    // Decide eligibility at the lead tap, where a symbol start is lead cycles ahead
    logic       tap_eligible = 1'b0, tap_eligible_next;
    logic [7:0] tap_woken;

    // A gap in the link forgets the symbol, so one whose start was never
    // seen stays ineligible
    assign tap_eligible_next = !armed     ? 1'b0 :
                               tap_first  ? 1'b1 :
                               !tap_valid ? 1'b0 : tap_eligible;
    assign tap_woken = tap_valid && tap_eligible_next ? tap_mask : 8'd0;

    // The window counters take the arm from their own copy, which clears
    // them first, so their wake test leaves the arm out
    logic [7:0] window_woken;

    assign window_woken = tap_valid && (tap_first || tap_eligible) ? tap_mask : 8'd0;

    // Decide it again at the output. A symbol is eligible when the arm took
    // effect at least lead cycles before its first cycle and has held since,
    // which is the same test the tap made lead cycles earlier.
    logic       output_eligible = 1'b0, output_eligible_next;
    logic [7:0] output_woken;

    assign output_eligible_next = !armed        ? 1'b0 :
                                  output_first  ? run_reaches_lead :
                                  !output_valid ? 1'b0 : output_eligible;
    assign output_woken = output_valid && output_eligible_next ? output_mask : 8'd0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            tap_eligible    <= 1'b0;
            output_eligible <= 1'b0;
        end else begin
            tap_eligible    <= tap_eligible_next;
            output_eligible <= output_eligible_next;
        end
    end

    // Track the lead window and the hold per branch
    logic [7:0]       ahead, behind;
    logic [7:0][6:0]  since_ahead = '1;
    logic [7:0][15:0] since_behind = '1;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            ahead[b]  = tap_woken[b] || since_ahead[b] < lead;
            behind[b] = permit[b] ? hold != 16'd0 : since_behind[b] < hold;
        end
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            since_ahead  <= '1;
            since_behind <= '1;
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (!armed_window)
                    since_ahead[b] <= '1;
                else if (window_woken[b])
                    since_ahead[b] <= '0;
                else if (since_ahead[b] != 7'h7F)
                    since_ahead[b] <= since_ahead[b] + 7'd1;

                if (!armed_window)
                    since_behind[b] <= '1;
                else if (permit[b])
                    since_behind[b] <= 16'd1;
                else if (since_behind[b] != 16'hFFFF)
                    since_behind[b] <= since_behind[b] + 16'd1;
            end
        end
    end

    // Drive the enables and permits, and hold the first cycle of each group
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            en         <= '0;
            permit     <= '0;
            seq_on     <= '0;
            seq_permit <= '0;
        end else begin
            en     <= armed ? ahead | behind : 8'd0;
            permit <= output_woken;
            // A group time with no group reaches the models as off
            if (output_phase == 2'd0) begin
                seq_on     <= armed && output_valid ? ahead | behind : 8'd0;
                seq_permit <= output_woken;
            end
        end
    end

endmodule
