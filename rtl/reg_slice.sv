// Register slice

module reg_slice #(
    parameter int ANSWER_DELAY = 1
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        request_toggle,
    input  logic        request_in_reset,
    input  logic        request_echo,
    input  logic        request_write,
    input  logic [11:0] request_address,
    input  logic [31:0] request_write_data,
    output logic        acknowledge_toggle,
    output logic        acknowledge_in_reset,
    output logic        acknowledge_echo,
    output logic [31:0] acknowledge_read_data = '0,
    output logic [1:0]  acknowledge_response = '0,

    output logic        reg_read,
    output logic        reg_write,
    output logic [11:0] reg_address = '0,
    output logic [31:0] reg_write_data = '0,
    input  logic [31:0] reg_read_data,
    input  logic [1:0]  reg_response
);

    logic pending;
    logic finish;

    toggle_ack handshake (
        .clk                 (clk),
        .rst                 (rst),
        .pending             (pending),
        .finish              (finish),
        .request_toggle      (request_toggle),
        .request_in_reset    (request_in_reset),
        .request_echo        (request_echo),
        .acknowledge_toggle  (acknowledge_toggle),
        .acknowledge_in_reset(acknowledge_in_reset),
        .acknowledge_echo    (acknowledge_echo)
    );

    // Take the request bundle, which the master holds until the acknowledge
    logic strobe = 1'b0, write = 1'b0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            strobe         <= 1'b0;
            write          <= 1'b0;
            reg_address    <= '0;
            reg_write_data <= '0;
        end else begin
            strobe <= pending && !strobe;
            if (pending && !strobe) begin
                write          <= request_write;
                reg_address    <= request_address;
                reg_write_data <= request_write_data;
            end
        end
    end

    // Commit the access and flip the acknowledge on the same edge
    // The strobe is gated with the port state, so an access whose port went
    // down after it was taken is dropped rather than half done.
    assign finish    = strobe && pending;
    assign reg_read  = finish && !write;
    assign reg_write = finish && write;

    // Store the answer ANSWER_DELAY cycles behind the acknowledge
    // The register file answers ANSWER_DELAY cycles after the strobe. The
    // master reads this register at least three of its cycles (120 ns) after
    // the acknowledge toggle changes, so ANSWER_DELAY slice cycles plus one
    // must stay well inside that. These flops have no reset, so a committed
    // access always returns its answer.
    logic [ANSWER_DELAY-1:0] answer = '0;

    always_ff @(posedge clk) begin
        answer <= ANSWER_DELAY'({answer, finish});
        if (answer[ANSWER_DELAY-1]) begin
            acknowledge_read_data <= reg_read_data;
            acknowledge_response  <= reg_response;
        end
    end

endmodule
