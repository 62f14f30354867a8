Out-of-context timing of the new units
======================================

Each unit was placed and routed alone with ``flow/ooc.sh`` (``make ooc
UNIT=<module> FREQ=<MHz>``) on the RTL that the named commit holds, with the
target a third above its clock. The observation receiver ran with its input
cells mapped to fabric stand-ins (``flow/ooc_io_stub.v``, see
``runs/obs_ooc.rst``). The capture's units were run with the same yosys and
nextpnr commands on the capture files alone, because another unit did not
elaborate at the time. The capture rows below are those of commit 399ec4c,
whose run is described under Capture clk_bb paths.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock and target (MHz)
     - Fmax (MHz)
     - Size
     - RTL of commit
   * - ``branch_unit``
     - ``clk_bb``, 163.84
     - 178.9, 184.8, 182.7, 178.7 (seeds 1 to 4)
     - 3,157 LUT4, 3,052 FF
     - a203ba4
   * - ``capture_bb``
     - ``clk_bb``, 163.84
     - 167.31, 174.73 (seeds 1 and 2)
     - 1,952 LUT4, 1,509 FF
     - 399ec4c
   * - ``capture_obs``
     - ``clk_obs``, 122.88
     - 295.5
     -
     - 3bddf76
   * - ``capture`` (whole)
     - ``clk_bb``, 163.84
     - 183.15; ``clk_obs`` 213.90, ``clk_lms`` 140.83 (81.92 its own
       target); 171.64 and 178.09 with the registered bus (HeAP placer)
     - 2,037 LUT4, 1,701 FF, 30 DP16KD
     - 399ec4c
   * - ``obs_link_rx``
     - ``clk_obs``, 122.88
     - 147.69, 138.97, 139.96, 135.52 (seeds 1 to 4)
     - 1,657 LUT4, 571 FF
     - 112ff2b
   * - ``lms_front``
     - ``clk_lms``, 81.92
     - 94.14 and 96.70 (seeds 1 and 2)
     - 10,412 LUT4, 1,756 CCU2C, 7,875 FF, 5 DP16KD, 12 MULT18X18D
     - e21e026
   * - ``lms_engine`` (with the earlier front)
     - ``clk_lms``, 81.92; ``clk_bb``, 163.84
     - 85.66; 199.72
     - 17,788 COMB, 7,458 FF, 11 DP16KD, 11 MULT18X18D
     - eff88ec
   * - ``lms_solve``, ``lms_sums``, ``lms_regs``
     - ``clk_lms``, 81.92
     - 86.94, 125.5, 185.5
     - 6,055, 977 and 816 COMB
     - eff88ec
   * - ``bank_claim``
     - ``clk_bb``, 163.84
     - 225.7, 217.6, 215.8 (seeds 1 to 3)
     - 369 COMB, 216 FF
     - eff88ec
   * - ``protect_regs``
     - ``clk_bb``, 163.84
     - 174.70, 178.32, 175.01, 173.91 (seeds 1 to 4)
     - 1,628 LUT4, 414 CCU2C, 1,855 FF, 84 TRELLIS_DPR16X4, 4 MULT18X18D
     - a169efd

Before that rework, ``protect_regs`` reached 171.91 and 171.20 MHz (4,436
LUT4, 967 CCU2C, 4,306 FF, commit 8b815aa) after seven runs, each of which
removed the worst path it reported (the read multiplexer, the publish
shifter, the range compare into 320 flags, the window compare into the clear
of 672 flops). The engine halves after their area rework are in
``runs/engine_area.rst``. The whole-design runs are in ``runs/full_pnr.rst``.

Capture clk_bb paths
--------------------

