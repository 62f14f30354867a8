// ECP5 x2 gearing models
`timescale 1ns/1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);
  `include "prim_choice.svh"

  logic [9:0] history;
  real newest_time;
  logic [3:0] word;
  logic align_previous;
  int slip;
  string path;
  int start_index;
  int unsigned draws;
  real eclk_time;

  initial begin
    path = prim_instance_path();
    eclk_time = -1.0;
    history = '0;
    newest_time = -1.0;
    word = '0;
    align_previous = 0;
    slip = 0;
    draws = 0;
    start_index = prim_choose("gearing_phase", path, 2, draws);
    draws++;
  end

  // Pick the start phase when the reset ends, which is fixed only while ECLK is stopped
  always @(posedge ECLK or negedge ECLK) eclk_time = $realtime;

  always @(negedge RST) begin
    if (eclk_time >= 0.0 && $realtime - eclk_time < 3.0) begin
      start_index = prim_choose("gearing_phase", path, 2, draws);
      draws++;
    end else begin
      start_index = 0;
    end
  end

  // Sample D on both ECLK edges, newest bit in history[0]
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST === 1'b1) begin
      history <= '0;
    end else begin
      history <= {history[8:0], D};
      newest_time <= $realtime;
    end
  end

  // Present the four bits that arrived before this SCLK edge, Q0 the oldest
  always @(posedge SCLK or posedge RST) begin
    int skip;
    if (RST === 1'b1) begin
      word <= '0;
      slip = 0;
      align_previous = ALIGNWD;
    end else begin
      if (ALIGNWD === 1'b1 && align_previous !== 1'b1) slip = (slip + 1) % 4;
      align_previous = ALIGNWD;
      skip = (newest_time == $realtime) ? 1 : 0;
      for (int j = 0; j < 4; j++) word[j] <= history[skip + slip + 2 * start_index + 3 - j];
    end
  end

  assign {Q3, Q2, Q1, Q0} = word;
endmodule

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);
  `include "prim_choice.svh"

  logic [3:0] loaded;
  real loaded_time;
  int unsigned load_count;
  int unsigned taken_count;
  logic [3:0] shifting;
  int slot;
  logic out;
  logic [2:0] line;
  logic next_bit;
  string path;
  int start_index;
  int unsigned draws;
  real eclk_time;

  initial begin
    path = prim_instance_path();
    eclk_time = -1.0;
    line = '0;
    draws = 0;
    start_index = prim_choose("gearing_phase", path, 2, draws);
    draws++;
    loaded = '0;
    loaded_time = 0.0;
    load_count = 0;
    taken_count = 0;
    shifting = '0;
    slot = 4;
    out = 0;
  end

  // Load the word on SCLK
  always @(posedge SCLK) begin
    loaded <= {D3, D2, D1, D0};
    loaded_time <= $realtime;
    load_count <= load_count + 1;
  end

  // Pick the start phase when the reset ends, which is fixed only while ECLK
  // is stopped. Phase 1 sends every word one ECLK cycle later.
  always @(posedge ECLK or negedge ECLK) eclk_time = $realtime;

  always @(negedge RST) begin
    if (eclk_time >= 0.0 && $realtime - eclk_time < 3.0) begin
      start_index = prim_choose("gearing_phase", path, 2, draws);
      draws++;
    end else begin
      start_index = 0;
    end
  end

  // Send D0 on the first ECLK rising edge after the load, then one bit per ECLK edge
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST === 1'b1) begin
      out <= 0;
      line <= '0;
      slot = 4;
      taken_count = load_count;
    end else begin
      if (ECLK === 1'b1 && taken_count != load_count && loaded_time < $realtime) begin
        shifting = loaded;
        taken_count = load_count;
        slot = 0;
        next_bit = shifting[0];
      end else if (slot < 3) begin
        slot++;
        next_bit = shifting[slot];
      end else begin
        slot = 4;
        next_bit = 0;
      end
      line <= {line[1:0], next_bit};
      out <= start_index == 0 ? next_bit : line[1];
    end
  end

  assign Q = out;
endmodule
