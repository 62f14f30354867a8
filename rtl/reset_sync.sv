// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_async_in,
    output logic rst
);

    // Power up in reset, so a domain whose clock never starts stays there
    logic [1:0] stage = 2'b11;

    always_ff @(posedge clk or posedge rst_async_in) begin
        if (rst_async_in) stage <= 2'b11;
        else              stage <= {stage[0], 1'b0};
    end

    assign rst = stage[1];

endmodule
