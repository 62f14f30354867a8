// Transmit compensation top level

module txcomp_top #(
    parameter logic [31:0] BUILD_ID        = 32'd0,
    parameter int          COOL_DOWN_RESET = 200,
    parameter int          CROSSING_START  = 6
) (
    input  logic        bb_clk,
    input  logic [15:0] bb_data,
    input  logic        bb_frame,

    output logic        conv_clk,
    output logic [15:0] conv_data,
    output logic        conv_frame,

    input  logic        obs_clk,
    input  logic [1:0]  obs_data,

    input  logic        osc_25m,

    output logic [7:0]  pa_en,
    output logic        bias_sclk,
    output logic        bias_sdi,
    output logic        bias_sync_n,

    input  logic        host_sclk,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output logic        host_miso,
    output logic        host_irq_n
);

    localparam int BRANCH_LATENCY = 20;

    localparam int HK   = 0;
    localparam int BB   = 1;
    localparam int CONV = 2;
    localparam int OBS  = 3;
    localparam int LMS  = 4;
    localparam int CAP  = 5;
    localparam int PROT = 6;

    // Clocks and resets
    logic eclk_bb, clk_bb, eclk_conv, clk_conv, eclk_obs, clk_obs, clk_lms, clk_hk;
    logic rst_bb, rst_conv, rst_obs, rst_lms, rst_hk;
    logic bb_pll_lock, obs_pll_lock;
    logic bb_alignwd;
    logic [1:0] conv_phasesel;
    logic conv_phasedir, conv_phasestep, conv_phaseloadreg;
    logic [3:0] domain_reset;
    logic rst_gearing_bb, rst_gearing_conv, rst_gearing_obs;

    clocks clock_tree (
        .bb_clk           (bb_clk),
        .obs_clk          (obs_clk),
        .osc_25m          (osc_25m),
        .bb_alignwd       (bb_alignwd),
        .conv_phasesel    (conv_phasesel),
        .conv_phasedir    (conv_phasedir),
        .conv_phasestep   (conv_phasestep),
        .conv_phaseloadreg(conv_phaseloadreg),
        .domain_reset     (domain_reset),
        .eclk_bb          (eclk_bb),
        .clk_bb           (clk_bb),
        .eclk_conv        (eclk_conv),
        .clk_conv         (clk_conv),
        .eclk_obs         (eclk_obs),
        .clk_obs          (clk_obs),
        .clk_lms          (clk_lms),
        .clk_hk           (clk_hk),
        .bb_pll_lock      (bb_pll_lock),
        .obs_pll_lock     (obs_pll_lock),
        .rst_bb           (rst_bb),
        .rst_conv         (rst_conv),
        .rst_obs          (rst_obs),
        .rst_lms          (rst_lms),
        .rst_hk           (rst_hk),
        .rst_gearing_bb   (rst_gearing_bb),
        .rst_gearing_conv (rst_gearing_conv),
        .rst_gearing_obs  (rst_gearing_obs)
    );

    // Host port and register master
    logic        access_start, access_write, access_ready, access_done;
    logic [14:0] access_address;
    logic [31:0] access_write_data, access_read_data;
    logic [7:0]  access_status;

    host_spi host (
        .clk              (clk_hk),
        .rst              (rst_hk),
        .host_sclk        (host_sclk),
        .host_cs_n        (host_cs_n),
        .host_mosi        (host_mosi),
        .host_miso        (host_miso),
        .access_start     (access_start),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_write_data(access_write_data),
        .access_ready     (access_ready),
        .access_done      (access_done),
        .access_status    (access_status),
        .access_read_data (access_read_data)
    );

    logic [6:0]        request_toggle, request_in_reset, request_echo, request_write;
    logic [6:0][11:0]  request_address;
    logic [6:0][31:0]  request_write_data;
    logic [6:0]        acknowledge_toggle, acknowledge_in_reset, acknowledge_echo;
    logic [6:0][31:0]  acknowledge_read_data;
    logic [6:0][1:0]   acknowledge_response;

    reg_master #(.SLICES(7)) master (
        .clk                  (clk_hk),
        .rst                  (rst_hk),
        .access_start         (access_start),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_write_data    (access_write_data),
        .access_ready         (access_ready),
        .access_done          (access_done),
        .access_status        (access_status),
        .access_read_data     (access_read_data),
        .request_toggle       (request_toggle),
        .request_in_reset     (request_in_reset),
        .request_echo         (request_echo),
        .request_write        (request_write),
        .request_address      (request_address),
        .request_write_data   (request_write_data),
        .acknowledge_toggle   (acknowledge_toggle),
        .acknowledge_in_reset (acknowledge_in_reset),
        .acknowledge_echo     (acknowledge_echo),
        .acknowledge_read_data(acknowledge_read_data),
        .acknowledge_response (acknowledge_response)
    );

    // One register slice per domain
    logic [6:0]        slice_clk, slice_rst;
    logic [6:0]        reg_read, reg_write;
    logic [6:0][11:0]  reg_address;
    logic [6:0][31:0]  reg_write_data, reg_read_data;
    logic [6:0][1:0]   reg_response;

    assign slice_clk = {clk_bb, clk_bb, clk_lms, clk_obs, clk_conv, clk_bb, clk_hk};
    assign slice_rst = {rst_bb, rst_bb, rst_lms, rst_obs, rst_conv, rst_bb, rst_hk};

    // The bb register file answers six cycles after the strobe, because
    // the branch read-back is pipelined across the device, and the
    // protection and capture files three, because they register the bus and
    // the decode of their read multiplexers
    for (genvar s = 0; s < 7; s++) begin : slice
        reg_slice #(.ANSWER_DELAY(s == BB ? 6 : s == PROT || s == CAP ? 3 : 1)) bridge (
            .clk                  (slice_clk[s]),
            .rst                  (slice_rst[s]),
            .request_toggle       (request_toggle[s]),
            .request_in_reset     (request_in_reset[s]),
            .request_echo         (request_echo[s]),
            .request_write        (request_write[s]),
            .request_address      (request_address[s]),
            .request_write_data   (request_write_data[s]),
            .acknowledge_toggle   (acknowledge_toggle[s]),
            .acknowledge_in_reset (acknowledge_in_reset[s]),
            .acknowledge_echo     (acknowledge_echo[s]),
            .acknowledge_read_data(acknowledge_read_data[s]),
            .acknowledge_response (acknowledge_response[s]),
            .reg_read             (reg_read[s]),
            .reg_write            (reg_write[s]),
            .reg_address          (reg_address[s]),
            .reg_write_data       (reg_write_data[s]),
            .reg_read_data        (reg_read_data[s]),
            .reg_response         (reg_response[s])
        );
    end

    // Baseband link receiver
    logic [17*7-1:0] lane_tap;
    logic            retrain, clear_counts;
    logic            rx_valid, rx_start;
    logic [63:0]     rx_word;
    logic [1:0]      rx_phase;
    logic [7:0]      rx_mask;
    logic [116:0]    link_status;
    logic            framing_lost;

    bb_link_rx receiver (
        .eclk_bb       (eclk_bb),
        .clk_bb        (clk_bb),
        .rst_bb        (rst_bb),
        .rst_gearing   (rst_gearing_bb),
        .bb_data       (bb_data),
        .bb_frame      (bb_frame),
        .lane_tap      (lane_tap),
        .retrain       (retrain),
        .clear_counts  (clear_counts),
        .clkdiv_alignwd(bb_alignwd),
        .rx_valid      (rx_valid),
        .rx_word       (rx_word),
        .rx_phase      (rx_phase),
        .rx_start      (rx_start),
        .rx_mask       (rx_mask),
        .status        (link_status),
        .framing_lost  (framing_lost)
    );

    // Lookahead delay and sequencer
    logic            la_strobe, la_start;
    logic [8*16-1:0] la_x_i, la_x_q;

    lookahead delay (
        .clk_bb   (clk_bb),
        .rst_bb   (rst_bb),
        .rx_valid (rx_valid),
        .rx_word  (rx_word),
        .rx_phase (rx_phase),
        .rx_start (rx_start),
        .rx_mask  (rx_mask),
        .la_strobe(la_strobe),
        .la_x_i   (la_x_i),
        .la_x_q   (la_x_q),
        .la_start (la_start),
        .la_mask  ()
    );

    logic       armed_hk, armed_bb;
    logic       armed_window_bb, armed_regs_bb, armed_protect_bb, armed_capture_bb;
    logic [6:0] lead;
    logic [15:0] hold;
    logic [7:0] en, permit, seq_on, seq_permit;

    // Give every consumer of the arm level its own last synchronizer stage
    // The sequencer, the two register files and the capture are far apart,
    // and one flop driving all of them left no time for their logic.
    sync_bit #(.STAGES(2), .COPIES(5)) sync_armed (
        .clk(clk_bb), .rst(rst_bb), .d(armed_hk),
        .q({armed_capture_bb, armed_protect_bb, armed_regs_bb, armed_window_bb, armed_bb})
    );

    pa_sequencer sequencer (
        .clk_bb      (clk_bb),
        .rst_bb      (rst_bb),
        .rx_valid    (rx_valid),
        .rx_phase    (rx_phase),
        .rx_start    (rx_start),
        .rx_mask     (rx_mask),
        .armed       (armed_bb),
        .armed_window(armed_window_bb),
        .lead        (lead),
        .hold        (hold),
        .en          (en),
        .permit      (permit),
        .seq_on      (seq_on),
        .seq_permit  (seq_permit)
    );

    // Baseband registers
    logic [7:0]      host_param_write, host_param_commit, bank_active, bank_ready;
    logic [5:0]      host_param_address;
    logic [17:0]     host_param_data;
    logic [6:0]      host_read_address, param_read_address;
    logic [7:0]      param_blocked;
    logic            param_port_free;
    logic [8*18-1:0] param_read_data = '0;

    bb_regs bb_registers (
        .clk_bb            (clk_bb),
        .rst_bb            (rst_bb),
        .reg_read          (reg_read[BB]),
        .reg_write         (reg_write[BB]),
        .reg_address       (reg_address[BB]),
        .reg_write_data    (reg_write_data[BB]),
        .reg_read_data     (reg_read_data[BB]),
        .reg_response      (reg_response[BB]),
        .link_status       (link_status),
        .lane_tap          (lane_tap),
        .retrain           (retrain),
        .clear_counts      (clear_counts),
        .armed             (armed_regs_bb),
        .en                (en),
        .permit            (permit),
        .lead              (lead),
        .hold              (hold),
        .param_write       (host_param_write),
        .param_address     (host_param_address),
        .param_data        (host_param_data),
        .param_commit      (host_param_commit),
        .param_read_address(host_read_address),
        .param_read_data   (param_read_data),
        .bank_active       (bank_active),
        .bank_ready        (bank_ready),
        .param_blocked     (param_blocked),
        .param_port_free   (param_port_free)
    );

    // Bank claim between the host and the LMS engine
    logic [7:0]      param_write, param_commit;
    logic [5:0]      param_address;
    logic [17:0]     param_data;
    logic [7:0]      lms_param_write, lms_param_commit, lms_refused;
    logic [5:0]      lms_param_address;
    logic [17:0]     lms_param_data;
    logic            lms_writer_up;
    logic [8*8-1:0]  host_commit_count;

    bank_claim claim (
        .clk_bb            (clk_bb),
        .rst_bb            (rst_bb),
        .host_param_write  (host_param_write),
        .host_param_commit (host_param_commit),
        .host_param_address(host_param_address),
        .host_param_data   (host_param_data),
        .lms_param_write   (lms_param_write),
        .lms_param_commit  (lms_param_commit),
        .lms_param_address (lms_param_address),
        .lms_param_data    (lms_param_data),
        .lms_writer_up     (lms_writer_up),
        .bank_ready        (bank_ready),
        .bank_active       (bank_active),
        .param_write       (param_write),
        .param_commit      (param_commit),
        .param_address     (param_address),
        .param_data        (param_data),
        .host_blocked      (param_blocked),
        .lms_refused       (lms_refused),
        .host_commit_count (host_commit_count)
    );

    // Parameter read port
    // The capture copies the active bank in the cycles that the bb register
    // file leaves the read address free.
    logic       copy_request, copy_grant;
    logic [6:0] copy_address;

    assign copy_grant         = copy_request && param_port_free;
    assign param_read_address = param_port_free ? copy_address : host_read_address;

    // Branch feed
    // Every branch gets its own registered copy of the sample, its controls
    // and its parameter port, so that no net of these paths spans the device
    // and the gating of the eight units is not merged into one. The keep on
    // each process stops yosys merging the eight identical copies back into
    // one. The reset comes from the global network, which reaches every
    // branch in about the same time.
    logic [7:0]      feed_strobe = '0, feed_on = '0, feed_permit = '0, feed_start = '0;
    logic [8*16-1:0] feed_x_i = '0, feed_x_q = '0;
    logic [7:0]      feed_param_write = '0, feed_param_commit = '0;
    logic [8*18-1:0] branch_read_data;
    logic [8*6-1:0]  feed_param_address = '0;
    logic [8*18-1:0] feed_param_data = '0;
    logic [7:0]      snapshot_take, swap_hold;
    logic [3:0]      snapshot_address;
    logic [8*4-1:0]  feed_snapshot_address = '0;
    logic [8*40-1:0] snapshot_data;

    for (genvar b = 0; b < 8; b++) begin : feed
        (* keep *)
        always_ff @(posedge clk_bb or posedge rst_bb) begin
            if (rst_bb) begin
                feed_strobe[b]       <= 1'b0;
                feed_param_write[b]  <= 1'b0;
                feed_param_commit[b] <= 1'b0;
            end else begin
                feed_strobe[b]       <= la_strobe;
                feed_param_write[b]  <= param_write[b];
                feed_param_commit[b] <= param_commit[b];
            end
        end

        (* keep *)
        always_ff @(posedge clk_bb) begin
            feed_x_i[16*b +: 16] <= la_x_i[16*b +: 16];
            feed_x_q[16*b +: 16] <= la_x_q[16*b +: 16];
            feed_on[b]           <= seq_on[b];
            feed_permit[b]       <= seq_permit[b];
            feed_start[b]        <= la_start;
            feed_param_address[6*b +: 6] <= param_address;
            feed_param_data[18*b +: 18]  <= param_data;
            feed_snapshot_address[4*b +: 4] <= snapshot_address;
            param_read_data[18*b +: 18]  <= branch_read_data[18*b +: 18];
        end
    end

    // Branch units
    logic [7:0]      out_strobe, saturated;
    logic [8*16-1:0] y_i, y_q;

    for (genvar b = 0; b < 8; b++) begin : branch
        branch_unit unit (
            .clk_bb            (clk_bb),
            .rst_bb            (rst_bb),
            .strobe            (feed_strobe[b]),
            .x_i               (feed_x_i[16*b +: 16]),
            .x_q               (feed_x_q[16*b +: 16]),
            .on                (feed_on[b]),
            .permit            (feed_permit[b]),
            .symbol_start      (feed_start[b]),
            .out_strobe        (out_strobe[b]),
            .y_i               (y_i[16*b +: 16]),
            .y_q               (y_q[16*b +: 16]),
            .saturated         (saturated[b]),
            .param_write       (feed_param_write[b]),
            .param_address     (feed_param_address[6*b +: 6]),
            .param_data        (feed_param_data[18*b +: 18]),
            .param_commit      (feed_param_commit[b]),
            .param_refused     (),
            .param_read_address(param_read_address),
            .param_read_data   (branch_read_data[18*b +: 18]),
            .swap_hold         (swap_hold[b]),
            .bank_active       (bank_active[b]),
            .bank_ready        (bank_ready[b]),
            .basis             (),
            .snapshot_take     (snapshot_take[b]),
            .snapshot_address  (feed_snapshot_address[4*b +: 4]),
            .snapshot_data     (snapshot_data[40*b +: 40])
        );
    end

    // Overdrive, weight range and output monitors
    logic overdrive, range_fault;

    protect_regs protect_registers (
        .clk_bb        (clk_bb),
        .rst_bb        (rst_bb),
        .reg_read      (reg_read[PROT]),
        .reg_write     (reg_write[PROT]),
        .reg_address   (reg_address[PROT]),
        .reg_write_data(reg_write_data[PROT]),
        .reg_read_data (reg_read_data[PROT]),
        .reg_response  (reg_response[PROT]),
        .armed         (armed_protect_bb),
        .out_strobe    (out_strobe),
        .saturated     (saturated),
        .y_i           (y_i),
        .y_q           (y_q),
        .param_write   (param_write),
        .param_address (param_address),
        .param_data    (param_data),
        .bank_active   (bank_active),
        .bank_ready    (bank_ready),
        .overdrive     (overdrive),
        .range_fault   (range_fault)
    );

    // Link lock for the event log, registered so that no decode glitch crosses
    logic link_locked_bb = 1'b0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) link_locked_bb <= 1'b0;
        else        link_locked_bb <= link_status[1];
    end

    // Cycle words for the crossing
    logic        tx_valid;
    logic [1:0]  tx_cycle;
    logic [71:0] tx_word;

    tx_regroup #(.LATENCY(BRANCH_LATENCY + 1)) regroup (
        .clk_bb    (clk_bb),
        .rst_bb    (rst_bb),
        .out_strobe(out_strobe),
        .y_i       (y_i),
        .y_q       (y_q),
        .en        (en),
        .tx_valid  (tx_valid),
        .tx_cycle  (tx_cycle),
        .tx_word   (tx_word)
    );

    // Converter clock alignment and crossing
    logic [3:0]  write_address;
    logic [5:0]  phase_offset;
    logic        realign, aligned, marker_sample, marker_present, align_busy, align_failed;
    logic [6:0]  edge_step;
    logic [71:0] read_word;
    logic [1:0]  read_cycle;
    logic        crossing_running, crossing_fault;
    logic [3:0]  fill, fill_lowest, fill_highest;

    conv_clock_align alignment (
        .clk_bb          (clk_bb),
        .rst_bb          (rst_bb),
        .group_valid     (tx_valid),
        .group_phase     (tx_cycle),
        .link_up         (link_status[1]),
        .write_address   (write_address),
        .clk_conv        (clk_conv),
        .rst_conv        (rst_conv),
        .pll_lock        (obs_pll_lock),
        .phase_offset    (phase_offset),
        .realign         (realign),
        .crossing_fault  (crossing_fault),
        .pll_phasesel    (conv_phasesel),
        .pll_phasedir    (conv_phasedir),
        .pll_phasestep   (conv_phasestep),
        .pll_phaseloadreg(conv_phaseloadreg),
        .aligned         (aligned),
        .marker_sample   (marker_sample),
        .marker_present  (marker_present),
        .align_busy      (align_busy),
        .align_failed    (align_failed),
        .edge_step       (edge_step)
    );

    conv_crossing #(.START(CROSSING_START)) crossing (
        .clk_bb       (clk_bb),
        .rst_bb       (rst_bb),
        .write_address(write_address),
        .write_word   (tx_word),
        .clk_conv     (clk_conv),
        .rst_conv     (rst_conv),
        .aligned      (aligned),
        .marker_sample(marker_sample),
        .read_word    (read_word),
        .read_cycle   (read_cycle),
        .running      (crossing_running),
        .fault        (crossing_fault),
        .fill         (fill),
        .fill_lowest  (fill_lowest),
        .fill_highest (fill_highest)
    );

    // Converter link and registers
    // nextpnr hands out the two edge clocks of a bank in the order of the
    // gearing cell names. This instance name must sort before obs_receiver, so
    // that eclk_conv takes ECLK0 and eclk_obs ECLK1 of bank 3 and the two
    // right-side CLKDIVF get different inputs. Otherwise pack fails.
    logic       kill;
    logic       link_training, obs_training;
    logic [2:0] obs_branch;

    conv_link_tx conv_transmitter (
        .clk_conv     (clk_conv),
        .eclk_conv    (eclk_conv),
        .rst_conv     (rst_conv),
        .rst_gearing  (rst_gearing_conv),
        .kill         (kill),
        .read_word    (read_word),
        .read_cycle   (read_cycle),
        .link_training(link_training),
        .obs_training (obs_training),
        .obs_branch   (obs_branch),
        .conv_data    (conv_data),
        .conv_frame   (conv_frame),
        .conv_clk     (conv_clk),
        .pa_en        (pa_en)
    );

    conv_regs #(.START(CROSSING_START)) conv_registers (
        .clk_conv      (clk_conv),
        .rst_conv      (rst_conv),
        .reg_read      (reg_read[CONV]),
        .reg_write     (reg_write[CONV]),
        .reg_address   (reg_address[CONV]),
        .reg_write_data(reg_write_data[CONV]),
        .reg_read_data (reg_read_data[CONV]),
        .reg_response  (reg_response[CONV]),
        .aligned       (aligned),
        .align_failed  (align_failed),
        .align_busy    (align_busy),
        .marker_present(marker_present),
        .edge_step     (edge_step),
        .phase_offset  (phase_offset),
        .realign       (realign),
        .running       (crossing_running),
        .fault         (crossing_fault),
        .fill          (fill),
        .fill_lowest   (fill_lowest),
        .fill_highest  (fill_highest),
        .obs_branch    (obs_branch),
        .obs_training  (obs_training),
        .link_training (link_training)
    );

    // Clock monitors and trip latch
    logic        obs_stopped, obs_frequency_bad, bb_frequency_bad;
    logic [15:0] obs_count, bb_count;
    logic [12:0] trip_cause, trip_live, cause_clear;
    logic        arm, arm_allowed, arm_refused, arming, host_trip;
    logic [3:0]  arm_blockers;
    logic [15:0] cool_down_ms, cool_down_remaining;
    logic        bias_enable, bias_ready, bias_sending_on, bias_settling, bias_sending_off;
    logic        bias_on_start, bias_off_start, bias_send_off, bias_off_done;
    logic [2:0]  bias_channel;
    logic [15:0] bias_frames_sent, bias_settle_us;
    logic [8*16-1:0] bias_on_codes, bias_off_codes;

    clock_monitor monitor (
        .clk_hk           (clk_hk),
        .rst_hk           (rst_hk),
        .obs_clk          (obs_clk),
        .clk_bb           (clk_bb),
        .obs_stopped      (obs_stopped),
        .obs_frequency_bad(obs_frequency_bad),
        .bb_frequency_bad (bb_frequency_bad),
        .obs_count        (obs_count),
        .bb_count         (bb_count)
    );

    trip_latch #(.COOL_DOWN_RESET(COOL_DOWN_RESET)) protection (
        .clk_hk             (clk_hk),
        .rst_hk             (rst_hk),
        .framing_lost       (framing_lost),
        .bb_frequency_bad   (bb_frequency_bad),
        .obs_stopped        (obs_stopped),
        .obs_frequency_bad  (obs_frequency_bad),
        .bb_pll_lock        (bb_pll_lock),
        .obs_pll_lock       (obs_pll_lock),
        .crossing_fault     (crossing_fault),
        .rst_bb             (rst_bb),
        .rst_conv           (rst_conv),
        .host_trip          (host_trip),
        .overdrive          (overdrive),
        .range_fault        (range_fault),
        .arm                (arm),
        .cause_clear        (cause_clear),
        .cool_down_ms       (cool_down_ms),
        .bias_enable        (bias_enable),
        .bias_ready         (bias_ready),
        .bias_sending_off   (bias_sending_off),
        .bias_on_start      (bias_on_start),
        .bias_off_start     (bias_off_start),
        .cause              (trip_cause),
        .live               (trip_live),
        .kill               (kill),
        .armed              (armed_hk),
        .arming             (arming),
        .arm_allowed        (arm_allowed),
        .arm_blockers       (arm_blockers),
        .cool_down_remaining(cool_down_remaining)
    );

    // Gate-bias converter port
    bias_dac bias (
        .clk_hk     (clk_hk),
        .rst_hk     (rst_hk),
        .on_start   (bias_on_start),
        .off_start  (bias_off_start || bias_send_off),
        .on_codes   (bias_on_codes),
        .off_codes  (bias_off_codes),
        .settle_us  (bias_settle_us),
        .ready      (bias_ready),
        .sending_on (bias_sending_on),
        .settling   (bias_settling),
        .sending_off(bias_sending_off),
        .off_done   (bias_off_done),
        .channel    (bias_channel),
        .frames_sent(bias_frames_sent),
        .bias_sclk  (bias_sclk),
        .bias_sdi   (bias_sdi),
        .bias_sync_n(bias_sync_n)
    );

    // Event log and interrupt
    // The fit and capture events come from the LMS engine and the capture.
    logic [63:0] event_head;
    logic [10:0] event_fill, irq_level;
    logic [15:0] event_lost;
    logic [31:0] event_time;
    logic        event_pop, event_clear, event_lost_clear;
    logic [6:0]  irq_cause, irq_mask;
    logic [6:1]  irq_clear;
    logic        fit_toggle, capture_toggle;
    logic [2:0]  fit_last_branch, fit_last_status, capture_last_branch;


    event_log events (
        .clk_hk                (clk_hk),
        .rst_hk                (rst_hk),
        .bank_active_bb        (bank_active),
        .link_locked_bb        (link_locked_bb),
        .fit_toggle_lms        (fit_toggle),
        .fit_last_branch_lms   (fit_last_branch),
        .fit_last_status_lms   (fit_last_status),
        .capture_toggle_bb     (capture_toggle),
        .capture_last_branch_bb(capture_last_branch),
        .rst_bb                (rst_bb),
        .rst_conv              (rst_conv),
        .rst_obs               (rst_obs),
        .rst_lms               (rst_lms),
        .trip_cause            (trip_cause),
        .arm_accepted          (arm),
        .arm_refused           (arm_refused),
        .arm_blockers          (arm_blockers),
        .armed                 (armed_hk),
        .bias_off_done         (bias_off_done),
        .pop                   (event_pop),
        .clear                 (event_clear),
        .lost_clear            (event_lost_clear),
        .head                  (event_head),
        .fill                  (event_fill),
        .lost                  (event_lost),
        .time_low              (event_time),
        .irq_clear             (irq_clear),
        .irq_mask              (irq_mask),
        .irq_level             (irq_level),
        .irq_cause             (irq_cause),
        .host_irq_n            (host_irq_n)
    );

    hk_regs #(.BUILD_ID(BUILD_ID), .COOL_DOWN_RESET(COOL_DOWN_RESET)) hk_registers (
        .clk_hk             (clk_hk),
        .rst_hk             (rst_hk),
        .reg_read           (reg_read[HK]),
        .reg_write          (reg_write[HK]),
        .reg_address        (reg_address[HK]),
        .reg_write_data     (reg_write_data[HK]),
        .reg_read_data      (reg_read_data[HK]),
        .reg_response       (reg_response[HK]),
        .trip_cause         (trip_cause),
        .trip_live          (trip_live),
        .armed              (armed_hk),
        .arming             (arming),
        .arm_allowed        (arm_allowed),
        .arm_blockers       (arm_blockers),
        .cool_down_remaining(cool_down_remaining),
        .cause_clear        (cause_clear),
        .arm                (arm),
        .arm_refused        (arm_refused),
        .host_trip          (host_trip),
        .cool_down_ms       (cool_down_ms),
        .domain_reset       (domain_reset),
        .bb_count           (bb_count),
        .obs_count          (obs_count),
        .bias_enable        (bias_enable),
        .bias_send_off      (bias_send_off),
        .bias_settle_us     (bias_settle_us),
        .bias_on_codes      (bias_on_codes),
        .bias_off_codes     (bias_off_codes),
        .bias_ready         (bias_ready),
        .bias_sending_on    (bias_sending_on),
        .bias_settling      (bias_settling),
        .bias_sending_off   (bias_sending_off),
        .bias_channel       (bias_channel),
        .bias_frames_sent   (bias_frames_sent),
        .event_head         (event_head),
        .event_fill         (event_fill),
        .event_lost         (event_lost),
        .event_time         (event_time),
        .event_pop          (event_pop),
        .event_clear        (event_clear),
        .event_lost_clear   (event_lost_clear),
        .irq_cause          (irq_cause),
        .irq_clear          (irq_clear),
        .irq_mask           (irq_mask),
        .irq_level          (irq_level)
    );

    // Observation link receiver
    // Its gearing cells (obs_receiver.lane[l].receiver.pad_cell.gearing) sort
    // after conv_transmitter, so eclk_obs keeps ECLK1 of bank 3.
    logic        obs_valid, obs_locked;
    logic [23:0] obs_sample;

    obs_link_rx obs_receiver (
        .eclk_obs      (eclk_obs),
        .clk_obs       (clk_obs),
        .rst_obs       (rst_obs),
        .rst_gearing   (rst_gearing_obs),
        .obs_data      (obs_data),
        .reg_read      (reg_read[OBS]),
        .reg_write     (reg_write[OBS]),
        .reg_address   (reg_address[OBS]),
        .reg_write_data(reg_write_data[OBS]),
        .reg_read_data (reg_read_data[OBS]),
        .reg_response  (reg_response[OBS]),
        .obs_valid     (obs_valid),
        .obs_sample    (obs_sample),
        .obs_locked    (obs_locked)
    );

    // Observation capture
    // The snapshot address passes the branch feed registers and the snapshot
    // data comes one cycle after it, so the capture sees it two cycles late.
    logic [2:0] obs_select;
    logic       obs_select_toggle, obs_select_acknowledge, obs_select_seen;
    logic        fit_ready, fit_buffer, fit_release;
    logic [11:0] fit_address;
    logic [35:0] fit_reference;
    logic [23:0] fit_observation;
    logic [6:0]  fit_meta_address;
    logic [39:0] fit_meta;
    logic [2:0]  fit_branch;

    capture #(.COPY_LATENCY(2), .SNAPSHOT_LATENCY(2), .ANSWER_DELAY(3)) observation_capture (
        .clk_bb             (clk_bb),
        .rst_bb             (rst_bb),
        .reg_read           (reg_read[CAP]),
        .reg_write          (reg_write[CAP]),
        .reg_address        (reg_address[CAP]),
        .reg_write_data     (reg_write_data[CAP]),
        .reg_read_data      (reg_read_data[CAP]),
        .reg_response       (reg_response[CAP]),
        .la_strobe          (la_strobe),
        .la_x_i             (la_x_i),
        .la_x_q             (la_x_q),
        .la_start           (la_start),
        .seq_on             (seq_on),
        .seq_permit         (seq_permit),
        .bank_active        (bank_active),
        .armed              (armed_capture_bb),
        .host_commit_count  (host_commit_count),
        .swap_hold          (swap_hold),
        .snapshot_take      (snapshot_take),
        .snapshot_address   (snapshot_address),
        .snapshot_data      (snapshot_data),
        .copy_request       (copy_request),
        .copy_address       (copy_address),
        .copy_grant         (copy_grant),
        .param_read_data    (param_read_data),
        .obs_select         (obs_select),
        .obs_select_toggle  (obs_select_toggle),
        .obs_select_seen    (obs_select_seen),
        .capture_toggle     (capture_toggle),
        .capture_last_branch(capture_last_branch),
        .clk_obs            (clk_obs),
        .rst_obs            (rst_obs),
        .obs_valid          (obs_valid),
        .obs_sample         (obs_sample),
        .obs_locked         (obs_locked),
        .clk_lms            (clk_lms),
        .rst_lms            (rst_lms),
        .fit_ready          (fit_ready),
        .fit_buffer         (fit_buffer),
        .fit_release        (fit_release),
        .fit_address        (fit_address),
        .fit_reference      (fit_reference),
        .fit_observation    (fit_observation),
        .fit_meta_address   (fit_meta_address),
        .fit_meta           (fit_meta),
        .fit_branch         (fit_branch)
    );

    obs_select_sync select_crossing (
        .clk_conv              (clk_conv),
        .rst_conv              (rst_conv),
        .obs_select            (obs_select),
        .obs_select_toggle     (obs_select_toggle),
        .obs_select_conv       (obs_branch),
        .obs_select_acknowledge(obs_select_acknowledge)
    );

    sync_bit #(.STAGES(2)) sync_select (
        .clk(clk_bb), .rst(rst_bb), .d(obs_select_acknowledge), .q(obs_select_seen)
    );

    // LMS adaptation engine
    lms_engine engine (
        .clk_lms          (clk_lms),
        .rst_lms          (rst_lms),
        .reg_read         (reg_read[LMS]),
        .reg_write        (reg_write[LMS]),
        .reg_address      (reg_address[LMS]),
        .reg_write_data   (reg_write_data[LMS]),
        .reg_read_data    (reg_read_data[LMS]),
        .reg_response     (reg_response[LMS]),
        .fit_ready        (fit_ready),
        .fit_buffer       (fit_buffer),
        .fit_release      (fit_release),
        .fit_address      (fit_address),
        .fit_reference    (fit_reference),
        .fit_observation  (fit_observation),
        .fit_meta_address (fit_meta_address),
        .fit_meta         (fit_meta),
        .fit_branch       (fit_branch),
        .clk_bb           (clk_bb),
        .rst_bb           (rst_bb),
        .lms_param_write  (lms_param_write),
        .lms_param_address(lms_param_address),
        .lms_param_data   (lms_param_data),
        .lms_param_commit (lms_param_commit),
        .lms_refused      (lms_refused),
        .host_commit_count(host_commit_count),
        .lms_writer_up    (lms_writer_up),
        .fit_toggle       (fit_toggle),
        .fit_last_branch  (fit_last_branch),
        .fit_last_status  (fit_last_status)
    );

endmodule
