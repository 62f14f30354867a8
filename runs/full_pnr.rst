Whole-design place and route
============================

These runs place and route the whole image (eight branches, receiver,
lookahead, sequencer, crossing, converter transmitter, register bus and trip
latch, with every pin of the pin plan) on the LFE5U-85F, speed grade 8,
CABGA381, with nextpnr-ecp5 0.11.1 and ``--placer static``, seed 1. Capture,
alignment and the LMS engine are not in the design of these runs. Each run was
made on the netlist of the RTL as it stood, from ``make pnr SEED=1`` or the
same nextpnr command by hand (runs A to C), and each fix below went into the
next run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change before the run
     - Router
     - ``clk_bb`` MHz
     - ``clk_conv`` MHz
     - Worst ``clk_bb`` path
   * - A
     - First whole design (six-pole branches)
     - router1
     - 60.2 (placer estimate)
     - 141.4 (estimate)
     - Not reported. Routing made no progress after 25 minutes and was stopped
   * - B
     - Eight-pole branches
     - router2
     - 88.20
     - 167.36
     - ``rst_bb`` used as data in each branch's strobe gating, merged by
       synthesis into one LUT that fed all eight branches
   * - C
     - Registered feed of sample, controls and reset next to every branch
     - router2
     - 79.50
     - 145.92
     - Register read: slice address flop, bb register decode, branch
       read-back mux and back to the slice in one cycle, across the device
   * - D
     - Request register in the bb register file, slice answer after 3 cycles
     - router2
     - 96.16
     - 161.47
     - Address decode (range compares on carry chains) into the lane-tap
       write enables in the receiver
   * - E
     - Decode and write-commit stages, slice answer after 4 cycles
     - router2
     - 86.66
     - 154.27
     - ``rst_bb`` release on general routing, 10.86 ns from the reset flop
       to a flop on the far side of the device
   * - F
     - ``rst_bb`` through a DCCA onto a global network, select stage for the
       lane and branch fields, answer after 5 cycles
     - router2
     - 101.45
     - 149.10
     - Parameter write address: the eight branches' write-address flops
       were merged by synthesis, so one flop drove every branch's RAM
   * - G
     - Separate feed copies of each branch's parameter port, branch reset
       from the per-branch feed flop
     - router2
     - 97.48
     - 149.72
     - The per-branch reset flop, placed away from its branch, into the
       write-enable gating of the fabric parameter registers
   * - H
     - Branches take the global ``rst_bb`` again (seeds 1 and 2)
     - router2
     - 116.31, 111.10
     - 125.38, 165.59
     - Parameter read-back: block RAM clock-to-output (4.26 ns) straight into
       the eight-way read mux of the register file

   * - I
     - Parameter read-back registered next to each branch, answer after 6
       cycles (commit d3c8a02, seeds 1 to 4)
     - router2
     - 123.49, 94.21, 115.39, 114.52
     - 146.03, 154.77, 154.37, not read
     - Seed 1 meets every clock. Seed 2: the regrouping strobe, an AND of
       the eight branch output strobes, into 256 register enables across the
       device. Seed 3: the synchronized arm level into the sequencer's
       eligibility logic, 3.7 ns of route

   * - J
     - First word after training on its fixed bits, crossing start 6
       (commit e688be0, the committed state, seeds 1 to 4)
     - router2
     - 111.19, 105.72, 117.10, 118.88
     - 151.77, 175.10, 168.75, 158.13
     - Inside the branch units: the slot select of a state lane (3.8 ns of
       route across 20 rows of the spread-out branch), and multiplier
       outputs into the adder tree (4.6 ns of route)

   * - L
     - Enables in the I/O output registers, 36-tap output delays, gearing
       start, crossing stop at a ``clk_bb`` reset, idle group strobes, bb
       register file ports for the claim and the copy
     - router2
     - 91.56
     - 157.65
     - ``bb_registers.select_address`` to ``param_data``, 10.92 ns in 23
       steps, through the held parameter write
   * - M
     - The send of the held parameter write depends on flops only
     - router2
     - 93.29
     - 150.85
     - ``receiver.raw_phase`` through the count of lanes in training,
       10.72 ns in 25 steps
   * - N
     - Lane count registered before the frame decode
     - router2
     - 101.92
     - 151.98
     - ``receiver.lane[1].receiver.aligned`` through the 16-lane adder
       chain, 9.81 ns in 33 steps
   * - O
     - Any lane in training instead of a count
     - router2
     - 117.08
     - 156.89
     - ``branch[1].unit.model.lane_b.slot`` to its multiplier, 8.54 ns, as
       in run J

Router1, the default, made no progress on the 135,309 arcs of run A, so the
flow uses router2, which routes the design in about five minutes. A whole run
takes 15 to 20 minutes.

Run B showed why the out-of-context closure of each unit did not carry over.
Every branch gated its strobe with ``rst_bb``, synthesis merged the eight
identical gates into one, and the result drove the multiplier inputs of all
eight branches from a single LUT. Run C gave every branch its own registered
copy of the sample, the controls and the reset (kept apart with ``keep``),
which added one cycle to the branch path.

Runs C and D were register-bus paths. The slice that hands a host access to
the bb register file is placed near the housekeeping logic, the register file
near the receiver, and the branch read-back in the middle. The fix pipelines
the register file (request, decode, answer and write-commit stages) and lets
the slice take its answer ``ANSWER_DELAY`` cycles after the strobe, four for
the bb slice. The master reads the answer at least 120 ns after the
acknowledge, against 33 ns for four bb cycles.