The capture was timed before and after commit 399ec4c with ``make ooc
UNIT=<unit> FREQ=163.84`` (static placer, seed 1) and, for the whole
capture, also with the same nextpnr command and ``--placer heap``. The static
placer finished the whole capture in about 15 minutes on both versions with
the default parameters. On the registered-bus variant it did not converge
(21,426 iterations with a rising penalty, against about 450 on the other two)
and was stopped after 30 minutes. The
variant with the registered register bus (``ANSWER_DELAY`` 2, the one the
image uses) was synthesized with ``read_slang -G ANSWER_DELAY=2`` and placed
with the same commands. Because ``--freq`` sets every clock of a unit,
``clk_lms`` is reported against 163.84 MHz and fails there, while its own
target is 81.92 MHz.

.. list-table::
   :header-rows: 1

   * - Run (``clk_bb`` MHz)
     - cdb76f0
     - 399ec4c
   * - ``capture_bb``, static
     - 158.40
     - 167.31 (seed 2: 174.73)
   * - ``capture``, static
     - 154.82
     - 183.15
   * - ``capture``, HeAP
     - 152.86
     - 177.75
   * - ``capture`` with ``ANSWER_DELAY`` 2, HeAP
     - not run
     - 171.64 (seed 2: 178.09)
   * - ``capture`` with ``ANSWER_DELAY`` 2, static
     - not run
     - not finished (stopped after 30 minutes)

.. code-block:: text

   cdb76f0, capture_bb, static
   Info: 1.60 ns logic, 4.71 ns routing
   ERROR: Max frequency for clock 'clk_bb': 158.40 MHz (FAIL at 163.84 MHz)
   commit 399ec4c, capture, static
   clk_bb -> clk_bb: 5.46 ns, 39 steps, reference_side.registers.wake_number_TRELLIS_FF_Q_2 -> reference_side.wake_due_TRELLIS_FF_Q
   PASS  clk_bb     target  163.84 MHz  constraint  163.84  achieved  183.15 MHz  (net clk_bb)

Before the change the worst paths ran from the registered wake
(``capture_bb.sv`` line 120) and from the synchronized lock and port levels
through the schedule decision into the enables of the schedule counters
(6.31 ns and 6.46 ns), and from the schedule state through ``running`` and
the register decode into the register enables (6.54 ns). The schedule decided
each step in the strobe cycle from the wake of the sample and some twenty
conditions, and that decision enabled the counters, the fill and meta logic
and the snapshot take.

The step is now decided in the cycle before the strobe, for both values of
the wake flag, and held in flops. The flag of the sample only picks one of
the two. The cap register file registers its bus (as the prot file does) and
stores an accepted write one cycle after its decode, so the compares on the
write data no longer reach the register enables. The bank flags, snapshot
words and parameter words of the eight branches are registered next to the
capture before their multiplexers, and the snapshot take and swap hold flops
are fed from registered terms only, so that the placer can put them next to
their branches.

After the change the worst ``clk_bb`` paths are the wake-count compare
(5.46 ns, whole capture, static), the schedule enables (5.63 ns, HeAP) and
the meta word multiplexer (5.83 ns to 5.98 ns). The whole-design run is in ``runs/full_pnr.rst``.

Protection slice rework
-----------------------

``protect_regs`` was timed alone again on cdb76f0, after the bus register
stage of cd5e486, and missed its target on seed 1:

.. code-block:: text

   ERROR: Max frequency for clock 'clk_bb': 161.00 MHz (FAIL at 163.84 MHz)
   clk_bb -> clk_bb: 6.21 ns, 15 steps, branch_kind_... -> response_...

The worst path ran from the registered write value through its 32-bit range
compares into the response and the register enables. The compares are now
taken from ``reg_write_data`` into single flops beside the bus register, and
the two W1 clears are decoded the same way.

The slice was then reduced. The eight sum, peak and final registers of the
monitor became two time-multiplexed lanes with their state in distributed
RAM, and a second result word per branch replaced the copy of every sum at
the window end. The eight overdrive window counters became one, because the
branch strobes coincide. The ``SATURATED`` totals and the range flags moved
to distributed RAM, and the counters clear through the flops' own reset
input. The fixes of the earlier seven runs stay in place: the split read
multiplexer, the stepped publish shifter, the range decision one cycle ahead
of the flags, and a registered window compare.

