# ECP5 primitive models

These are behavioural models of the ECP5 clocking and I/O primitives that the link design instantiates. They are for simulation only. Synthesis uses the yosys ECP5 cell library, and every model has exactly the module name, port names and parameter names of its yosys declaration, so the same RTL instance binds to either. `check_ports.py` compares the two.

Every model file sets `timescale 1ns/1ps`. The models use real-valued delays and need Verilator 5 with `--timing` or Icarus with `-g2012`.

| File | Modules |
|---|---|
| `ehxplll.sv` | EHXPLLL |
| `clkdivf.sv` | CLKDIVF |
| `clock_gates.sv` | ECLKSYNCB, DCCA, ECLKBRIDGECS |
| `gearing.sv` | IDDRX2F, ODDRX2F |
| `delay.sv` | DELAYF, DELAYG |
| `prim_choice.svh` | start-edge choice, included by the PLL and divider models |

## Using the models

Add the five model files to your testbench file list and `tb/prims` to the include path. With Verilator, pass `--timescale 1ns/1ps` so that RTL files without a timescale get the same one, and `-Wno-lint -Wno-style`, because the models use blocking assignments in edge-triggered processes on purpose.

A design clock built from these models starts in one of several phases, exactly as the silicon does. You choose the phase of each instance with a plusarg, or let a seed draw it. The instance path is the one `%m` prints, for example `tb.dut.u_conv_clock.u_pll`.

| Plusarg | Effect |
|---|---|
| `+pll_phase_<path>=k` | PLL locks on CLKI edge k of CLKI_DIV, on every lock |
| `+clkdiv_phase_<path>=k` | CLKDIVF output first rises on CLKI rising edge 1 + k after every reset (k is 0 or 1) |
| `+gearing_phase_<path>=k` | IDDRX2F or ODDRX2F starts in phase k (0 or 1) after a reset that ends while ECLK runs, and at power-up |
| `+prim_seed=s` | every instance without its own plusarg draws its index from s, its path and the number of the lock or reset |
| `+pll_lock_ns=n`, `+pll_lock_ns_<path>=n` | PLL lock time in ns (default 5000) |
| `+delay_tap_ps=n` | DELAYF and DELAYG tap delay in ps (default 25) |

Without a plusarg or a seed every index is 0. A given seed gives the same choices in both simulators. The PLL prints the edge it locks on, and `start_index` in each PLL and divider instance holds the current choice.

## EHXPLLL

The model measures the CLKI period and runs a VCO of period T_VCO = T_CLKI × CLKI_DIV / (CLKFB_DIV × DIV_fb), where DIV_fb is the divider of the output named by FEEDBK_PATH (CLKOP, CLKOS, CLKOS2, CLKOS3 or their INT_ forms). Each output runs at T_VCO × CLKOx_DIV with a 50 % duty cycle. The CLKFB port is not used, and the feedback is taken as the named output with no delay.

Every CLKI_DIV-th CLKI rising edge is a reference edge. At each one the VCO phase is set so that a feedback divider edge falls exactly on it, and the VCO period is measured again from the last reference interval. The outputs therefore follow a drifting input with no phase error. The input divider starts on one of the first CLKI_DIV edges, chosen as above, which gives CLKI_DIV possible output phases whenever an output is not an integer multiple of the input. For the converter PLL (184.32 MHz in, CLKI_DIV 3, CLKFB_DIV 4, CLKOP_DIV 3) these are three CLKOP phases 1.356 ns apart, and a CLKDIVF by 2 after it doubles them to six.

LOCK rises at the first reference edge after the lock time, counted from the first CLKI edge. When no CLKI edge arrives for 4.5 input periods, LOCK falls within two more periods and the outputs keep running at the last frequency, as the VCO of a real PLL does. The next CLKI edge starts a new acquisition with a new start edge. RST clears LOCK and holds every output low only when PLLRST_ENA is "ENABLED", and STDBY does the same only when STDBY_ENABLE is "ENABLED". Outputs whose CLKOx_ENABLE is not "ENABLED" stay low. ENCLKOx are ignored.

The static phase of an output is CPHASE + FPHASE/8 VCO periods, counted against the feedback output, which is the convention of the Project Trellis PLL calculator.

### Dynamic phase

The phase ports act only when DPHASE_SOURCE is "ENABLED".

| Port | Use |
|---|---|
| PHASESEL[1:0] | 00 CLKOS, 01 CLKOS2, 10 CLKOS3, 11 CLKOP |
| PHASEDIR | 0 delays the output, 1 advances it |
| PHASESTEP | each falling edge moves the selected output by T_VCO/8 (169.5 ps at 737.28 MHz) |
| PHASELOADREG | each falling edge returns the selected output to its static phase |

