// Link lane input cell

module lane_io (
    input  logic       eclk,
    input  logic       sclk,
    input  logic       rst_gearing,
    input  logic       pad,
    input  logic       delay_loadn,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic [3:0] bits
);

    logic delayed;

    // Keep the default user-defined mode at tap 0, which LOADN restores
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF delay (
        .A        (pad),
        .LOADN    (delay_loadn),
        .MOVE     (delay_move),
        .DIRECTION(delay_direction),
        .Z        (delayed),
        .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Q0 holds the earliest bit of the four
    IDDRX2F gearing (
        .D      (delayed),
        .SCLK   (sclk),
        .ECLK   (eclk),
        .RST    (rst_gearing),
        .ALIGNWD(1'b0),
        .Q0     (bits[3]),
        .Q1     (bits[2]),
        .Q2     (bits[1]),
        .Q3     (bits[0])
    );

endmodule
