// Parameter word memory

module branch_param_memory (
    input  logic        clk,
    input  logic        write_low,
    input  logic        write_high,
    input  logic [2:0]  write_index,
    input  logic [17:0] write_data,
    input  logic [2:0]  read_index,
    output logic [35:0] read_data = '0
);

    // Reads and writes never meet on one word, because the pipeline reads
    // only the active bank and writes land only in the other one
    (* ram_style = "block", no_rw_check *)
    logic [35:0] words [0:7];
    logic [35:0] read_word = '0;

    initial begin
        for (int i = 0; i < 8; i++) words[i] = '0;
    end

    always_ff @(posedge clk) begin
        if (write_low)  words[write_index][17:0]  <= write_data;
        if (write_high) words[write_index][35:18] <= write_data;
        read_word <= words[read_index];
    end

    // Register the block RAM output in the fabric
    always_ff @(posedge clk) begin
        read_data <= read_word;
    end

endmodule