.. code-block:: text

   run E, seed 1
   Info:   clk-to-q  0.40  0.40 Source alignment.rst_bb_TRELLIS_FF_Q.Q
   Info:    routing  10.86  11.25 Net rst_bb (94,31) -> (17,30)
   Info:      setup  0.29  11.54 Source bb_registers.in_lane_offset_..._TRELLIS_FF_Q.LSR

Runs L to O were made on the RTL of commit e688be0 with the link and output
fixes that went into commit 92e440f, so their branch units are those of run
J. Each observation lane had a DELAYG at tap 0, which the observation
receiver's DELAYF has since replaced. The first attempt did not pack. With a
delay cell in every converter lane, nextpnr made those I/O cells before the
observation lanes, gave ``eclk_obs`` ECLK0 of bank 3, and stopped:

.. code-block:: text

   ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

A delay cell in the observation lanes restores the order, because nextpnr
then makes both kinds of I/O cell in the same pass. Run L routed, and its log
and bitstream show the enables in their I/O cells and the output delays:

.. code-block:: text

   Info: IOLOGIC component pa_en_TRELLIS_FF_Q connected to PIO Bel X76/Y0/PIOB
   ... one line for each of the eight enables
   17 x  word: IOLOGICA.DELAY.DEL_VALUE 0100100, IOLOGICA.DELAY.OUTDEL ENABLED
    1 x  IOLOGICC.DELAY.OUTDEL ENABLED (frame lane, tap 0)
    8 x  OUTREG.OUTREGMODE FF in the top-bank PIC tiles of pa_en

In run L the held parameter write of the bb register file let the response
decode steer the send register. The send now waits for a registered copy of
the accept, and out of context the register file then reached 187.48 MHz
against 163.84 MHz (worst path ``select_address`` to ``held_data``,
5.33 ns). Runs M and N found the next path in the receiver, where a count of
the data lanes that carry the training word told a training group from an
empty symbol start. The receiver now only asks whether any lane carries the
training nibbles, registered one cycle before the decode. In run O every
other clock met, and the worst ``clk_bb`` path is back inside the branch
units. The design used 28,962 LUT4 and 25,341 flops, and the eight enable
registers and the 17 output delays were in their I/O cells, as in run L.

In run I, seed 1, the eight branches filled the middle rows, the receiver
and the bb register file sat at the left, the crossing and the transmitter at
the right. ``runs/placement.png`` now shows a later run (see run Z).

Hold
----

nextpnr reports no hold slack, so ``scripts/timing_post_route.py`` computes
it from the routed delays and the Trellis speed-8 cell tables, with an
assumed global clock skew of 0.3 ns. In run D every domain had a worst hold
slack of 0.059 to 0.061 ns (``obs_clk`` 0.169 ns), and no crossing into a
register other than a synchronizer or a guarded bundle was found among 449
crossing endpoints. The worst bundle delay was 2.09 ns against 8.14 ns.

Run J shows the limit that is left. In the whole device the placer spreads
each branch over about 25 rows, so the routes inside a branch are longer than
out of context, where the branch met 169 to 174 MHz. The branch needs more
margin of its own: a copy of the slot select per lane stage, and the
multiplier output registers used so that the first adder stage starts from a
flop. Runs H to J pass hold, with a worst slack of 0.059 ns at the assumed 0.3 ns
skew, and no crossing into an unsynchronized register. Run O passes hold
with the same worst slack (44,250 ``clk_bb`` endpoints), but the crossing
check fails in each of runs L to O. It reports 37 registers reached from
``clk_hk`` without a synchronizer: the 17 baseband IDDRX2F, the 18 converter
ODDRX2F and the 2 observation cells, whose reset now comes from the
``clk_hk`` gearing start (``clock_tree.start_*.gearing_rst``). That reset is
released while the edge clock is stopped, so it needs no synchronizer, but
the check does not yet accept it as a start-sequence crossing.

.. code-block:: text

   run J, seed 2
   Info:   clk-to-q  0.58  0.58 Source branch[1].unit.corrector.multiplier_ai.multiplier.P1
   Info:    routing  4.57  5.15 Net branch[1].unit.corrector.product_ai[1] (70,58) -> (68,59)
   ERROR: Max frequency for clock '$glbnet$clk_bb': 105.72 MHz (FAIL at 122.94 MHz)

Runs P and Q, every unit in the design
--------------------------------------

Run P placed and routed the first netlist with every unit in it
(commit 55a3b03: observation receiver, capture, LMS engine, bank claim,
protection file, event log, gate-bias port), four seeds side by side with
``make pnr SEED=n NOSYNTH=1``. Run Q did the same for commit e21e026, which
adds the registered protection bus and the 3.85 times faster engine front.

