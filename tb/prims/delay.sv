// ECP5 input delay models
// Plusargs: +delay_tap_ps=n sets the tap delay for every instance (default 25).
`timescale 1ns/1ps
/* verilator lint_off ZERODLY */

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  localparam int LAST_TAP = 127;

  real tap_ns;
  int code;
  int initial_code;
  logic delayed;

  // Only the user-defined mode has a code of its own; the others start at zero
  initial begin
    int tap_ps;
    tap_ps = 25;
    void'($value$plusargs("delay_tap_ps=%d", tap_ps));
    tap_ns = tap_ps / 1000.0;
    initial_code = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
    if (initial_code < 0) initial_code = 0;
    if (initial_code > LAST_TAP) initial_code = LAST_TAP;
    code = initial_code;
    delayed = 0;
  end

  // Reload while LOADN is low, step on each MOVE rising edge, DIRECTION 0 adds delay
  always @(negedge LOADN or posedge MOVE) begin
    if (LOADN === 1'b0) code = initial_code;
    else if (MOVE === 1'b1) begin
      if (DIRECTION === 1'b0 && code < LAST_TAP) code++;
      else if (DIRECTION === 1'b1 && code > 0) code--;
    end
  end

  // Transport delay keeps every pulse
  // Each change is queued with its due time and applied by a process of its
  // own, because a delayed assignment holds its process in Verilator and
  // drops the changes that come during the delay.
  localparam int QUEUE = 64;

  real  change_time [QUEUE];
  logic change_value [QUEUE];
  int   changes = 0;

  always @(A) begin
    change_time[changes % QUEUE] = $realtime + code * tap_ns;
    change_value[changes % QUEUE] = A;
    changes++;
  end

  initial begin
    int applied;
    applied = 0;
    forever begin
      wait (changes > applied);
      if (change_time[applied % QUEUE] > $realtime) #(change_time[applied % QUEUE] - $realtime);
      delayed = change_value[applied % QUEUE];
      applied++;
    end
  end

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b0) ? (code == LAST_TAP) : (code == 0);
endmodule

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);
  real delay_ns;
  logic delayed;

  initial begin
    int tap_ps;
    tap_ps = 25;
    void'($value$plusargs("delay_tap_ps=%d", tap_ps));
    delay_ns = ((DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0) * tap_ps / 1000.0;
    delayed = 0;
  end

  always @(A) delayed <= #(delay_ns) A;

  assign Z = delayed;
endmodule
