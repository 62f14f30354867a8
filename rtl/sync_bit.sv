// Bit synchronizer

module sync_bit #(
    parameter int STAGES      = 2,
    parameter bit RESET_VALUE = 1'b0,
    parameter int COPIES      = 1
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              d,
    output logic [COPIES-1:0] q
);

    // Start at the reset value, because most instances have no reset
    logic [STAGES-1:0] stage = {STAGES{RESET_VALUE}};

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
        if (rst) stage <= {STAGES{RESET_VALUE}};
        else     stage <= {stage[STAGES-2:0], d};
    end

    assign q[0] = stage[STAGES-1];

    // Repeat the last stage for further consumers
    // Every copy samples the same stage as the last one, so all copies change
    // in the same cycle while each can be placed next to its own logic. The
    // keep stops yosys merging them back into one flop.
    for (genvar c = 1; c < COPIES; c++) begin : copy
        logic last = RESET_VALUE;

        (* keep *)
        always_ff @(posedge clk or posedge rst) begin
            if (rst) last <= RESET_VALUE;
            else     last <= stage[STAGES-2];
        end

        assign q[c] = last;
    end

endmodule
