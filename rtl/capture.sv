// Observation capture

module capture #(
    parameter int COPY_LATENCY     = 2,
    parameter int SNAPSHOT_LATENCY = 1,
    parameter int ANSWER_DELAY     = 1
) (
    input  logic            clk_bb,
    input  logic            rst_bb,

    input  logic            reg_read,
    input  logic            reg_write,
    input  logic [11:0]     reg_address,
    input  logic [31:0]     reg_write_data,
    output logic [31:0]     reg_read_data,
    output logic [1:0]      reg_response,

    input  logic            la_strobe,
    input  logic [8*16-1:0] la_x_i,
    input  logic [8*16-1:0] la_x_q,
    input  logic            la_start,
    input  logic [7:0]      seq_on,
    input  logic [7:0]      seq_permit,
    input  logic [7:0]      bank_active,
    input  logic            armed,
    input  logic [8*8-1:0]  host_commit_count,
    output logic [7:0]      swap_hold,
    output logic [7:0]      snapshot_take,
    output logic [3:0]      snapshot_address,
    input  logic [8*40-1:0] snapshot_data,
    output logic            copy_request,
    output logic [6:0]      copy_address,
    input  logic            copy_grant,
    input  logic [8*18-1:0] param_read_data,
    output logic [2:0]      obs_select,
    output logic            obs_select_toggle,
    input  logic            obs_select_seen,
    output logic            capture_toggle,
    output logic [2:0]      capture_last_branch,

    input  logic            clk_obs,
    input  logic            rst_obs,
    input  logic            obs_valid,
    input  logic [23:0]     obs_sample,
    input  logic            obs_locked,

    input  logic            clk_lms,
    input  logic            rst_lms,
    output logic            fit_ready,
    output logic            fit_buffer,
    input  logic            fit_release,
    input  logic [11:0]     fit_address,
    output logic [35:0]     fit_reference,
    output logic [23:0]     fit_observation,
    input  logic [6:0]      fit_meta_address,
    output logic [39:0]     fit_meta,
    output logic [2:0]      fit_branch
);

    // Crossings between the three sides
    logic        window_toggle, window_in_reset, window_echo;
    logic        window_ack_toggle, window_ack_in_reset, window_ack_echo;
    logic        window_buffer, window_failed;
    logic [7:0]  window_pre_delay;
    logic        offer_toggle, offer_in_reset, offer_echo;
    logic        offer_ack_toggle, offer_ack_in_reset, offer_ack_echo;
    logic        offer_buffer;
    logic [2:0]  offer_branch;

    // RAM ports
    logic        reference_write, meta_write, observation_write;
    logic [12:0] reference_address, observation_address;
    logic [35:0] reference_data;
    logic [7:0]  meta_address;
    logic [39:0] meta_data;
    logic [23:0] observation_data;

    capture_bb #(
        .COPY_LATENCY(COPY_LATENCY), .SNAPSHOT_LATENCY(SNAPSHOT_LATENCY), .ANSWER_DELAY(ANSWER_DELAY)
    ) reference_side (
        .clk_bb(clk_bb), .rst_bb(rst_bb),
        .reg_read(reg_read), .reg_write(reg_write), .reg_address(reg_address),
        .reg_write_data(reg_write_data), .reg_read_data(reg_read_data), .reg_response(reg_response),
        .la_strobe(la_strobe), .la_x_i(la_x_i), .la_x_q(la_x_q), .la_start(la_start),
        .seq_on(seq_on), .seq_permit(seq_permit), .bank_active(bank_active), .armed(armed),
        .host_commit_count(host_commit_count), .obs_locked(obs_locked),
        .swap_hold(swap_hold), .snapshot_take(snapshot_take), .snapshot_address(snapshot_address),
        .snapshot_data(snapshot_data), .copy_request(copy_request), .copy_address(copy_address),
        .copy_grant(copy_grant), .param_read_data(param_read_data),
        .obs_select(obs_select), .obs_select_toggle(obs_select_toggle), .obs_select_seen(obs_select_seen),
        .capture_toggle(capture_toggle), .capture_last_branch(capture_last_branch),
        .reference_write(reference_write), .reference_address(reference_address),
        .reference_data(reference_data), .meta_write(meta_write), .meta_address(meta_address),
        .meta_data(meta_data),
        .window_toggle(window_toggle), .window_in_reset(window_in_reset), .window_echo(window_echo),
        .window_ack_toggle(window_ack_toggle), .window_ack_in_reset(window_ack_in_reset),
        .window_ack_echo(window_ack_echo), .window_buffer(window_buffer),
        .window_pre_delay(window_pre_delay), .window_failed(window_failed),
        .offer_toggle(offer_toggle), .offer_in_reset(offer_in_reset), .offer_echo(offer_echo),
        .offer_ack_toggle(offer_ack_toggle), .offer_ack_in_reset(offer_ack_in_reset),
        .offer_ack_echo(offer_ack_echo), .offer_buffer(offer_buffer), .offer_branch(offer_branch)
    );

    capture_obs observation_side (
        .clk_obs(clk_obs), .rst_obs(rst_obs),
        .obs_valid(obs_valid), .obs_sample(obs_sample), .obs_locked(obs_locked),
        .window_toggle(window_toggle), .window_in_reset(window_in_reset), .window_echo(window_echo),
        .window_ack_toggle(window_ack_toggle), .window_ack_in_reset(window_ack_in_reset),
        .window_ack_echo(window_ack_echo), .window_buffer(window_buffer),
        .window_pre_delay(window_pre_delay), .window_failed(window_failed),
        .observation_write(observation_write), .observation_address(observation_address),
        .observation_data(observation_data)
    );

    capture_lms read_side (
        .clk_lms(clk_lms), .rst_lms(rst_lms),
        .offer_toggle(offer_toggle), .offer_in_reset(offer_in_reset), .offer_echo(offer_echo),
        .offer_ack_toggle(offer_ack_toggle), .offer_ack_in_reset(offer_ack_in_reset),
        .offer_ack_echo(offer_ack_echo), .offer_buffer(offer_buffer), .offer_branch(offer_branch),
        .fit_ready(fit_ready), .fit_buffer(fit_buffer), .fit_release(fit_release),
        .fit_branch(fit_branch)
    );

    capture_memory buffers (
        .clk_bb(clk_bb),
        .reference_write(reference_write), .reference_address(reference_address),
        .reference_data(reference_data),
        .meta_write(meta_write), .meta_address(meta_address), .meta_data(meta_data),
        .clk_obs(clk_obs),
        .observation_write(observation_write), .observation_address(observation_address),
        .observation_data(observation_data),
        .clk_lms(clk_lms),
        .read_address({fit_buffer, fit_address}), .read_meta_address({fit_buffer, fit_meta_address}),
        .read_reference(fit_reference), .read_observation(fit_observation), .read_meta(fit_meta)
    );

endmodule
