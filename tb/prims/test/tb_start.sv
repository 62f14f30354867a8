// Gearing start over many PLL locks
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */

module tb_start;
  `include "check.svh"

  localparam real EDGE_PERIOD = 1000.0 / 245.76;
  localparam real HK_PERIOD = 40.0;
  localparam int  LANES = 18;
  localparam int  STARTS = 40;

  // The old arrangement releases the gearing reset with the divided clock running
  bit legacy;

  logic edge_source = 0;
  logic clk_hk = 0;
  logic rst_hk = 1;
  logic pll_lock = 0;
  real  edge_offset = 0.0;

  initial begin
    real next_edge;
    next_edge = 5.0;
    forever begin
      #(next_edge - $realtime);
      edge_source = 1;
      next_edge = next_edge + EDGE_PERIOD / 2.0;
      #(next_edge - $realtime);
      edge_source = 0;
      next_edge = next_edge + EDGE_PERIOD / 2.0 + edge_offset;
      edge_offset = 0.0;
    end
  end

  always #(HK_PERIOD / 2.0) clk_hk = ~clk_hk;

  // Start sequence under test, or the old fixed levels
  logic start_stop, start_reset, start_ready;
  logic stop, divider_reset, gearing_reset;
  logic domain_reset;

  gearing_start u_start (
    .clk_hk     (clk_hk),
    .rst_hk     (rst_hk),
    .pll_lock   (pll_lock),
    .eclk_stop  (start_stop),
    .gearing_rst(start_reset),
    .ready      (start_ready)
  );

  wire eclk, sclk;

  assign stop          = legacy ? 1'b0 : start_stop;
  assign divider_reset = legacy ? 1'b0 : start_reset;
  assign gearing_reset = legacy ? domain_reset : start_reset;

  ECLKSYNCB u_sync (.ECLKI(edge_source), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // The domain reset leaves on the divided clock, as a reset synchronizer does
  logic [1:0] domain_stage = 2'b11;

  always @(posedge sclk or negedge pll_lock or negedge start_ready) begin
    if (!pll_lock || (!legacy && !start_ready)) domain_stage <= 2'b11;
    else                                       domain_stage <= {domain_stage[0], 1'b0};
  end

  assign domain_reset = domain_stage[1];

  // Every lane sends one high bit, the first of word 8, in every 16 words
  logic [3:0] count = 0;
  logic [3:0] word;
  wire  [LANES-1:0] lane;

  always @(posedge sclk) count <= domain_reset ? 4'd0 : count + 4'd1;

  assign word = count == 4'd8 ? 4'b1000 : 4'b0000;

  for (genvar l = 0; l < LANES; l++) begin : out_lane
    ODDRX2F u_oddr (
      .SCLK(sclk), .ECLK(eclk), .RST(gearing_reset),
      .D0(word[3]), .D1(word[2]), .D2(word[1]), .D3(word[0]),
      .Q(lane[l])
    );
  end

  // Four receivers of lane 0 on the same clocks
  wire [3:0][3:0] received;

  for (genvar r = 0; r < 4; r++) begin : in_lane
    IDDRX2F u_iddr (
      .D(lane[0]), .SCLK(sclk), .ECLK(eclk), .RST(gearing_reset), .ALIGNWD(1'b0),
      .Q0(received[r][3]), .Q1(received[r][2]), .Q2(received[r][1]), .Q3(received[r][0])
    );
  end

  // Watch the lanes and the time from a word load to its first bit
  int   lane_splits, receiver_splits;
  real  load_time [16];
  real  latency, latency_first;
  bit   latency_seen, latency_moved;

  always @(posedge sclk) if (!domain_reset) load_time[count] = $realtime;

  always @(posedge eclk or negedge eclk) begin
    #0.5;
    if (!domain_reset && pll_lock && (lane !== {LANES{1'b0}}) && (lane !== {LANES{1'b1}}))
      lane_splits++;
  end

  always @(posedge sclk) begin
    #0.5;
    if (!domain_reset && pll_lock)
      for (int r = 1; r < 4; r++)
        if (received[r] !== received[0]) receiver_splits++;
  end

  // Time the high bit from the load of its word
  always @(posedge lane[0]) begin
    if (!domain_reset && pll_lock) begin
      latency = $realtime - load_time[4'd8];
      if (!latency_seen) latency_first = latency;
      else if (latency > latency_first + 0.01 || latency < latency_first - 0.01) latency_moved = 1;
      latency_seen = 1;
    end
  end

  // Lock and unlock the PLL many times, each at another phase of its output
  int starts_split, starts_latency;
  real start_latency [STARTS];

  initial begin
    int unsigned seed;
    legacy = $test$plusargs("legacy");
    seed = 1;
    void'($value$plusargs("prim_seed=%d", seed));
    $display("tb_start: %0d locks, %s start", STARTS, legacy ? "old" : "sequenced");
    #100 rst_hk = 0;
    starts_split = 0;
    starts_latency = 0;
    for (int n = 0; n < STARTS; n++) begin
      lane_splits = 0;
      receiver_splits = 0;
      latency_seen = 0;
      latency_moved = 0;
      seed = seed * 32'd1103515245 + 32'd12345;
      edge_offset = 0.1 * ((seed >> 16) % 20);
      seed = seed * 32'd1103515245 + 32'd12345;
      #(200.0 + ((seed >> 16) % 97));
      pll_lock = 1;
      wait (!domain_reset);
      #600;
      if (lane_splits != 0 || receiver_splits != 0) starts_split++;
      start_latency[n] = latency_first;
      if (!latency_seen || latency_moved) starts_latency++;
      if (n > 0 && latency_seen && (start_latency[n] > start_latency[0] + 0.01 ||
                                    start_latency[n] < start_latency[0] - 0.01))
        starts_latency++;
      $display("start %0d: lanes split %0d times, receivers %0d times, latency %0.3f ns", n, lane_splits,
               receiver_splits, latency_first);
      pll_lock = 0;
      #300;
    end
    check(starts_split == 0, $sformatf("18 output lanes and 4 receivers in step after every lock (%0d of %0d starts split)",
                                       starts_split, STARTS));
    check(starts_latency == 0, $sformatf("same load-to-pin latency after every lock (%0d of %0d starts differ)",
                                         starts_latency, STARTS));
    finish_checks();
  end
endmodule
