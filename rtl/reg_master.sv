// Register master

module reg_master #(
    parameter int SLICES     = 5,
    parameter int TIMEOUT    = 25,
    parameter int ROUND_TRIP = 8
) (
    input  logic                     clk,
    input  logic                     rst,

    input  logic                     access_start,
    input  logic                     access_write,
    input  logic [14:0]              access_address,
    input  logic [31:0]              access_write_data,
    output logic                     access_ready,
    output logic                     access_done = 1'b0,
    output logic [7:0]               access_status = '0,
    output logic [31:0]              access_read_data = '0,

    output logic [SLICES-1:0]        request_toggle,
    output logic [SLICES-1:0]        request_in_reset,
    output logic [SLICES-1:0]        request_echo,
    output logic [SLICES-1:0]        request_write = '0,
    output logic [SLICES-1:0][11:0]  request_address = '0,
    output logic [SLICES-1:0][31:0]  request_write_data = '0,
    input  logic [SLICES-1:0]        acknowledge_toggle,
    input  logic [SLICES-1:0]        acknowledge_in_reset,
    input  logic [SLICES-1:0]        acknowledge_echo,
    input  logic [SLICES-1:0][31:0]  acknowledge_read_data,
    input  logic [SLICES-1:0][1:0]   acknowledge_response
);

    localparam logic [7:0] STATUS_OK       = 8'h80;
    localparam logic [7:0] STATUS_TIMEOUT  = 8'h81;
    localparam logic [7:0] STATUS_REFUSED  = 8'h82;
    localparam logic [7:0] STATUS_NO_REG   = 8'h83;
    localparam int         TIMER_WIDTH     = $clog2(TIMEOUT + 1);
    localparam int         SELECT_WIDTH    = $clog2(SLICES);

    typedef enum logic [1:0] {IDLE, WAIT_READY, START, OPEN} state_t;

    state_t                  state = IDLE;
    logic [SELECT_WIDTH-1:0] select = '0;
    logic [TIMER_WIDTH-1:0]  timer = '0;
    logic                    timed_out;

    logic [SLICES-1:0] slice_start, slice_ready, slice_done, slice_error;

    // One toggle pair per slice
    for (genvar i = 0; i < SLICES; i++) begin : pair
        toggle_req handshake (
            .clk                 (clk),
            .rst                 (rst),
            .start               (slice_start[i]),
            .ready               (slice_ready[i]),
            .done                (slice_done[i]),
            .error               (slice_error[i]),
            .request_toggle      (request_toggle[i]),
            .request_in_reset    (request_in_reset[i]),
            .request_echo        (request_echo[i]),
            .acknowledge_toggle  (acknowledge_toggle[i]),
            .acknowledge_in_reset(acknowledge_in_reset[i]),
            .acknowledge_echo    (acknowledge_echo[i])
        );
    end

    // Decode the slice
    logic                    slice_valid;
    logic [SELECT_WIDTH-1:0] slice_index;

    assign slice_valid = 32'(access_address[14:12]) < SLICES;
    assign slice_index = SELECT_WIDTH'(access_address[14:12]);

    // Start the selected pair
    always_comb begin
        slice_start = '0;
        if (state == START) slice_start[select] = slice_ready[select];
    end

    // Start a request only while the slowest slice can still answer it
    // A request that the timeout overtakes would be reported 0x81 and still
    // be performed once its slice took it. ROUND_TRIP is the longest answer
    // in master cycles from the toggle edge, and one cycle is kept spare.
    localparam int LAST_START = TIMEOUT - 2 - ROUND_TRIP;

    logic in_time;

    assign in_time = timer < TIMER_WIDTH'(LAST_START);

    // Load the bundle only while the pair is idle, one cycle ahead of the toggle
    // The bundle has no reset, because a slice can still be taking it while
    // this side resets, and it must see the request that was made.
    logic [SLICES-1:0] load;

    always_comb begin
        load = '0;
        if (state == WAIT_READY) load[select] = slice_ready[select];
    end

    for (genvar i = 0; i < SLICES; i++) begin : bundle
        always_ff @(posedge clk) begin
            if (load[i]) begin
                request_write[i]      <= access_write;
                request_address[i]    <= access_address[11:0];
                request_write_data[i] <= access_write_data;
            end
        end
    end

    assign timed_out    = timer == TIMER_WIDTH'(TIMEOUT - 1);
    assign access_ready = state == IDLE;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state              <= IDLE;
            select             <= '0;
            timer              <= '0;
            access_done        <= 1'b0;
            access_status      <= '0;
            access_read_data   <= '0;
        end else begin
            access_done <= 1'b0;
            if (state != IDLE) timer <= timer + 1'b1;

            case (state)
                IDLE: if (access_start) begin
                    timer            <= '0;
                    select           <= slice_index;
                    access_read_data <= '0;
                    if (slice_valid) begin
                        state <= WAIT_READY;
                    end else begin
                        access_done   <= 1'b1;
                        access_status <= STATUS_NO_REG;
                    end
                end

                WAIT_READY: if (slice_ready[select] && in_time) state <= START;

                START: if (slice_ready[select]) state <= OPEN;
                       else                     state <= WAIT_READY;

                OPEN: if (slice_done[select]) begin
                    state       <= IDLE;
                    access_done <= 1'b1;
                    if (slice_error[select]) begin
                        access_status <= STATUS_TIMEOUT;
                    end else begin
                        case (acknowledge_response[select])
                            2'd0:    access_status <= STATUS_OK;
                            2'd1:    access_status <= STATUS_REFUSED;
                            default: access_status <= STATUS_NO_REG;
                        endcase
                        if (acknowledge_response[select] == 2'd0 && !access_write)
                            access_read_data <= acknowledge_read_data[select];
                    end
                end

                default: state <= IDLE;
            endcase

            // End the access on timeout
            // The pair stays open until its acknowledge or the slice reset
            // closes it, and the next access to that slice waits for it.
            if (state != IDLE && timed_out && !(state == OPEN && slice_done[select])) begin
                state         <= IDLE;
                access_done   <= 1'b1;
                access_status <= STATUS_TIMEOUT;
            end
        end
    end

endmodule