PHASESTEP must be high for at least 5 ns and PHASELOADREG for at least 10 ns, and PHASESEL and PHASEDIR must be stable for 5 ns before the falling edge. A shorter pulse is ignored. Every violation is printed and counted in `protocol_errors`. The other outputs keep their phase. If you step the feedback output, the loop pulls the VCO back at the next reference edge, so the feedback output stays aligned to CLKI and every other output moves one step the other way. RST clears all steps.

The step size and the pulse rules follow the port comments that the Project Trellis `ecppll` tool writes with `--dynamic`. The sysCLOCK usage guide itself was not available, and what PHASELOADREG loads is a modelling choice.

## Edge clocks and dividers

ECLKSYNCB passes ECLKI while STOP is low. Its gate follows STOP only while ECLKI is low, so no runt pulse appears. DCCA does the same with CE active high, and ECLKBRIDGECS is a plain multiplexer.

CLKDIVF divides by 2 for DIV "2.0" and by 3.5 for DIV "3.5" (high for two CLKI periods, low for one and a half). RST holds CDIVX low. After RST falls, CDIVX first rises on CLKI rising edge 1 or 2, chosen as above. Each rising edge of ALIGNWD, sampled on CLKI, holds CDIVX for one extra CLKI period, which moves the divided clock by one CLKI period.

## Gearing

IDDRX2F samples D on both ECLK edges. On each SCLK rising edge it presents the four bits that arrived before that edge, Q0 the oldest and Q3 the newest. Each rising edge of ALIGNWD, sampled on SCLK, moves the word boundary one bit earlier in the stream, and four pulses return it to where it started.

ODDRX2F loads D0 to D3 on the SCLK rising edge and sends D0 from the next ECLK rising edge, then D1, D2 and D3 on the following ECLK edges. A bit is sent on every ECLK edge, and the output is low when no word is waiting. RST holds Q low in both models.

Each gearing cell starts in one of two phases, as the device does when its reset ends on an arbitrary edge-clock cycle. In phase 1 an ODDRX2F sends every word one ECLK cycle (two bits) later, and an IDDRX2F presents the word two bits earlier in the stream. The phase is drawn at power-up and whenever RST falls while ECLK has had an edge in the last 3 ns. When RST falls while ECLK is stopped (the ECLKSYNCB held by STOP), the cell starts in phase 0, so every cell of a stopped edge clock starts in step.

Sample times are compared, not the order of events inside one time step, so the word boundary is the same in both simulators.

## Input delays

DELAYF delays A by code × 25 ps as a transport delay. The code starts at DEL_VALUE in the "USER_DEFINED" mode and at 0 in the other modes, and runs from 0 to 127. LOADN low reloads the starting code. Each rising edge of MOVE adds one tap when DIRECTION is 0 and removes one when it is 1. CFLAG is high when the code is at the end that DIRECTION points to, and a move past that end is ignored. DELAYG is the fixed form. The 25 ps tap is an assumed figure, and you can change it with `+delay_tap_ps`.

## Tests

`run_tests.sh` checks the cell declarations and runs every testbench in `test/` in both simulators. It also checks that a wrong expected CLKOP ratio makes the PLL test fail, that the old gearing start makes `tb_start` fail, and that a seed gives the same start edges in both simulators. `tb_start` also reads `rtl/clocks.sv`, `rtl/sync_bit.sv` and `rtl/reset_sync.sv`. It prints "N passed, N failed" last and exits non-zero on any failure. Build output goes to `build/prims`.

| Testbench | Checks |
|---|---|
| `tb_pll` | output periods, lock time, static phase, steps on each PHASESEL value, short-pulse refusal, PHASELOADREG, stepping the feedback output, loss and return of CLKI, RST, 300 ppm drift |
| `tb_phase` | three forced PLL start edges and six forced divider phases 1.356 ns apart, PHASESTEP ignored without DPHASE_SOURCE, seeded choices |
| `tb_gearing` | CLKDIVF period, start, slip and DIV 3.5, ODDRX2F to IDDRX2F loopback at 491.52 Mb/s, bit order, receive slips, ECLKSYNCB STOP, gearing reset |
| `tb_delay` | DELAYF and DELAYG delays, moves, reload, CFLAG at both ends |
| `tb_start` | 40 PLL locks at shifted clock phases through the design's `gearing_start`: 18 ODDRX2F and four IDDRX2F in step and the same load-to-pin latency after every lock; with `+legacy` (gearing reset released with the clock running) it must fail |

The models have no jitter, no duty-cycle error and no setup or hold checks on the data paths. The PLL loop settles at every reference edge, so it shows no acquisition transient beyond the lock time.