.. list-table::
   :header-rows: 1

   * - Run, seed
     - LUT4 (synthesis)
     - ``clk_bb``
     - ``clk_conv``
     - ``clk_obs``
     - ``clk_lms``
     - Outcome
   * - P, 4
     - 58,267 (69.7 %)
     - 76.63
     - 158.53
     - 107.47
     - 72.28
     - Routed. Hold met (worst slack 0.059 ns at the assumed 0.3 ns skew)
   * - P, 1 to 3
     - 58,267
     - 75.1, 79.6, 75.3
     - 110.4, 149.2, 106.8
     - 102.9, 87.2, 100.3
     - 65.0, 67.8, 62.6
     - Placed (estimates shown). The router did not converge: its overused
       wires fell and then rose again to 8,500 to 13,000, and the runs were
       stopped 70 minutes after their start
   * - Q, 1 to 4
     - 63,664 (76.1 %)
     - 90.1, 84.4, 81.6, 87.0
     - 104.7, 111.3, 159.7, 115.1
     - 100.8, 100.9, 121.3, 109.8
     - 69.7, 65.1, 71.7, 64.2
     - Placed (estimates shown). The router diverged (overused wires 15,000
       to 20,700 and rising) and the runs were stopped an hour after their
       start

The worst ``clk_bb`` path of run P, seed 4, ran from the protection slice's
request toggle through the write decode of the protection file into the
clear enables of the monitors: 13.05 ns, of which 11.03 ns was route. The
protection file now registers its bus before the decode (commit cd5e486),
which run Q carries. The placement of run P, seed 4, showed the cause of
the congestion: the LMS engine
takes 24,614 cells and fills the lower right of the device, against the
converter pins, the protection file takes 9,452 cells at the upper right,
and the eight branches are pressed into the left half. With 70 to 76
percent of the LUTs in use the router cannot settle.

.. code-block:: text

   run P, seed 4
   Info:      setup  0.00 13.05 Source protect_registers.branch_kind_..._TRELLIS_FF_Q.CE
   Info: 2.02 ns logic, 11.03 ns routing
   ERROR: Max frequency for clock '$glbnet$clk_bb': 76.63 MHz (FAIL at 122.94 MHz)
   PASS  hold clk_bb  worst slack 0.059 ns over 61230 endpoints

The crossing check of run P, seed 4, reported 235 registers reached without a
recognised synchronizer. The check now names the handshake bundles of the
new units (crossing rows 23, 25, 29, 32, 34, 35, 38 and 39 of the clocking
plan), the gearing start resets and the event log's reset catch, and
separates four real faults: bundle registers that a reset of their own side
cleared while the other side could still read them. Those registers are now
kept out of the reset. On the run P netlist the new check reports 14
unsynchronized endpoints (the four faults), and on a packed netlist of the
fixed RTL none. A routed run of the fixed RTL was not made.

The next fixes are area, so that the design routes: the LMS engine (about
23,000 LUT4 against an estimate of 6,000) and the protection monitors, then
placement regions that keep the engine away from the converter side.

Late path groups of run P
-------------------------

nextpnr names only the worst path of each clock, so one fix a run was all
that a report could show. ``scripts/timing_post_route.py`` now keeps the
4,000 latest same-clock arrivals of every domain, each with the RTL line of
its launching and capturing cell, and ``scripts/setup_groups.py`` groups those
that arrive after the period by line pair. The arrival is taken from the
routed delays and the Trellis speed-8 tables and leaves out the setup time, so
it sits slightly below nextpnr's path delay (the worst entry equals nextpnr's
13.05 ns). The routed design of run P, seed 4, was read back into nextpnr
with ``--no-pack --no-place --no-route`` and checked again::

   clk_bb: period 8.14 ns, 2546 endpoints arrive after 8.14 ns
     640   11.74 ns  rtl/reg_slice.sv:48 -> rtl/protect_overdrive.sv:43
     576   13.05 ns  rtl/reg_slice.sv:48 -> rtl/protect_monitor.sv:211
     350    9.78 ns  rtl/toggle_ack.sv:58 -> rtl/protect_overdrive.sv:76
     304   11.42 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:125
     226   11.46 ns  rtl/reg_slice.sv:48 -> rtl/capture_regs.sv:113
      71    9.54 ns  rtl/reg_slice.sv:48 -> rtl/protect_regs.sv:220
      44    9.35 ns  rtl/branch_lane.sv:82 -> rtl/branch_multiplier.sv:21
      32    9.32 ns  rtl/sync_bit.sv:18 -> rtl/capture_bb.sv:282
      30   10.40 ns  rtl/bb_regs.sv:139 -> rtl/bb_regs.sv:317
      23   12.13 ns  rtl/capture_bb.sv:120 -> rtl/capture_bb.sv:535
      22    8.91 ns  rtl/txcomp_top.sv:347 -> rtl/branch_banks.sv:114
      14   12.60 ns  rtl/capture_bb.sv:120 -> rtl/capture_bb.sv:398
   clk_conv: period 8.14 ns, 0 endpoints arrive after 8.14 ns
   clk_lms: period 16.28 ns, 0 endpoints arrive after 16.28 ns
   clk_obs: period 10.85 ns, 0 endpoints arrive after 10.85 ns

Three kinds of path make up the list. The register slices of the protection
file and the capture decode their bus where it lands, and the bus comes from
the host side of the device (the protection file has registered its bus
since commit cd5e486, the capture had not). The capture's schedule decides
its step from a flop in the same cycle as the strobe and fans that decision
out to the fill, meta and snapshot logic and to all eight branches. The
branch units' own paths (a multiplier output into the state lane's shifter,
the power sum into the heating shift) are 5.5 ns out of context but reach 9
to 11.4 ns here, because the placer spreads each branch over the device.

Run T, smaller engine and protection file
-----------------------------------------

