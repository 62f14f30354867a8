// Converter crossing

module conv_crossing #(
    parameter int START     = 4,
    parameter int FILL_SPAN = 2
) (
    input  logic        clk_bb,
    input  logic        rst_bb,
    input  logic [3:0]  write_address,
    input  logic [71:0] write_word,

    input  logic        clk_conv,
    input  logic        rst_conv,
    input  logic        aligned,
    input  logic        marker_sample,
    output logic [71:0] read_word = '0,
    output logic [1:0]  read_cycle = '0,
    output logic        running = 1'b0,
    output logic        fault = 1'b0,
    output logic [3:0]  fill = '0,
    output logic [3:0]  fill_lowest = '0,
    output logic [3:0]  fill_highest = '0
);

    localparam int FILL_NOMINAL = START + 1;

    initial begin
        if (START < 1 || START > 11)
            $fatal(1, "conv_crossing: START %0d is outside 1..11", START);
    end

    // Store one word per clk_bb cycle
    // Nothing is written while rst_bb is high. The write address sits at 0
    // in reset, and a zero word there, between entries that clk_conv has
    // still to read, made the enables fall and rise again.
    (* ram_style = "distributed" *)
    logic [71:0] memory [0:15];

    always_ff @(posedge clk_bb)
        if (!rst_bb) memory[write_address] <= write_word;

    // Publish the write pointer in Gray code
    logic [3:0] write_gray = '0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) write_gray <= '0;
        else        write_gray <= write_address ^ (write_address >> 1);
    end

    // Bring the write pointer into clk_conv
    logic [3:0] gray_capture = '0, gray_settled = '0;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            gray_capture <= '0;
            gray_settled <= '0;
        end else begin
            gray_capture <= write_gray;
            gray_settled <= gray_capture;
        end
    end

    logic [3:0] write_synced;

    assign write_synced = {gray_settled[3], ^gray_settled[3:2], ^gray_settled[3:1], ^gray_settled};

    // Bring the clk_bb reset in
    // The pointer window alone misses a reset whose cleared write pointer
    // lands inside it, and the read would then run on into old entries. The
    // synchronizer stretches a short reset until clk_conv has seen it.
    logic       read_stop;
    logic [1:0] stop_stage = 2'b11;
    logic       stop_level;

    reset_sync stop_sync (
        .clk         (clk_conv),
        .rst_async_in(rst_bb || rst_conv),
        .rst         (read_stop)
    );

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) stop_stage <= 2'b11;
        else          stop_stage <= {stop_stage[0], read_stop};
    end

    assign stop_level = stop_stage[1];

    // Check the pointer distance against its window
    logic [3:0] read_address = '0;
    logic       out_of_window;

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) fill <= '0;
        else          fill <= write_synced - read_address;
    end

    assign out_of_window = fill < 4'(FILL_NOMINAL - FILL_SPAN) || fill > 4'(FILL_NOMINAL + FILL_SPAN);

    // Start START cycles after a falling marker edge, at address 0
    // A clk_bb reset ends the run at the next group boundary. The words up
    // to there were written before the reset, because the read trails the
    // write by seven entries and the stop is seen two cycles after the reset.
    logic marker_previous = 1'b0, marker_fall, starting = 1'b0, stop_now;

    assign marker_fall = marker_previous && !marker_sample;
    assign stop_now    = !aligned
                      || (running && out_of_window && !stop_level)
                      || (stop_level && (!running || read_address[1:0] == 2'd3));

    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            marker_previous <= 1'b0;
            read_address    <= '0;
            starting        <= 1'b0;
            running         <= 1'b0;
            fault           <= 1'b0;
        end else begin
            marker_previous <= marker_sample;
            read_address    <= read_address + 4'd1;

            if (stop_now) begin
                starting <= 1'b0;
                running  <= 1'b0;
                if (running) fault <= 1'b1;
            end else if (!running && !starting && marker_fall) begin
                starting     <= 1'b1;
                read_address <= 4'(16 - START);
            end else if (starting && read_address == 4'hF) begin
                starting <= 1'b0;
                running  <= 1'b1;
                fault    <= 1'b0;
            end
        end
    end

    // Read one word per clk_conv cycle, zero while stopped
    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            read_word  <= '0;
            read_cycle <= '0;
        end else begin
            read_word  <= running ? memory[read_address] : '0;
            read_cycle <= read_address[1:0];
        end
    end

    // Keep the fill extremes since the start
    always_ff @(posedge clk_conv or posedge rst_conv) begin
        if (rst_conv) begin
            fill_lowest  <= '0;
            fill_highest <= '0;
        end else if (!running) begin
            fill_lowest  <= fill;
            fill_highest <= fill;
        end else begin
            if (fill < fill_lowest)  fill_lowest  <= fill;
            if (fill > fill_highest) fill_highest <= fill;
        end
    end

endmodule
