// LMS engine register file

module lms_regs (
    input  logic               clk,
    input  logic               rst,

    input  logic               reg_read,
    input  logic               reg_write,
    input  logic [11:0]        reg_address,
    input  logic [31:0]        reg_write_data,
    output logic [31:0]        reg_read_data,
    output logic [1:0]         reg_response = '0,

    output logic [17:0]        target_gain = '0,
    output logic [31:0]        power_threshold = 32'h0040_0000,
    output logic [1:0]         decimation = 2'd2,
    output logic [3:0]         forget_shift = 4'd4,
    output logic [5:0]         ridge_shift = 6'd12,
    output logic [7:0]         sweeps = 8'd32,
    output logic [1:0]         relaxation_shift = '0,
    output logic [2:0]         position_shift = 3'd2,
    output logic [11:0]        min_samples = 12'd128,
    output logic [3:0]         residual_shift = 4'd2,
    output logic [16:0]        limit_w0 = 17'd98304,
    output logic [16:0]        limit_wk = 17'd98304,
    output logic [12:0]        track_length = 13'd2048,
    output logic [7:0]         clear = '0,

    input  logic               fitting,
    input  logic               writing,
    input  logic [2:0]         fit_branch,

    input  logic               result_write,
    input  logic               result_empty,
    input  logic [2:0]         result_branch,
    input  logic [2:0]         result_status,
    input  logic signed [13:0] result_position,
    input  logic signed [13:0] result_capture_position,
    input  logic [12:0]        result_used,
    input  logic [63:0]        result_error,
    input  logic [63:0]        result_target_energy,
    input  logic [31:0]        result_cycles,
    output logic               result_busy
);

    localparam logic [31:0] IDENTITY = 32'h6C6D_0002;
    localparam logic [1:0]  OK       = 2'd0;
    localparam logic [1:0]  REFUSED  = 2'd1;
    localparam logic [1:0]  NO_REG   = 2'd2;

    // Decode the access
    logic in_results, listed, read_only;

    assign in_results = reg_address >= 12'h100 && reg_address <= 12'h17F;

    always_comb begin
        listed    = in_results || reg_address <= 12'h011;
        read_only = in_results || reg_address == 12'h000 || (reg_address >= 12'h00E && reg_address <= 12'h010);
    end

    // Hold the settings
    logic [2:0]  last_branch = '0, last_status = '0;
    logic [31:0] last_cycles = '0;
    logic [15:0] fits = '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            target_gain      <= '0;
            power_threshold  <= 32'h0040_0000;
            decimation       <= 2'd2;
            forget_shift     <= 4'd4;
            ridge_shift      <= 6'd12;
            sweeps           <= 8'd32;
            relaxation_shift <= 2'd0;
            position_shift   <= 3'd2;
            min_samples      <= 12'd128;
            residual_shift   <= 4'd2;
            limit_w0         <= 17'd98304;
            limit_wk         <= 17'd98304;
            track_length     <= 13'd2048;
            clear            <= '0;
        end else begin
            clear <= '0;
            if (reg_write && listed && !read_only) begin
                case (reg_address)
                    12'h001: target_gain      <= reg_write_data[17:0];
                    12'h002: power_threshold  <= reg_write_data;
                    12'h003: decimation       <= reg_write_data[1:0];
                    12'h004: forget_shift     <= reg_write_data[3:0];
                    12'h005: ridge_shift      <= reg_write_data[5:0];
                    12'h006: sweeps           <= reg_write_data[7:0];
                    12'h007: relaxation_shift <= reg_write_data[1:0];
                    12'h008: position_shift   <= reg_write_data[2:0];
                    12'h009: min_samples      <= reg_write_data[11:0];
                    12'h00A: residual_shift   <= reg_write_data[3:0];
                    12'h00B: limit_w0         <= reg_write_data[16:0];
                    12'h00C: limit_wk         <= reg_write_data[16:0];
                    12'h00D: clear            <= reg_write_data[7:0];
                    12'h011: track_length     <= reg_write_data[12:0];
                    default: ;
                endcase
            end
        end
    end

    // Keep the last fit and the fit count
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            last_branch <= '0;
            last_status <= '0;
            last_cycles <= '0;
            fits        <= '0;
        end else if (result_write) begin
            last_branch <= result_branch;
            last_status <= result_status;
            last_cycles <= result_cycles;
            if (fits != 16'hFFFF)
                fits <= fits + 16'd1;
        end
    end

    // Store the results of each branch, 16 words a branch
    // Counts are read, incremented and written back through the one read
    // port, which a host read takes first. A branch reads as zero until its
    // first fit after a reset. The position, used, error and target words
    // are read from the engine as they are stored, because the engine
    // changes them only when its front ends, thousands of cycles later.
    (* ram_style = "block" *)
    logic [31:0] results [0:127];
    logic [7:0]  valid = '0;
    logic [6:0]  store_address = '0, fetch_address = '0, read_address;
    logic [31:0] store_data, ram_data = '0;
    logic        store = 1'b0, store_count = 1'b0, fetch = 1'b0;

    assign read_address = reg_read ? reg_address[6:0] : fetch_address;

    always_ff @(posedge clk) begin
        ram_data <= results[read_address];
        if (store)
            results[store_address] <= store_data;
    end

    // Write one result word a cycle, then the count of the status
    typedef enum logic [1:0] {IDLE, WORDS, COUNT, BUMP} phase_t;

    phase_t             phase = IDLE;
    logic [3:0]         word = '0;

    assign result_busy = phase != IDLE;
    logic [2:0]         branch = '0, status = '0;
    logic [31:0]        cycles = '0;
    logic               empty = 1'b0, first = 1'b0, fetched = 1'b0;
    logic [15:0]        count = '0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase         <= IDLE;
            valid         <= '0;
            store         <= 1'b0;
            store_count   <= 1'b0;
            fetch         <= 1'b0;
            fetched       <= 1'b0;
            word          <= '0;
            branch        <= '0;
            status        <= '0;
            empty         <= 1'b0;
            first         <= 1'b0;
            fetch_address <= '0;
            store_address <= '0;
        end else begin
            store       <= 1'b0;
            store_count <= 1'b0;
            fetched <= fetch && !reg_read;
            fetch   <= 1'b0;
            case (phase)
                IDLE: begin
                    word <= '0;
                    if (result_write) begin
                        branch <= result_branch;
                        status <= result_status;
                        empty  <= result_empty;
                        cycles <= result_cycles;
                        first  <= !valid[result_branch];
                        phase  <= WORDS;
                    end
                end

                // Words 0 to 7, and zero counts on the first fit
                WORDS: begin
                    store         <= 1'b1;
                    store_address <= {branch, word};
                    word          <= word + 4'd1;
                    if (word == 4'd15 || (word == 4'd7 && !first)) begin
                        valid[branch] <= 1'b1;
                        phase         <= COUNT;
                    end
                end

                COUNT: begin
                    fetch_address <= {branch, 1'b1, status};
                    fetch         <= 1'b1;
                    if (fetched) begin
                        fetch <= 1'b0;
                        count <= ram_data[15:0];
                        phase <= BUMP;
                    end
                end

                // A count word never goes above 0xFFFF, so its upper half
                // stays zero
                BUMP: begin
                    store         <= 1'b1;
                    store_count   <= 1'b1;
                    store_address <= {branch, 1'b1, status};
                    phase         <= IDLE;
                end

                default: phase <= IDLE;
            endcase
        end
    end

    // Pick the word being stored
    always_comb begin
        store_data = '0;
        if (store_count)
            store_data = {16'd0, count == 16'hFFFF ? count : count + 16'd1};
        else if (store_address[3:0] == 4'd0)
            store_data = {29'd0, status};
        else if (store_address[3:0] == 4'd7)
            store_data = cycles;
        else if (!empty)
            case (store_address[3:0])
                4'd1:    store_data = {2'd0, result_capture_position, 2'd0, result_position};
                4'd2:    store_data = {19'd0, result_used};
                4'd3:    store_data = result_error[31:0];
                4'd4:    store_data = result_error[63:32];
                4'd5:    store_data = result_target_energy[31:0];
                4'd6:    store_data = result_target_energy[63:32];
                default: ;
            endcase
    end

    // Answer in the cycle after the strobe
    logic [31:0] answer, answer_word = '0;
    logic        answer_results = 1'b0, answer_valid = 1'b0;

    always_comb begin
        answer = '0;
        case (reg_address[4:0])
            5'h00: answer = IDENTITY;
            5'h01: answer = {14'd0, target_gain};
            5'h02: answer = power_threshold;
            5'h03: answer = {30'd0, decimation};
            5'h04: answer = {28'd0, forget_shift};
            5'h05: answer = {26'd0, ridge_shift};
            5'h06: answer = {24'd0, sweeps};
            5'h07: answer = {30'd0, relaxation_shift};
            5'h08: answer = {29'd0, position_shift};
            5'h09: answer = {20'd0, min_samples};
            5'h0A: answer = {28'd0, residual_shift};
            5'h0B: answer = {15'd0, limit_w0};
            5'h0C: answer = {15'd0, limit_wk};
            5'h0E: answer = {17'd0, last_status, 1'b0, last_branch, 3'd0, writing, fit_branch, fitting};
            5'h0F: answer = last_cycles;
            5'h10: answer = {16'd0, fits};
            5'h11: answer = {19'd0, track_length};
            default: ;
        endcase
    end

    // The answer flops have no reset, so that an access the slice committed
    // before a clk_lms reset still returns its own answer
    always_ff @(posedge clk) begin
        answer_results <= reg_read && in_results;
        answer_valid   <= valid[reg_address[6:4]];
        answer_word    <= reg_read && reg_address[11:5] == 7'd0 ? answer : '0;
        if (reg_read || reg_write)
            reg_response <= !listed ? NO_REG : reg_write && read_only ? REFUSED : OK;
    end

    // Take results from the RAM output
    assign reg_read_data = answer_results ? (answer_valid ? ram_data : 32'd0) : answer_word;

endmodule