Twelve runs took the reworked unit to its target. Each change removed the
worst path of the run before it, except in run 11, which changed comments
only:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Fmax (MHz), seed 1 (later seeds)
     - Worst path reported
   * - 1
     - Two lanes with their state in RAM, updated in one cycle
     - 120.37
     - ``after`` to the lane RAM (RAM read, 52-bit add, RAM write)
   * - 2
     - Lane words read a cycle ahead
     - 154.46
     - Peak compare into the final select
   * - 3
     - Clears applied on the read, counters cleared through the flop reset
     - 157.55
     - Peak compare into the final select
   * - 4
     - Peak written a cycle after the sum
     - 156.54
     - Range compares of the write value into the register enables
   * - 5
     - Write value compared beside the bus register
     - 171.03 (178.41)
     - Overdrive window end into the counts
   * - 6
     - ``SATURATED`` totals in RAM, folded one branch a cycle
     - 121.76 (126.04)
     - Visit multiplexers into the fold adder
   * - 7
     - Totals, waiting hits and clears looked up a cycle ahead
     - 143.04 (167.42)
     - Clear decode into the lookup
   * - 8
     - Clear applied after the lookup register
     - 171.03 (161.39)
     - Clear decode into the waiting hits
   * - 9
     - Clears decoded at the bus register
     - 176.30 (179.66, 175.13)
     - Fold adder into the total RAM
   * - 10
     - Peak compare written as a subtraction
     - 178.32 (181.72, 173.82)
     - Overdrive window end into the counts
   * - 11
     - Comments only, which moved the placement
     - 156.30
     - Overdrive window end through its fanout into the count clears
   * - 12
     - Overdrive window compare taken a cycle ahead
     - 174.70 (178.32, 175.01, 173.91)
     - Fold adder into the total RAM

The subtraction of run 10 lets synthesis take the compare from the carry
chain as one select bit. Written as a compare, it was folded into every bit
of the peak select, and the monitor alone mapped to 1,223 LUT4 instead of
639.

.. code-block:: text

   Info: Max frequency for clock 'clk_bb': 174.70 MHz (PASS at 163.84 MHz)
   Info:     Total LUT4s:      2960/83640     3%
   Info:      Total DFFs:      1855/83640     2%

Synthesis alone with the command of the area study (``read_slang``,
``synth_ecp5``, ``stat``), on cdb76f0 and on commit a169efd:

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - MULT18X18D
     - PFUMX
     - L6MUX21
   * - ``protect_regs`` before
     - 4,130
     - 982
     - 4,354
     - 0
     - 4
     - 377
     - 5
   * - ``protect_regs`` after
     - 1,628
     - 414
     - 1,855
     - 84
     - 4
     - 183
     - 30
   * - ``protect_monitor`` before
     - 1,532
     - 500
     - 2,872
     - 0
     - 4
     - 231
     - 20
   * - ``protect_monitor`` after
     - 639
     - 154
     - 1,019
     - 58
     - 4
     - 49
     - 0
   * - ``protect_range`` before
     - 552
     - 51
     - 447
     - 0
     - 0
     - 43
     - 7
   * - ``protect_range`` after
     - 213
     - 52
     - 128
     - 10
     - 0
     - 52
     - 28
   * - ``protect_overdrive``, one branch before
     - 108
     - 64
     - 114
     - 0
     - 0
     - 4
     - 0
   * - ``protect_overdrive``, all eight branches after
     - 336
     - 186
     - 385
     - 16
     - 0
     - 28
     - 6

nextpnr counts the whole unit at 2,960 LUT4 (1,628 logic, 828 carry, 336 RAM
and 168 RAM write), against 6,094 before, which is 51 % fewer. The flops
fall from 4,354 to 1,855 (57 %). Counted as LUT4 plus two per CCU2C, without
the RAM, the reduction is 60 %.