Run T placed and routed commit 399ec4c on four seeds side by side (``make pnr
SEED=n NOSYNTH=1``). Against run Q it carries the engine that is 7,400 LUT4
smaller (``runs/engine_area.rst``), the protection file at half its size, the
capture that decides each schedule step a cycle ahead and registers its bus,
and the engine's drop of a fit whose buffer a ``clk_bb`` reset freed.
Synthesis gave 52,707 LUT4 (63.0 percent), 41,173 FF, 88 DP16KD and 100
MULT18X18D, against 63,664 LUT4 in run Q. nextpnr packed 58,891
TRELLIS_COMB (70 percent).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_bb``
     - ``clk_conv``
     - ``clk_obs``
     - ``clk_lms``
     - Outcome
   * - 4
     - 91.74
     - 132.28
     - 106.53
     - 70.37
     - Routed in 1,011 s of router2. Hold met in every domain (worst
       slack 0.059 ns at the assumed 0.3 ns skew)
   * - 1, 2, 3
     - 87.1, 83.9, 78.8 (placer estimates)
     - 
     - 
     - 
     - Placed. The router's overused wires fell to about 6,800 to 8,300 by
       iteration 15 and then stayed there, and the runs were stopped after
       50 minutes of routing

Seed 4 placed with about a fifth less wire than the others (425,673 against
510,000 to 517,000 after the first refinement iterations), and it is the only
one whose routing converged, as in run P. Its late ``clk_bb`` paths::

   clk_bb: period 8.14 ns, 379 endpoints arrive after 8.14 ns
     129   10.41 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:125
      48   10.54 ns  rtl/branch_lane.sv:82 -> rtl/branch_multiplier.sv:21
      35    8.64 ns  rtl/protect_regs.sv:63 -> rtl/protect_regs.sv:270
      32    9.54 ns  rtl/capture_regs.sv:61 -> rtl/capture_regs.sv:164
      30   10.90 ns  rtl/bb_regs.sv:139 -> rtl/bb_regs.sv:317
      27   10.77 ns  rtl/sync_bit.sv:18 -> rtl/pa_sequencer.sv:178
      13    8.82 ns  rtl/txcomp_top.sv:361 -> rtl/branch_unit.sv:135
      11    8.72 ns  rtl/sync_bit.sv:18 -> rtl/pa_sequencer.sv:154
      11    8.70 ns  rtl/protect_range.sv:85 -> rtl/protect_range.sv:118
       9    9.28 ns  rtl/bb_regs.sv:104 -> rtl/bb_regs.sv:139
       5   10.79 ns  rtl/capture_bb.sv:490 -> rtl/capture_bb.sv:343

The number of late endpoints fell from 2,546 in run P to 379. The slice bus
decodes of the protection file and the capture and the capture's schedule
decision are no longer the largest groups. What is left is of two kinds.
Inside the branch units the state lane's multiplier is placed up to a
multiplier row away from its lane logic, so both the operand path into the
MULT18X18D and its product into the shifter carry 6 to 7 ns of route. The
other groups are single paths that cross the device between two units: the
synchronized arm level, which one flop hands to the sequencer, the bb register
file, the protection file and the capture, the bb register file's held
parameter write, and the read multiplexers of the slice files.

.. code-block:: text

   run T, seed 4
   Info: 2.45 ns logic, 9.98 ns routing
   ERROR: Max frequency for clock '$glbnet$clk_bb': 91.74 MHz (FAIL at 122.94 MHz)
   PASS  hold clk_bb       worst slack   0.059 ns over 57760 endpoints

