// Host SPI slave

module host_spi (
    input  logic        clk,
    input  logic        rst,

    input  logic        host_sclk,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output logic        host_miso = 1'b0,

    output logic        access_start = 1'b0,
    output logic        access_write = 1'b0,
    output logic [14:0] access_address = '0,
    output logic [31:0] access_write_data = '0,
    input  logic        access_ready,
    input  logic        access_done,
    input  logic [7:0]  access_status,
    input  logic [31:0] access_read_data
);

    localparam logic [7:0] STATUS_TIMEOUT = 8'h81;

    // Synchronize the port
    logic sclk_sync, cs_n_sync, mosi_sync;

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sync_sclk (.clk(clk), .rst(rst), .d(host_sclk), .q(sclk_sync));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sync_cs_n (.clk(clk), .rst(rst), .d(host_cs_n), .q(cs_n_sync));
    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) sync_mosi (.clk(clk), .rst(rst), .d(host_mosi), .q(mosi_sync));

    // Detect rising SCLK inside a frame
    // A frame counts only after cs_n has been seen high, so a reset that ends
    // in the middle of a frame never picks up its tail as a new frame.
    logic sclk_last = 1'b0;
    logic sclk_rise;
    logic frame_armed = 1'b0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sclk_last   <= 1'b0;
            frame_armed <= 1'b0;
        end else begin
            sclk_last <= sclk_sync;
            if (cs_n_sync) frame_armed <= 1'b1;
        end
    end

    assign sclk_rise = sclk_sync && !sclk_last && !cs_n_sync && frame_armed;

    // Count edges and shift MOSI in
    logic [6:0]  edge_count = '0;
    logic [6:0]  edge_next;
    logic [45:0] shift_in = '0;
    logic [46:0] word_in;
    logic        frame_read = 1'b0;

    assign edge_next = edge_count + 7'd1;
    assign word_in   = {shift_in, mosi_sync};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            edge_count <= '0;
            shift_in   <= '0;
            frame_read <= 1'b0;
        end else if (cs_n_sync) begin
            edge_count <= '0;
        end else if (sclk_rise && edge_count != 7'd64) begin
            edge_count <= edge_next;
            shift_in   <= word_in[45:0];
            if (edge_next == 7'd1) frame_read <= mosi_sync;
        end
    end

    // Issue the access
    logic issue_read, issue_write, issue;

    assign issue_read  = sclk_rise && frame_read  && edge_next == 7'd16;
    assign issue_write = sclk_rise && !frame_read && edge_next == 7'd48;
    assign issue       = (issue_read || issue_write) && access_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            access_start      <= 1'b0;
            access_write      <= 1'b0;
            access_address    <= '0;
            access_write_data <= '0;
        end else begin
            access_start <= issue;
            if (issue) begin
                access_write <= issue_write;
                if (issue_write) begin
                    access_address    <= word_in[46:32];
                    access_write_data <= word_in[31:0];
                end else begin
                    access_address    <= word_in[14:0];
                end
            end
        end
    end

    // Collect the result
    logic        result_waiting = 1'b0;
    logic        result_valid = 1'b0;
    logic [7:0]  result_status = '0;
    logic [31:0] result_data = '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            result_waiting <= 1'b0;
            result_valid   <= 1'b0;
            result_status  <= '0;
            result_data    <= '0;
        end else if (cs_n_sync) begin
            result_waiting <= 1'b0;
            result_valid   <= 1'b0;
        end else if (issue) begin
            result_waiting <= 1'b1;
        end else if (result_waiting && access_done) begin
            result_waiting <= 1'b0;
            result_valid   <= 1'b1;
            result_status  <= access_status;
            result_data    <= access_read_data;
        end
    end

    // Launch MISO from the detected rising edge
    // A result that is not in by the load edge reads as a timeout, which
    // only happens when SCLK runs faster than the port allows.
    logic [7:0]  reply_status;
    logic [31:0] reply_data;
    logic [39:0] reply;
    logic [38:0] shift_out = '0;
    logic        reply_load, reply_shift;

    assign reply_status = result_valid ? result_status : STATUS_TIMEOUT;
    assign reply_data   = result_valid ? result_data : 32'd0;
    assign reply        = frame_read ? {reply_data, reply_status} : {reply_status, 32'd0};

    assign reply_load  = sclk_rise && edge_next == (frame_read ? 7'd24 : 7'd56);
    assign reply_shift = sclk_rise && edge_next > (frame_read ? 7'd24 : 7'd56) && edge_next < 7'd64;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_miso <= 1'b0;
            shift_out <= '0;
        end else if (cs_n_sync) begin
            host_miso <= 1'b0;
        end else if (reply_load) begin
            host_miso <= reply[39];
            shift_out <= reply[38:0];
        end else if (reply_shift) begin
            host_miso <= shift_out[38];
            shift_out <= {shift_out[37:0], 1'b0};
        end else if (sclk_rise) begin
            host_miso <= 1'b0;
        end
    end

endmodule
