// Capture buffers

module capture_memory (
    input  logic        clk_bb,
    input  logic        reference_write,
    input  logic [12:0] reference_address,
    input  logic [35:0] reference_data,
    input  logic        meta_write,
    input  logic [7:0]  meta_address,
    input  logic [39:0] meta_data,

    input  logic        clk_obs,
    input  logic        observation_write,
    input  logic [12:0] observation_address,
    input  logic [23:0] observation_data,

    input  logic        clk_lms,
    input  logic [12:0] read_address,
    input  logic [7:0]  read_meta_address,
    output logic [35:0] read_reference = '0,
    output logic [23:0] read_observation = '0,
    output logic [39:0] read_meta = '0
);

    // Each RAM is written in its own clock and read in clk_lms. Reads and
    // writes never meet on one buffer, because a buffer is read only while
    // the engine owns it.
    (* ram_style = "block", no_rw_check *)
    logic [35:0] reference_words [0:8191];
    (* ram_style = "block", no_rw_check *)
    logic [23:0] observation_words [0:8191];
    (* ram_style = "block", no_rw_check *)
    logic [39:0] meta_words [0:255];

    logic [35:0] reference_read = '0;
    logic [23:0] observation_read = '0;
    logic [39:0] meta_read = '0;

    always_ff @(posedge clk_bb) begin
        if (reference_write) reference_words[reference_address] <= reference_data;
        if (meta_write)      meta_words[meta_address] <= meta_data;
    end

    always_ff @(posedge clk_obs) begin
        if (observation_write) observation_words[observation_address] <= observation_data;
    end

    // Register the RAM outputs in the fabric
    always_ff @(posedge clk_lms) begin
        reference_read   <= reference_words[read_address];
        observation_read <= observation_words[read_address];
        meta_read        <= meta_words[read_meta_address];
        read_reference   <= reference_read;
        read_observation <= observation_read;
        read_meta        <= meta_read;
    end

endmodule