Note that the LUT4 count of this unit moved by up to a quarter between RTL
versions that differed by one select or one register stage, because the
mapping of the final select and of the compares changed with them. The
figures above are those of the committed RTL. Run 11 shows that the
placement alone can cost 20 MHz, so a path that meets by less than about
10 % should not be taken as closed. ``hk_regs``, ``event_log`` and
``bias_dac`` are unchanged (666, 331 and 354 LUT4).

What was run: the unit testbenches (``make protect_smoke``), ``make lint``,
``make icarus_x``, the top-level cases of ``tb/top/run.sh`` and the four
seeds above. Not
run: ``make ci``, the whole-design synthesis and place and route, and the
release runs. The saturation of ``SATURATED`` at 0xFFFFFFFF needs 2^32
saturated samples and was not simulated.


State lane and frame search
---------------------------

The two largest late ``clk_bb`` groups of runs X, Y and Z are the branch
state lane (multiplier output through the step's shift into ``delta``) and
the frame lane's history into the receiver's frame search. Both units were
changed without moving an output by a cycle and timed out of context at
163.84 MHz with the static placer, against commit 1d7e5c6 on the same seeds.
A copy of ``scripts/timing_post_route.py`` that keeps the worst path of every
RTL line pair gave the stage figures below (not in the repository).

The lane now applies shift bits 4 to 1 between the multiplier output and
``delta`` and the lowest bit in front of the adder, carried in a flop of its
own (24 flops in the whole design). ``branch_unit``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax before, after (MHz)
     - Product to ``delta`` (ns)
     - Select to multiplier input (ns)
     - Add stage to the select (ns)
   * - 1
     - 176.68, 175.44
     - 5.66, 4.92
     - 5.02, 4.80
     - 4.73, 5.19
   * - 2
     - 175.72, 189.32
     - 5.69, 4.93
     - 5.15, 4.79
     - 4.54, 4.96
   * - 3
     - 175.99, 190.29
     - 5.62, 4.99
     - 5.07, 4.84
     - 4.68, 5.12

Seed 1 is now limited by the power limit into the heating term of
``branch_model``, outside the lane. Two other splits were rejected: all three
fine bits in the add stage (158 to 159 MHz, four LUT levels before the carry
chain) and bits 1 and 0 there (182 to 186 MHz, but the add stage 5.4 to 5.5
ns). The old and new shift were proved equal as combinational modules with
yosys ``miter -equiv`` and ``sat -prove-asserts``.

The frame search now takes the lane's pattern compares from flops computed a
cycle early from the history and the gearing output, for both parities, and
uses them one-hot (two zeros of 11110 never fall within four bits, so at most
one position matches). ``bb_link_rx``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax before, after (MHz)
     - Frame lane to search (ns, LUT levels)
     - Search to lane lock (ns)
   * - 1
     - 173.55, 185.67
     - 4.93 (8), 4.81 (4)
     - 5.76, 5.01
   * - 2
     - 183.18, 186.08
     - 4.87 (4), 4.57 (4)
     - 5.46, 5.04
   * - 3
     - 169.18, 178.35
     - 4.70 (8), 4.62 (4)
     - 5.91, 5.18

Out of context the layout is compact, so the 2 ns of routing from the frame
lane seen in the whole design does not show here. The receiver was also
compared cycle by cycle with the old one in a lockstep simulation outside the
repository (three seeds of 200,000 cycles with slips, parity toggles, resets,
retrains and bad words, 0 differences; planted faults gave 3,868 to 27,770).

What was run: ``make lint``, ``make branch_tb``, ``branch_tb_planted`` and the
full branch scope on seeds 1 to 4 (0 failed), ``make top_tb`` and
``make icarus_x`` with the receiver change, and the seeds above. The whole
design is timed in run Z2 (``runs/full_pnr.rst``). Both changes were taken
out again after that run (commits bce00ba and d9f36f8 hold them), because the
committed seed did not converge there.
