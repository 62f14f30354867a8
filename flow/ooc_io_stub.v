// Fabric stand-ins for the input cells, out of context only

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);
    assign Z     = A;
    assign CFLAG = 1'b0;
endmodule

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q0,
    output Q1,
    output Q2,
    output Q3
);
    reg [3:0] word;

    always @(posedge SCLK or posedge RST)
        if (RST) word <= 4'd0;
        else     word <= {word[2:0], D};

    assign {Q3, Q2, Q1, Q0} = word;
endmodule
