// Observation lane eye scan

module obs_lane_scan (
    input  logic       clk_obs,
    input  logic       rst_obs,

    input  logic       start,
    input  logic       result,
    input  logic [6:0] tap,
    input  logic       pass,
    input  logic [3:0] lateness,
    input  logic       finish,
    input  logic [6:0] half_bit,

    output logic [6:0] chosen = '0,
    output logic       found = 1'b0,
    output logic [7:0] passing = '0,
    output logic [1:0] edges = '0,
    output logic [7:0] edge_first = '0,
    output logic [7:0] edge_last = '0
);

    logic       have_pass = 1'b0, broken = 1'b0;
    logic [6:0] first_pass = '0, last_pass = '0;
    logic [3:0] last_lateness = '0;
    logic [7:0] first_edge = '0, previous_edge = '0, best_gap = '0;
    logic [6:0] best_centre = '0;
    logic [1:0] edge_count = '0;

    // Register the tap result
    logic       taken = 1'b0, taken_pass = 1'b0;
    logic [6:0] taken_tap = '0;
    logic [3:0] taken_lateness = '0;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            taken          <= 1'b0;
            taken_pass     <= 1'b0;
            taken_tap      <= '0;
            taken_lateness <= '0;
        end else begin
            taken          <= result;
            taken_pass     <= pass;
            taken_tap      <= tap;
            taken_lateness <= lateness;
        end
    end

    // Place an edge between two passing taps that differ in lateness or
    // have failing taps between them, in half taps
    logic       new_edge;
    logic [7:0] edge_now, gap_now;

    assign new_edge = taken && taken_pass && have_pass && (broken || taken_lateness != last_lateness);
    assign edge_now = 8'(last_pass) + 8'(taken_tap);
    assign gap_now  = edge_now - previous_edge;

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            have_pass     <= 1'b0;
            broken        <= 1'b0;
            first_pass    <= '0;
            last_pass     <= '0;
            last_lateness <= '0;
            first_edge    <= '0;
            previous_edge <= '0;
            best_gap      <= '0;
            best_centre   <= '0;
            edge_count    <= '0;
            passing       <= '0;
        end else if (start) begin
            have_pass     <= 1'b0;
            broken        <= 1'b0;
            first_pass    <= '0;
            last_pass     <= '0;
            last_lateness <= '0;
            first_edge    <= '0;
            previous_edge <= '0;
            best_gap      <= '0;
            best_centre   <= '0;
            edge_count    <= '0;
            passing       <= '0;
        end else if (taken) begin
            if (taken_pass) begin
                if (!have_pass) first_pass <= taken_tap;
                have_pass     <= 1'b1;
                broken        <= 1'b0;
                last_pass     <= taken_tap;
                last_lateness <= taken_lateness;
                passing       <= passing + 8'd1;
            end else begin
                broken <= have_pass;
            end

            if (new_edge) begin
                if (edge_count == 2'd0) first_edge <= edge_now;
                if (edge_count != 2'd0 && gap_now > best_gap) begin
                    best_gap    <= gap_now;
                    best_centre <= 7'((9'(previous_edge) + 9'(edge_now)) >> 2);
                end
                previous_edge <= edge_now;
                if (edge_count != 2'd3) edge_count <= edge_count + 2'd1;
            end
        end
    end

    // Choose the tap from the edges found
    // With one edge the tap goes half a bit from it, below the edge where the
    // range allows, because a shorter delay drifts less.
    logic signed [10:0] edge_signed, half_signed, from_edge;
    logic        [6:0]  window_centre, from_limited;
    logic        [6:0]  choice = '0;

    assign edge_signed = $signed({3'b000, first_edge});
    assign half_signed = $signed({3'b000, half_bit, 1'b0});
    assign from_edge   = (edge_signed < half_signed ? edge_signed + half_signed
                                                    : edge_signed - half_signed) >>> 1;
    assign window_centre = 7'((8'(first_pass) + 8'(last_pass)) >> 1);

    assign from_limited = from_edge > 11'sd127 ? 7'd127
                        : from_edge < 11'sd0   ? 7'd0 : from_edge[6:0];

    // Register the choice, so finish must come three cycles after the last result
    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs)                 choice <= '0;
        else if (edge_count == 2'd0) choice <= window_centre;
        else if (edge_count == 2'd1) choice <= from_limited;
        else                         choice <= best_centre;
    end

    always_ff @(posedge clk_obs or posedge rst_obs) begin
        if (rst_obs) begin
            chosen     <= '0;
            found      <= 1'b0;
            edges      <= '0;
            edge_first <= '0;
            edge_last  <= '0;
        end else if (finish) begin
            found      <= have_pass;
            edges      <= edge_count;
            edge_first <= first_edge;
            edge_last  <= previous_edge;
            if (have_pass) chosen <= choice;
        end
    end

endmodule
