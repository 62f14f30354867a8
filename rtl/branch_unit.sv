// Branch unit: thermal-memory model, corrector and parameter banks

module branch_unit (
    input  logic               clk_bb,
    input  logic               rst_bb,

    input  logic               strobe,
    input  logic signed [15:0] x_i,
    input  logic signed [15:0] x_q,
    input  logic               on,
    input  logic               permit,
    input  logic               symbol_start,

    output logic               out_strobe,
    output logic signed [15:0] y_i,
    output logic signed [15:0] y_q,
    output logic               saturated,

    input  logic               param_write,
    input  logic [5:0]         param_address,
    input  logic [17:0]        param_data,
    input  logic               param_commit,
    output logic               param_refused,
    input  logic [6:0]         param_read_address,
    output logic [17:0]        param_read_data,

    input  logic               swap_hold,
    output logic               bank_active,
    output logic               bank_ready,
    output logic [10*17-1:0]   basis,

    input  logic               snapshot_take,
    input  logic [3:0]         snapshot_address,
    output logic [39:0]        snapshot_data = '0
);

    localparam int LATENCY = 20;

    // Count offsets from the strobe. Strobes come four or more cycles apart,
    // so at most one sample occupies any four consecutive offsets.
    logic [LATENCY-1:0] step;

    assign step[0] = strobe && !rst_bb;
    initial step[LATENCY-1:1] = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) step[LATENCY-1:1] <= '0;
        else        step[LATENCY-1:1] <= step[LATENCY-2:0];
    end

    // Hold each sample for four offsets at a time
    logic        on_previous = 1'b0;
    logic        on_before = 1'b0;
    logic [34:0] record [5];

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            on_previous <= 1'b0;
            on_before   <= 1'b0;
        end else if (step[0]) begin
            on_previous <= on;
            on_before   <= on_previous;
        end
    end

    always_ff @(posedge clk_bb) begin
        if (strobe)   record[0] <= {permit, on && !on_previous, on, x_q, x_i};
        if (step[4])  record[1] <= record[0];
        if (step[8])  record[2] <= record[1];
        if (step[12]) record[3] <= record[2];
        if (step[16]) record[4] <= record[3];
    end

    // Parameter banks
    logic [21:0] settle_pole;
    logic [21:0] offtime_pole;
    logic [17:0] start_weight_i;
    logic [17:0] start_weight_q;
    logic [17:0] settle_weight_i;
    logic [17:0] settle_weight_q;
    logic [47:0] quiescent_shifted;
    logic [4:0]  power_shift;
    logic [21:0] pole_a;
    logic [21:0] pole_b;
    logic [35:0] weight_pair_a;
    logic [35:0] weight_pair_b;

    branch_banks banks (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .strobe(step[0]), .symbol_start(symbol_start), .swap_hold(swap_hold), .step(step[5:2]),
        .param_write(param_write), .param_address(param_address), .param_data(param_data),
        .param_commit(param_commit), .param_refused(param_refused),
        .param_read_address(param_read_address), .param_read_data(param_read_data),
        .bank_active(bank_active), .bank_ready(bank_ready),
        .settle_pole(settle_pole), .offtime_pole(offtime_pole),
        .start_weight_i(start_weight_i), .start_weight_q(start_weight_q),
        .settle_weight_i(settle_weight_i), .settle_weight_q(settle_weight_q),
        .quiescent_shifted(quiescent_shifted), .power_shift(power_shift),
        .pole_a(pole_a), .pole_b(pole_b), .weight_pair_a(weight_pair_a), .weight_pair_b(weight_pair_b)
    );

    // Thermal-memory model
    logic signed [35:0] power_product;
    logic [16:0]        basis_a;
    logic [16:0]        basis_b;
    logic [6:0]         snapshot_line = '0;
    logic [39:0]        snapshot_state;

    // Give the model's data path the strobe before its reset gate, which sat
    // on the route into the power multiplier. A sample loaded during a reset
    // is never used, because the offsets after it stay cleared.
    branch_model model (
        .clk_bb(clk_bb), .rst_bb(rst_bb), .step({step[8:1], strobe}),
        .snapshot_line(snapshot_line), .snapshot_address(snapshot_address),
        .sample_i(x_i), .sample_q(record[0][31:16]),
        .on_early(record[0][32]), .wake_early(record[0][33]), .on_late(record[1][32]),
        .quiescent_shifted(quiescent_shifted), .power_shift(power_shift),
        .settle_pole(settle_pole), .offtime_pole(offtime_pole),
        .settle_weight_i(settle_weight_i), .settle_weight_q(settle_weight_q),
        .pole_a(pole_a), .pole_b(pole_b),
        .power_product(power_product), .basis_a(basis_a), .basis_b(basis_b), .basis(basis),
        .snapshot_state(snapshot_state)
    );

    // Snapshot of the states before a sample's update
    // The take comes one cycle after the strobe, and each lane keeps its
    // states in the cycle it selects them: S10 and S9 two and three cycles
    // after the strobe, S1 to S8 from five to eight.
    logic snapshot_on = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) snapshot_line <= '0;
        else        snapshot_line <= {snapshot_line[5:0], snapshot_take};
    end

    // Address 10 is told apart by bits 3 and 1 alone, because 11 to 15 are
    // not used. Each data bit then depends on six inputs, which can map to
    // one LUT level and a PFUMX after the lane RAM.
    always_ff @(posedge clk_bb) begin
        if (snapshot_take) snapshot_on <= on_before;
        if (snapshot_address[3] && snapshot_address[1]) snapshot_data <= {39'd0, snapshot_on};
        else                                            snapshot_data <= snapshot_state;
    end

    // Corrector
    branch_corrector corrector (
        .clk_bb(clk_bb), .rst_bb(rst_bb), .step(step[19:4]),
        .basis_a(basis_a), .basis_b(basis_b), .power_product(power_product),
        .weight_pair_a(weight_pair_a), .weight_pair_b(weight_pair_b),
        .start_weight_i(start_weight_i), .start_weight_q(start_weight_q),
        .sample_i(record[3][15:0]), .sample_q(record[3][31:16]), .permit(record[4][34]),
        .out_strobe(out_strobe), .y_i(y_i), .y_q(y_q), .saturated(saturated)
    );

endmodule
