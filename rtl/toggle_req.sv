// Request side of a toggle pair

module toggle_req #(
    parameter int TOGGLE_STAGES = 2,
    parameter int LEVEL_STAGES  = 2
) (
    input  logic clk,
    input  logic rst,

    input  logic start,
    output logic ready,
    output logic done = 1'b0,
    output logic error = 1'b0,

    output logic request_toggle,
    output logic request_in_reset,
    output logic request_echo,
    input  logic acknowledge_toggle,
    input  logic acknowledge_in_reset,
    input  logic acknowledge_echo
);

    // Bring the partner in
    logic toggle_seen, level_seen, echo_seen;

    sync_bit #(.STAGES(TOGGLE_STAGES), .RESET_VALUE(1'b0)) sync_toggle (
        .clk(clk), .rst(1'b0), .d(acknowledge_toggle), .q(toggle_seen));
    sync_bit #(.STAGES(LEVEL_STAGES), .RESET_VALUE(1'b0)) sync_level (
        .clk(clk), .rst(1'b0), .d(acknowledge_in_reset), .q(level_seen));
    sync_bit #(.STAGES(LEVEL_STAGES), .RESET_VALUE(1'b0)) sync_echo (
        .clk(clk), .rst(1'b0), .d(acknowledge_echo), .q(echo_seen));

    // Sample the own reset
    // The flag stays up until the first edge after release, and by then the
    // sampled copy is up, so even a short reset leaves no cycle uncovered.
    logic reset_flag = 1'b1, reset_seen;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) reset_flag <= 1'b1;
        else     reset_flag <= 1'b0;
    end

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) sync_reset (
        .clk(clk), .rst(1'b0), .d(reset_flag), .q(reset_seen));

    // Run the in-reset level as a four-phase handshake
    // The phase has no reset of its own, because a reset that comes while
    // the level is dropping must wait for the echo to fall first.
    typedef enum logic [1:0] {UP, RAISE, HELD, DROP} phase_t;

    phase_t phase   = UP;
    logic   toggle  = 1'b0;
    logic   level   = 1'b0;
    logic   echo    = 1'b0;

    logic target;

    assign target = level_seen ? 1'b0 : toggle_seen;

    always_ff @(posedge clk) begin
        echo <= level_seen;
        case (phase)
            UP:    if (reset_seen) begin
                       level <= 1'b1;
                       phase <= RAISE;
                   end
            RAISE: if (echo_seen) phase <= HELD;
            HELD:  if (!reset_seen && toggle == target) begin
                       level <= 1'b0;
                       phase <= DROP;
                   end
            DROP:  if (!echo_seen) begin
                       level <= reset_seen;
                       if (reset_seen) phase <= RAISE;
                       else            phase <= UP;
                   end
            default: phase <= UP;
        endcase
    end

    // Drive the toggle
    logic port_up, busy = 1'b0, answered;

    assign answered = toggle == toggle_seen;

    assign port_up = !reset_flag && !reset_seen && !level_seen && phase == UP;
    assign ready   = port_up && !busy && answered;

    always_ff @(posedge clk) begin
        if (phase == HELD)       toggle <= target;
        else if (start && ready) toggle <= ~toggle;
    end

    // Finish on the acknowledge, or else on the partner's reset
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            error <= 1'b0;
        end else begin
            done  <= busy && (answered || level_seen);
            error <= !answered;
            if (start && ready)                  busy <= 1'b1;
            else if (answered || level_seen)     busy <= 1'b0;
        end
    end

    assign request_toggle   = toggle;
    assign request_in_reset = level;
    assign request_echo     = echo;

endmodule
