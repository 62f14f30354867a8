// Thermal-memory model of one branch

module branch_model (
    input  logic               clk_bb,
    input  logic               rst_bb,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]         step,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic               on_early,
    input  logic               wake_early,
    input  logic               on_late,

    input  logic [47:0]        quiescent_shifted,
    input  logic [4:0]         power_shift,
    input  logic [21:0]        settle_pole,
    input  logic [21:0]        offtime_pole,
    input  logic [17:0]        settle_weight_i,
    input  logic [17:0]        settle_weight_q,
    input  logic [21:0]        pole_a,
    input  logic [21:0]        pole_b,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [6:0]         snapshot_line,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [3:0]         snapshot_address,

    output logic signed [35:0] power_product,
    output logic [16:0]        basis_a,
    output logic [16:0]        basis_b,
    output logic [10*17-1:0]   basis,
    output logic [39:0]        snapshot_state
);

    localparam logic [16:0] FULL_SCALE = 17'h1ffff;

    initial basis = {17'd0, FULL_SCALE, 136'd0};

    logic [33:0] settle_bases;
    logic [16:0] settle_basis;

    assign settle_basis = settle_bases[16:0];

    // Square the sample, then take the two settle-basis products in the free
    // slots. The I part is squared in the strobe cycle, straight from the port.
    logic signed [17:0] power_a;
    logic signed [17:0] power_b;

    assign power_a = step[0] ? 18'(sample_i) : step[1] ? 18'(sample_q) : {1'b0, settle_basis};
    assign power_b = step[0] ? 18'(sample_i) : step[1] ? 18'(sample_q) : step[2] ? settle_weight_i : settle_weight_q;

    branch_multiplier power_multiplier (
        .clk(clk_bb), .a(power_a), .b(power_b), .product(power_product)
    );

    // Add the squares to q << ps, so the power shift is the last operation
    logic [48:0] power_partial = '0;
    logic [48:0] power_total = '0;
    logic [47:0] power_limit = '0;
    logic [16:0] heating = '0;

    always_ff @(posedge clk_bb) begin
        if (step[2]) power_partial <= 49'(quiescent_shifted) + 49'(power_product[30:0]);
        if (step[3]) power_total   <= power_partial + 49'(power_product[30:0]);
    end

    // Mark the bits that reach 2^17 after the shift. Each bit compares the
    // shift with a constant, because a shift and subtract here is a 49-bit
    // carry chain. Bit 48 reaches it at every shift, so it has no register:
    // one that is the same in every branch was shared by all eight.
    always_ff @(posedge clk_bb) begin
        for (int i = 0; i < 48; i++) begin
            if (i < 17) power_limit[i] <= 1'b0;
            else        power_limit[i] <= power_shift <= 5'(i - 17);
        end
    end

    // Shift, clip and zero while off
    always_ff @(posedge clk_bb) begin
        if (step[4]) begin
            if (!on_early)                         heating <= '0;
            else if (power_total[48] || |(power_total[47:0] & power_limit)) heating <= FULL_SCALE;
            else                                   heating <= 17'(power_total >> power_shift);
        end
    end

    // Settle lane: S10, then S9. S9 resets to full scale, which stands for
    // an amplifier that has been off for long.
    logic [39:0] settle_snapshot, snapshot_a, snapshot_b;

    /* verilator lint_off PINCONNECTEMPTY */
    branch_lane #(.STATES(2), .RESET_FULL(2'b10)) settle_lane (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .slot_early(step[1:0]), .target(step[2] ? 17'd0 : FULL_SCALE),
        .mantissa(step[2] ? settle_pole[16:0] : offtime_pole[16:0]),
        .shift(step[2] ? settle_pole[21:17] : offtime_pole[21:17]),
        .force_zero((step[4] && !on_early) || (step[5] && on_late)),
        .force_load(step[4] && wake_early),
        .snapshot_slot(snapshot_line[1:0]), .snapshot_index(!snapshot_address[0]),
        .snapshot_word(settle_snapshot),
        .bases(settle_bases), .basis()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Thermal lanes: S1 to S4 and S5 to S8
    logic [67:0] bases_a;
    logic [67:0] bases_b;

    branch_lane #(.STATES(4)) lane_a (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .slot_early(step[6:3]), .target(heating),
        .mantissa(pole_a[16:0]), .shift(pole_a[21:17]),
        .force_zero(1'b0), .force_load(1'b0),
        .snapshot_slot(snapshot_line[6:3]), .snapshot_index(snapshot_address[1:0]),
        .snapshot_word(snapshot_a),
        .bases(bases_a), .basis(basis_a)
    );

    branch_lane #(.STATES(4)) lane_b (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .slot_early(step[6:3]), .target(heating),
        .mantissa(pole_b[16:0]), .shift(pole_b[21:17]),
        .force_zero(1'b0), .force_load(1'b0),
        .snapshot_slot(snapshot_line[6:3]), .snapshot_index(snapshot_address[1:0]),
        .snapshot_word(snapshot_b),
        .bases(bases_b), .basis(basis_b)
    );

    // Pick the lane of a snapshot address: 0 to 3 lane A, 4 to 7 lane B,
    // 8 S9 and 9 S10 of the settle lane
    assign snapshot_state = snapshot_address[3] ? settle_snapshot : snapshot_address[2] ? snapshot_b : snapshot_a;

    // Gather the basis of one sample
    logic [33:0] settle_capture = {FULL_SCALE, 17'd0};

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            settle_capture <= {FULL_SCALE, 17'd0};
            basis          <= {17'd0, FULL_SCALE, 136'd0};
        end else begin
            if (step[5]) settle_capture <= settle_bases;
            if (step[8]) basis <= {settle_capture[16:0], settle_capture[33:17], bases_b, bases_a};
        end
    end

endmodule