The crossing check of seed 4 reported 501 registers reached without a
recognised synchronizer. All of them were faults of the check: 485 were
multipliers of the engine, whose registers nextpnr had moved to the second
clock pin of a DSP block shared with a branch multiplier (the check took every
multiplier's clock from its first clock pin), 10 were the capture's window
answer, which the schedule decision now reads in the cycle of the
acknowledge, and 6 were the engine's fit report, whose register had been
renamed. The check now reads each multiplier's clock from its register
parameters and names both registers. A routed run with the corrected check
follows below. Read back into nextpnr offline, the routed design gives the
same latest arrivals but loses the bundle names that the check needs, so
the offline crossing figures are not used.

The same netlist was placed with the branch regions of ``flow/regions.py``
(``PNR_REGIONS=flow/regions.py``) on seeds 4 and 1, because the largest late
group lies inside the branch units. It was worse. Seed 4 spent more than 25
minutes in strict legalisation (the placer's overlap ended at 20 percent of
the logic cells, against 10 percent without regions) and was stopped. Seed 1
legalised, its placer estimate of ``clk_bb`` was 73.24 MHz (87.06 without
regions), and its router's overused wires fell to 10,500 by iteration 16 and
then rose to 17,000 by iteration 23, where it was stopped. At 63 percent of the
LUTs the eight rectangles leave too little room around each branch, so the
flow keeps the regions off.

``scripts/placement_png.py`` (``make png SEED=4``) drew the placement of
seed 4. The engine (24,093 cells) filled the right half of the device, the
eight branches (6,128 to 6,162 cells each) the left and the middle, the
protection file the upper middle and the event log the upper right.

Run U, pipelined paths of run T
-------------------------------

Run U placed and routed commit b8de13e, which adds to run T the pipelined
paths that run T listed: the bb register file's held write and read decode,
a copy of the arm synchronizer's last stage for each consumer, the snapshot
word decode (commit c82892c), and the capture's fill step, meta select and
register decode, the prot file's store enables and the range flag mask
(commit b8de13e). Synthesis gave 52,457 LUT4 (62.7 percent) and 41,416 FF.
Because the four seeds of run T had routed only once, seeds 5 to 8 were run
as well. None of the eight routed:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_bb`` placer estimate (MHz)
     - Fewest overused wires
     - Overused wires when stopped (router iteration)
   * - 1
     - 83.89
     - 5,411
     - 6,805 (23)
   * - 2
     - 80.22
     - 6,506
     - 8,638 (23)
   * - 3
     - 72.24
     - 1,317
     - 6,133 (43)
   * - 4
     - 84.77
     - 10,790
     - 11,811 (18)
   * - 5
     - 83.53
     - 5,770
     - 5,770 (18)
   * - 6
     - 90.99
     - 4,614
     - 5,581 (23)
   * - 7
     - 84.45
     - 4,985
     - 6,221 (20)
   * - 8
     - 86.26
     - 3,197
     - 6,460 (32)

On every seed the router's overused wires fell for 13 to 30 iterations and
then rose again, as in runs P, Q and T, so the runs were stopped. The
placements had 498,000 to 535,000 units of wire after the first refinement
iterations, against 425,673 for seed 4 of run T, the one placement that
routed. Whether the pipelined paths close in the routed device is therefore
not known, and the figure of record stays that of run T, seed 4. The placer
estimates are no guide: seed 4 of run T was estimated at 74.26 MHz and routed
at 91.74 MHz.

Routing convergence, not the logic depth of the listed paths, is now the
first limit. The next attempts are a floorplan that keeps the engine and the
capture in a region of their own and leaves the branches room around their
multiplier columns, and a fabric register on both sides of each branch's
state-lane multiplier, the largest late group of run T.

Run V, commit cc1686c on a new build machine
--------------------------------------------

The build machine was replaced, so commit cc1686c (the tracked-fit engine and
the pipelined paths of run U) was placed and routed again from an empty build
folder on seeds 1 to 3. Synthesis gave 52,946 LUT4 (63.3 percent) and 41,524
FF. Seed 1 routed in 170 s of router2: ``clk_bb`` 96.60 MHz, ``clk_conv``
136.56, ``clk_obs`` 95.60, ``clk_lms`` 70.54 MHz, hold met. Seeds 2 and 3
did not converge (4,640 overused wires and rising at iteration 23, and 5,280
at iteration 17) and were stopped. Seed 3 ran with the router's congestion
map, which put nearly all overused wires in the middle third of the device
(columns 50 to 70 of 97), mostly on the length-2 wires. Read by the crossing
and enable checks of the next section, seed 1 has 955 crossing endpoints,
none unsynchronized and all within their bounds, and all eight enables in
their I/O cells.

Run W, the link, register, training and start-state fixes
---------------------------------------------------------

Run W placed and routed commit 197c305 from a clean clone on seeds 1 to 8
side by side (``make pnr-seed-N``). Against cc1686c it carries the frame lock
at either parity, the register master's last start, the converter training
register and a start value on every flip-flop. Synthesis gave 53,346 LUT4
(63.8 percent), 41,681 FF, 88 DP16KD and 100 MULT18X18D. This is the first
run in which ``make pnr`` holds every crossing to the bound of its rule and
reads the PA enable placement from the routed design.

.. list-table::
   :header-rows: 1

   * - Seed
     - Wire after refinement
     - ``clk_bb``
     - ``clk_conv``
     - ``clk_obs``
     - ``clk_lms``
     - Outcome
   * - 4
     - 409,949
     - 99.00
     - 163.48
     - 101.30
     - 70.74
     - Routed. Hold met (worst slack 0.059 ns at the assumed 0.3 ns skew).
       956 crossing endpoints, none unsynchronized, all within their bounds
       (marker 0.999 ns against 2 ns). All eight enables in their I/O
       output registers. 196 passed, 2 failed (``clk_bb`` and its log line)
   * - 8
     - 448,812
     - 85.51
     - 130.84
     - 98.64
     - 68.93
     - Routed. Hold met. The bank write bundle of crossing row 32
       (``request_branch`` into the ``clk_bb`` writer) arrives in 8.503 ns
       against the bundle bound of one ``clk_bb`` period (8.138 ns), so the
       crossing check fails. 195 passed, 3 failed
   * - 2, 7
     - 452,158, 445,571
     - 
     - 
     - 
     - 
     - Not converged. Overused wires fell to 307 and 7, then rose again to
       7,884 and 5,624, and the runs were stopped 38 minutes after their
       start
   * - 1, 3, 5, 6
     - 506,566, 500,634, 516,446, 531,738
     - 
     - 
     - 
     - 
     - Not converged (overused wires 4,354 to 12,910 and rising), stopped
       33 minutes after their start

The committed seed (1) did not route, and the two seeds that routed do not
meet ``clk_bb``, so the release rule is not met. The wire left by the placer
predicts the outcome: the two routed placements and the two that came within
a few wires of routing had 410,000 to 452,000 units, the four others more
than 500,000.

The late ``clk_bb`` endpoints of seed 4 (``scripts/setup_groups.py``)::

   clk_bb: period 8.14 ns, 281 endpoints arrive after 8.14 ns
     160   10.10 ns  rtl/txcomp_top.sv:369 -> rtl/branch_banks.sv:114
      33    9.03 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:129
      29    9.23 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_lane.sv:114
      17    8.64 ns  rtl/branch_lane.sv:86 -> rtl/branch_multiplier.sv:21
      12    9.37 ns  rtl/bb_lane.sv:73 -> rtl/bb_link_rx.sv:113
      12    8.56 ns  rtl/bb_regs.sv:302 -> rtl/pa_sequencer.sv:190

The largest group is now the lookahead's sample feed into the parameter
banks of all eight branches, a register of the top level that one placement
spreads across the device. The branch multiplier paths that led run T are
smaller (50 endpoints against 177). Two groups are new and come from the
frame lock at odd parity: the frame search state into the lock counters of
the 17 lanes (9.23 ns), and the lane history through the one-bit step into
the frame search (9.37 ns). Both are below the worst path.

In the placement of seed 4 (``make png SEED=4``) the engine (24,784 cells)
fills the right half of the device, the eight branches (6,149 to 6,195 cells
each) the left and the middle, and the protection file (5,216 cells) the
upper middle, as in run T.

Against run V, seed 1, seed 4 of run W is 2.4 MHz faster in ``clk_bb``, but
with one routed seed each the difference is within the spread between
placements.

Run X, the register merges into the branch feed
-----------------------------------------------

The worst ``clk_bb`` path of run W, seed 4, ran from the feed register of
branch 7's parameter address through logic placed at the protection file
(84,21) and back to branch 7's banks (70,72). Reading the netlist and the
merge log of ``debug synth_ecp5`` showed why: synthesis had merged the
protection file's registered copy of the parameter address into branch 7's
feed copy, which has the same input, and then shared the address decoding of
both. The capture's copies of the strobe, symbol start, ``on`` and
``permit`` had been merged into the feed copies the same way, and one bit of
the power limit that is the same in every branch into a single register
fanning out to all eight. Commit d73d8b5 keeps the protection file's and the
capture's registers apart and drops that bit, and commit 56cdd6c adds the
feed check to ``make synth``, which fails on the 197c305 netlist in five of
the nine feed buses and passes on d73d8b5.

Run X placed and routed commit d73d8b5 from a clean clone on seeds 1 to 8
side by side. Synthesis gave 53,445 LUT4 (63.9 percent), 41,704 FF, 88
DP16KD and 100 MULT18X18D. The same netlist had been placed and routed from
the working tree just before the commit, with the same outcome on every
seed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Wire after refinement
     - ``clk_bb``
     - ``clk_conv``
     - ``clk_obs``
     - ``clk_lms``
     - Outcome
   * - 3
     - 417,541
     - 109.05
     - 142.94
     - 95.23
     - 66.50
     - Routed in 219 s of router2. Hold met (worst slack 0.059 ns at the
       assumed 0.3 ns skew). 955 crossing endpoints, none unsynchronized,
       all within their bounds (marker 1.382 ns against 2 ns). All eight
       enables in their I/O output registers. 196 passed, 2 failed
       (``clk_bb`` and its log line)
   * - 8
     - 422,449
     - 100.98
     - 129.87
     - 98.63
     - 71.82
     - Routed in 323 s. Hold met (0.058 ns). 955 crossing endpoints, all
       within their bounds (marker 1.126 ns). All eight enables in their
       I/O cells. 196 passed, 2 failed
   * - 1, 2, 4, 5, 6, 7
     - 501,796, 497,755, 495,876, 522,555, 514,828, 521,661
     - 
     - 
     - 
     - 
     - Not converged. The overused wires fell to 3,049 to 7,945 and rose
       again to 6,544 to 14,069; the runs were stopped 38 minutes after
       their start

The committed seed (1) did not route, so the release rule is not met, and
no seed meets ``clk_bb``. Against run W the best seed gained 10 MHz, and the
late ``clk_bb`` endpoints of the best seed fell from 281 to 52. The placer's
wire again separates the seeds that route (below 423,000) from those that do
not (above 495,000).

The late ``clk_bb`` endpoints (``scripts/setup_groups.py``), seed 3::

   clk_bb: period 8.14 ns, 52 endpoints arrive after 8.14 ns
     30    9.10 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:129
     12    9.17 ns  rtl/bb_lane.sv:73 -> rtl/bb_link_rx.sv:113
      4    8.51 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_lane.sv:114
      3    8.76 ns  rtl/capture_bb.sv:384 -> rtl/capture_bb.sv:351
      1    8.59 ns  rtl/branch_model.sv:64 -> rtl/branch_model.sv:81
      1    8.57 ns  rtl/branch_lane.sv:86 -> rtl/branch_multiplier.sv:21
      1    8.45 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_link_rx.sv:212

and seed 8::

   clk_bb: period 8.14 ns, 290 endpoints arrive after 8.14 ns
    145    9.90 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:129
     42    9.61 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_lane.sv:114
     26    8.53 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_model.sv:64
     17    9.20 ns  rtl/branch_lane.sv:86 -> rtl/branch_multiplier.sv:21
     13    9.86 ns  rtl/branch_banks.sv:147 -> rtl/branch_multiplier.sv:21
      9    9.00 ns  rtl/capture_bb.sv:749 -> rtl/capture_bb.sv:753
      7    8.55 ns  rtl/branch_lane.sv:47 -> rtl/branch_multiplier.sv:21
      6    9.27 ns  rtl/branch_lane.sv:109 -> rtl/branch_lane.sv:129

The bank feed group of run W is gone. What is left is the state-lane
multiplier against its lane logic, from the multiplier output register
through the step's shift into ``delta`` and from the selected state through
the error into the multiplier input, and the frame lane's history into the
frame search of the receiver (the worst path of seed 3, 2.04 ns of routing
from the frame lane's cell and nine LUT levels). The lane's update loop is
four registers long and the strobes of a branch come four cycles apart, so a
register cannot be added to it as it stands. On seed 8 the branches are
spread more widely: its worst path carries branch 2's step into the power
multiplier's operands with 9.11 ns of routing across 36 columns.

The placement picture of seed 3 showed the engine (24,954 cells) in the
right half, the eight branches (6,163 to 6,203 cells) on the left and in the
middle, and the protection file (5,210 cells) in the upper middle.

Run Y, the capture stop fix
---------------------------

Run Y placed and routed commit d063f5a, which adds to run X the capture's
rule for a stop in a trigger strobe (43 more LUT4), from a clean clone on
seeds 1 to 8. The small change moved every placement, so the seeds that
route are not those of run X.

.. list-table::
   :header-rows: 1

   * - Seed
     - Wire after refinement
     - Outcome
   * - 7
     - 426,987
     - Routed in 381 s. ``clk_bb`` 101.44, ``clk_conv`` 164.55, ``clk_obs``
       99.87, ``clk_lms`` 68.55 MHz. Hold met (0.058 ns). 955 crossing
       endpoints within their bounds (marker 1.169 ns). All eight enables in
       their I/O cells. 196 passed, 2 failed
   * - 1
     - 441,225
     - Not converged. The overused wires fell to 157 at iteration 60 and
       rose again to 2,396 at iteration 119
   * - 4, 8, 6, 5, 2, 3
     - 479,890 to 543,963
     - Not converged. The lowest overuse was 712 to 6,321 wires, rising
       again to 5,766 to 13,413

All runs not routed were stopped 40 minutes after their start. The late
``clk_bb`` endpoints of seed 7 are the same groups as in run X::

   clk_bb: period 8.14 ns, 144 endpoints arrive after 8.14 ns
     99    9.86 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:129
     29    9.70 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_lane.sv:114
      5    9.17 ns  rtl/bb_lane.sv:73 -> rtl/bb_link_rx.sv:113
      2    9.13 ns  rtl/capture_bb.sv:519 -> rtl/capture_bb.sv:351

With one routed seed in each of runs X and Y, the 8 MHz between the best
seeds of the two runs is the spread between placements, not an effect of the
capture change.

Run Z, committed accesses through a domain reset
------------------------------------------------

Run Z placed and routed commit 1bbe13e, which takes the reset off the bank
claim's ``host_blocked`` during a ``clk_bb`` reset and off the bus and answer
flops of the register files (design review row E11), from a clean clone on
seeds 1 to 8. Synthesis gave 53,558 LUT4 (64.0 percent, 70 more than run Y),
41,704 FF, 88 DP16KD and 100 MULT18X18D, and the feed check passed on all
nine buses. Synthesis took 4 minutes and the seeds started together.

.. list-table::
   :header-rows: 1

   * - Seed
     - Wire after refinement
     - Outcome
   * - 1
     - 418,880
     - Routed, 182 s of router2. ``clk_bb`` 94.35, ``clk_conv`` 146.20,
       ``clk_obs`` 104.72, ``clk_lms`` 69.45 MHz. Hold met (0.058 ns). 956
       crossing endpoints, none unsynchronized, all within their bounds
       (marker 1.251 ns against 2 ns). All eight enables in their I/O cells.
       196 passed, 2 failed (``clk_bb`` and its log line)
   * - 2
     - 418,951
     - Routed, 241 s. ``clk_bb`` 98.90, ``clk_conv`` 150.97, ``clk_obs``
       98.49, ``clk_lms`` 72.52 MHz. Hold met (0.059 ns). 956 crossing
       endpoints within their bounds (marker 1.165 ns). All eight enables in
       their I/O cells. 196 passed, 2 failed
   * - 7
     - 450,505
     - Routed, 265 s. ``clk_bb`` 92.64, ``clk_conv`` 144.43, ``clk_obs``
       98.36, ``clk_lms`` 73.24 MHz. Hold met (0.058 ns). 956 crossing
       endpoints within their bounds (marker 1.107 ns). All eight enables in
       their I/O cells. 196 passed, 2 failed
   * - 3, 5, 6, 4, 8
     - 500,386, 499,748, 503,984, 517,724, 524,690
     - Not converged. The lowest overuse was 8,532, 4,880, 3,795, 4,442 and
       5,092 wires, rising again to 8,247 to 10,446; the runs were stopped
       28 minutes after their start, with the overuse doubled

The committed seed routed for the first time, so the release rule of the
committed seed and one other is met for routing. ``clk_bb`` is not met on any
seed. The wire after placement again separates the seeds that route (below
451,000) from those that do not (above 499,000). The crossing check
found one endpoint more than in run Y, in the capture's ``clk_obs`` to
``clk_bb`` bundle (row 38, 10 endpoints against 9), and every endpoint of the
row is within its bound.

The late ``clk_bb`` endpoints are the groups of runs X and Y, seed 1::

   clk_bb: period 8.14 ns, 124 endpoints arrive after 8.14 ns
     76   10.60 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:129
     16    8.31 ns  rtl/branch_banks.sv:153 -> .../cells_map_trellis.v:16
     12    9.14 ns  rtl/bb_lane.sv:73 -> rtl/bb_link_rx.sv:113
      7    8.88 ns  rtl/capture_bb.sv:755 -> rtl/capture_bb.sv:759
      5    8.79 ns  rtl/branch_lane.sv:86 -> rtl/branch_multiplier.sv:21
      5    8.26 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_lane.sv:114

and seed 2::

   clk_bb: period 8.14 ns, 108 endpoints arrive after 8.14 ns
     29    8.99 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_lane.sv:114
     26    9.77 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:129
     17   10.11 ns  rtl/bb_link_rx.sv:113 -> rtl/bb_link_rx.sv:113
     15    8.84 ns  rtl/capture_bb.sv:122 -> rtl/capture_bb.sv:674

``runs/placement.png`` now shows seed 1 of run Z (``make png SEED=1``), the
committed seed: the engine (24,587 cells) in the right half, the eight
branches (6,162 to 6,419 cells) on the left and in the middle, the
protection file (4,826 cells) above the middle on the right.

.. image:: placement.png

The register-file change is not on these paths. Against run X (109.05 MHz)
the best seed lost 10 MHz, within the spread between placements that runs X
and Y showed.

Run Z2, the state lane and frame search changes
-----------------------------------------------

Run Z2 placed and routed commit d11c965, which adds to run Z the state lane's
split shift (commit bce00ba) and the frame search's registered compares
(commit d9f36f8, ``runs/unit_ooc.rst``), from a clean clone on seeds 1 to 8.
Synthesis gave 53,509 LUT4, 41,815 FF, 88 DP16KD and 100 MULT18X18D, and the
feed check passed.

.. list-table::
   :header-rows: 1

   * - Seed
     - Wire after refinement
     - Outcome
   * - 2
     - 435,513
     - Routed, 172 s of router2. ``clk_bb`` 108.03, ``clk_conv`` 141.84,
       ``clk_obs`` 85.47 (target 92.16), ``clk_lms`` 72.10 MHz. Hold met,
       955 crossing endpoints within their bounds (marker 1.515 ns), all
       eight enables in their I/O cells. 195 passed, 3 failed
   * - 3
     - 497,299
     - Routed, 206 s. ``clk_bb`` 73.57, ``clk_lms`` 50.18 MHz (target
       61.44), ``clk_conv`` 138.99, ``clk_obs`` 101.71 MHz. Hold, crossings
       (marker 0.913 ns) and enables met. 195 passed, 3 failed
   * - 8, 6, 5, 4, 7, 1
     - 481,675 to 515,167
     - Not converged. The lowest overuse was 253 (seed 5), 1,673, 2,710,
       3,339, 5,531 (seed 1) and 8,222 wires, rising again to 23,245 to
       30,035; the runs were stopped 30 minutes after their start

On seed 2 the two changed groups are no longer the worst. The lane's product
stage fell to 8.74 ns (11 endpoints, 10.60 ns on seed 1 of run Z) and the
frame lane into the search is gone from the list::

   clk_bb: period 8.14 ns, 57 endpoints arrive after 8.14 ns
     16    8.83 ns  rtl/branch_lane.sv:47 -> rtl/branch_multiplier.sv:21
     11    8.74 ns  rtl/branch_multiplier.sv:21 -> rtl/branch_lane.sv:132
      6    9.17 ns  rtl/txcomp_top.sv:356 -> rtl/branch_multiplier.sv:21
      5    9.02 ns  rtl/bb_link_rx.sv:111 -> rtl/bb_lane.sv:133
      3    9.26 ns  rtl/capture_bb.sv:674 -> rtl/capture_bb.sv:351
   clk_obs: period 10.85 ns, 31 endpoints arrive after 10.85 ns
     31   11.70 ns  rtl/obs_link_rx.sv:168 -> rtl/obs_lane.sv:105

The ``clk_obs`` group is the observation receiver's scan state machine
(``track_clear``) into the lock counters of its lanes, which no earlier run
showed late (95 to 107 MHz in runs X to Z). Seed 3 spread its branches, and
the lane's select reached 13.55 ns. The committed seed did not converge, so
the release rule is not met at this commit, while run Z met it for routing
with every clock but ``clk_bb``. The two changes were therefore taken out
again (commit after d11c965), so that the release RTL is the one of run Z.
They remain the next step for ``clk_bb``, together with a registered
``track_clear`` and a placement that converges on more seeds.

What was not checked
--------------------

The edge-clock side of the I/O gearing is not timed by nextpnr or by the
post-route check. Only seed 1 was run for each change, so the release rule of
two seeds is not shown for runs L to O. ``clk_bb`` is not met in any run
after I, and the crossing check fails in runs L to O as described above.
The release rule of two routed seeds is not met in runs P, Q, T, U, W, X or
Y, and the committed seed (1) routed in none of them; in run Z it routed with
two others. The crossing bounds do not
cover the resets that reach their domain over the global network through a
DCCA (crossing rows 19 and 36), the block RAM contents of row 26, or the
drift of the ``clk_bb`` and ``clk_conv`` networks against each other.
