// State lane of the thermal-memory model

module branch_lane #(
    parameter int                 STATES     = 4,
    parameter logic [STATES-1:0]  RESET_FULL = '0
) (
    input  logic                   clk_bb,
    input  logic                   rst_bb,

    input  logic [STATES-1:0]      slot_early,
    input  logic [16:0]            target,
    input  logic [16:0]            mantissa,
    input  logic [4:0]             shift,
    input  logic                   force_zero,
    input  logic                   force_load,

    input  logic [STATES-1:0]      snapshot_slot,
    input  logic [$clog2(STATES)-1:0] snapshot_index,
    output logic [39:0]            snapshot_word,

    output logic [STATES*17-1:0]   bases,
    output logic [16:0]            basis
);

    // Keep each state as the adder left it and clamp it where it is read,
    // so the add stage ends at the adder. The clamp then sits in the select
    // stage, which has time to spare.
    function automatic logic [39:0] clamp(input logic [41:0] raw);
        return raw[41] ? '0 : raw[40] ? '1 : raw[39:0];
    endfunction

    logic [41:0] state [STATES];

    initial begin
        for (int j = 0; j < STATES; j++) state[j] = RESET_FULL[j] ? {2'b00, 40'hff_ffff_ffff} : '0;
    end

    // Give every lane its own slot registers, one cycle ahead of the select.
    // The keep sits on the process, because on the variable it does not stop
    // Yosys from merging the copies back into the strobe line.
    logic [STATES-1:0] slot_load = '0;
    logic [STATES-1:0] slot = '0;
    logic [STATES-1:0] slot_b = '0, slot_c = '0, slot_d = '0;
    logic              forward = 1'b0;

    (* keep *)
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            slot_load <= '0;
            forward   <= 1'b0;
        end else begin
            slot_load <= slot_early;
            forward   <= |(slot_early & slot_c);
        end
    end

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            slot   <= '0;
            slot_b <= '0;
            slot_c <= '0;
            slot_d <= '0;
        end else begin
            slot   <= slot_load;
            slot_b <= slot;
            slot_c <= slot_b;
            slot_d <= slot_c;
        end
    end

    // Load the state for the select stage one cycle early. A state written
    // in that same cycle is taken from the adder, because with strobes four
    // cycles apart the select follows its own write with no gap.
    logic [41:0] stored;
    logic [41:0] selected_raw = '0;
    logic [39:0] selected;
    logic [41:0] sum;

    always_comb begin
        stored = '0;
        for (int j = 0; j < STATES; j++) begin
            if (slot_load[j]) stored = stored | state[j];
        end
    end

    always_ff @(posedge clk_bb) begin
        selected_raw <= forward ? sum : stored;
    end

    assign selected = clamp(selected_raw);

    assign basis = selected[39:23];

    // Multiply the error by the pole mantissa
    logic signed [17:0] error;
    logic signed [35:0] product;

    assign error = $signed({1'b0, target}) - $signed({1'b0, selected[39:23]});

    branch_multiplier multiplier (
        .clk(clk_bb), .a(error), .b($signed({1'b0, mantissa})), .product(product)
    );

    // Carry the state and shift along the multiplier
    logic [39:0]        state_b = '0, state_c = '0, state_d = '0;
    logic [4:0]         shift_b = '0, shift_c = '0;
    logic signed [40:0] delta = '0;

    always_ff @(posedge clk_bb) begin
        state_b <= selected;
        shift_b <= shift;
        state_c <= state_b;
        shift_c <= shift_b;
    end

    // Shift the step right by the pole shift, first by whole groups of eight
    // and then by the rest. Written as one shift, the shifter mapped to five
    // or six LUT levels and set the clock rate out of context.
    logic signed [40:0] widened, coarse, shifted;

    assign widened = 41'($signed({product, 6'b0}));
    assign coarse  = shift_c[4] ? (shift_c[3] ? widened >>> 24 : widened >>> 16)
                                : (shift_c[3] ? widened >>> 8 : widened);
    assign shifted = coarse >>> shift_c[2:0];

    // Apply the forced values one stage early, so the last stage only adds.
    // A forced load copies the second state of the lane, which is still the
    // value from before this sample's update.
    always_ff @(posedge clk_bb) begin
        if (force_load)      state_d <= clamp(state[1]);
        else if (force_zero) state_d <= '0;
        else                 state_d <= state_c;

        if (force_load || force_zero) delta <= '0;
        else                          delta <= shifted;
    end

    // Add the step
    assign sum = 42'($signed({2'b00, state_d}) + $signed({delta[40], delta}));

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            for (int j = 0; j < STATES; j++) state[j] <= RESET_FULL[j] ? {2'b00, 40'hff_ffff_ffff} : '0;
        end else begin
            for (int j = 0; j < STATES; j++) begin
                if (slot_d[j]) state[j] <= sum;
            end
        end
    end

    for (genvar j = 0; j < STATES; j++) begin : integer_part
        assign bases[17*j +: 17] = state[j][41] ? '0 : state[j][40] ? '1 : state[j][39:23];
    end

    // Keep the selected states of a marked sample in distributed RAM
    (* ram_style = "distributed" *)
    logic [39:0]               snapshot_words [STATES];
    logic [$clog2(STATES)-1:0] snapshot_slot_index;

    always_comb begin
        snapshot_slot_index = '0;
        for (int j = 0; j < STATES; j++) begin
            if (snapshot_slot[j]) snapshot_slot_index = $clog2(STATES)'(j);
        end
    end

    always_ff @(posedge clk_bb) begin
        if (|snapshot_slot) snapshot_words[snapshot_slot_index] <= selected;
    end

    assign snapshot_word = snapshot_words[snapshot_index];

endmodule
