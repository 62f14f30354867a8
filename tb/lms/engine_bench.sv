// LMS engine with its bank claim
module engine_bench (
    input  logic           clk_lms,
    input  logic           rst_lms,
    input  logic           clk_bb,
    input  logic           rst_bb,

    input  logic           reg_read,
    input  logic           reg_write,
    input  logic [11:0]    reg_address,
    input  logic [31:0]    reg_write_data,
    output logic [31:0]    reg_read_data,
    output logic [1:0]     reg_response,

    input  logic           fit_ready,
    input  logic           fit_buffer,
    output logic           fit_release,
    output logic [11:0]    fit_address,
    input  logic [35:0]    fit_reference,
    input  logic [23:0]    fit_observation,
    output logic [6:0]     fit_meta_address,
    input  logic [39:0]    fit_meta,
    input  logic [2:0]     fit_branch,

    input  logic [7:0]     host_param_write,
    input  logic [7:0]     host_param_commit,
    input  logic [5:0]     host_param_address,
    input  logic [17:0]    host_param_data,
    input  logic [7:0]     bank_ready,
    input  logic [7:0]     bank_active,
    output logic [7:0]     param_write,
    output logic [7:0]     param_commit,
    output logic [5:0]     param_address,
    output logic [17:0]    param_data,
    output logic [7:0]     host_blocked,
    output logic [8*8-1:0] host_commit_count,

    output logic [7:0]     lms_param_write,
    output logic [7:0]     lms_param_commit,
    output logic [7:0]     lms_refused,
    output logic           lms_writer_up,

    output logic           fit_toggle,
    output logic [2:0]     fit_last_branch,
    output logic [2:0]     fit_last_status
);

    logic [5:0]  lms_param_address;
    logic [17:0] lms_param_data;

    lms_engine engine (
        .clk_lms, .rst_lms,
        .reg_read, .reg_write, .reg_address, .reg_write_data, .reg_read_data, .reg_response,
        .fit_ready, .fit_buffer, .fit_release, .fit_address, .fit_reference, .fit_observation,
        .fit_meta_address, .fit_meta, .fit_branch,
        .clk_bb, .rst_bb,
        .lms_param_write, .lms_param_address, .lms_param_data, .lms_param_commit,
        .lms_refused, .host_commit_count, .lms_writer_up,
        .fit_toggle, .fit_last_branch, .fit_last_status
    );

    bank_claim claim (
        .clk_bb, .rst_bb,
        .host_param_write, .host_param_commit, .host_param_address, .host_param_data,
        .lms_param_write, .lms_param_commit, .lms_param_address, .lms_param_data, .lms_writer_up,
        .bank_ready, .bank_active,
        .param_write, .param_commit, .param_address, .param_data,
        .host_blocked, .lms_refused, .host_commit_count
    );

endmodule
