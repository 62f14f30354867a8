Branch unit out of context
==========================

``branch_unit`` was synthesized alone and placed and routed out of context
with a clock constraint of 163.84 MHz on ``clk_bb``, a third above the
122.88 MHz it runs at in the image. The margin is kept for the full device,
where eight units share the EBR and DSP rows with the rest of the design.
nextpnr takes no multicycle constraints, so every path closes in one cycle.

Flow
----

The runs used Yosys 0.69 and nextpnr-ecp5 0.11.1, and you can repeat one with
these commands:

.. code-block:: text

   yosys -p "read_slang -v <cells_bb.v> rtl/branch_*.sv --top branch_unit;
             synth_ecp5 -top branch_unit [-nowidelut] -json branch_unit.json"
   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
                --json branch_unit.json --freq 163.84 --lpf-allow-unconstrained
                --seed N --report report_N.json

The MULT18X18D black box is read first, because ``branch_multiplier``
instantiates the primitive under ``SYNTHESIS`` to use its input and output
registers. The six-pole runs read the Lattice ``cells_bb_ecp5.v`` and gave the
clock as ``FREQUENCY PORT "clk_bb" 163.84 MHZ;`` in a one-line LPF. The
eight-pole runs read ``$(yosys-config --datdir)/ecp5/cells_bb.v`` and use
``--freq 163.84``. Both forms give the same netlist and the same Fmax on the
six-pole RTL, and every log shows ``Info: constraining clock net 'clk_bb' to
163.84 MHz``. The ports of a block built out of context have no pins, so the
runs need ``--lpf-allow-unconstrained``.

This Yosys always maps LUTs with abc9 in ``synth_ecp5`` and accepts
``-abc9`` and ``-noabc9`` without effect. The six-pole runs marked abc
therefore stop ``synth_ecp5`` before ``map_luts``, map with
``abc -lut 4:7 -dress`` (or ``-lut 4`` with ``-nowidelut``) and resume at
``map_cells``. Seeds 1 to 4 were run side by side for every netlist.

Six-pole runs
-------------

The first netlist closed on every seed with abc9. With plain abc it failed on
two seeds of four, on the last stage of the settle lane. That stage added the
step to the 40-bit state, clamped the sum and then chose between the sum,
zero (S7 while the amplifier is on, S8 while it is off) and the copy of S7
(S8 at a wake), so two LUT levels followed the 42-bit carry chain:

.. code-block:: text

   Info:    routing  0.73  3.76 Net model.settle_lane.sum[41] (43,9) -> (43,12)
   Info:      logic  0.18  3.94 Source model.wake_late_LUT4_C.F
   Info:    routing  1.24  5.18 Net model.wake_late_LUT4_C_Z[2] (43,12) -> (36,8)
   Info:      logic  0.18  5.36 Source model.settle_lane.next_state_LUT4_Z_2_C_LUT4_Z.F
   ...
   Info: 2.70 ns logic, 3.54 ns routing
   ERROR: Max frequency for clock 'clk_bb': 160.10 MHz (FAIL at 163.85 MHz)

The forced values are now applied one stage earlier. The carried state is
replaced by zero or by S7 before the last stage, and the step register is
cleared by its synchronous reset, so the last stage is the carry chain and one
LUT of clamp. With abc9 the worst paths then moved to the error subtraction in
front of the multiplier, the barrel shifter behind it, and the block RAM
outputs. The third netlist narrows registers whose low bits were never read.
Its worst path on most seeds is the block RAM clock-to-output:

.. code-block:: text

   Info:   clk-to-q  4.26  4.26 Source banks.pair_memory.words.0.0.DOB14
   Info:    routing  1.50  5.76 Net banks.pair_memory.read_word[32] (55,22) -> (55,5)
   Info: Max frequency for clock 'clk_bb': 173.55 MHz (PASS at 163.85 MHz)

Six-pole results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Netlist
     - Mapping
     - Fmax, seeds 1 to 4 (MHz)
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - First
     - abc9
     - 173.9, 180.4, 174.9, 180.1
     - 1755
     - 1821
     - 5
     - 7
   * - First
     - abc9, ``-nowidelut``
     - 171.9, 176.6, 180.1, 170.0
     - 1276
     - 1821
     - 5
     - 7
   * - First
     - abc
     - 167.5, 160.1, 158.6, 169.8
     - 1444
     - 1821
     - 5
     - 7
   * - First
     - abc, ``-nowidelut``
     - 165.2, 158.3, 162.8, 170.4
     - 1271
     - 1821
     - 5
     - 7
   * - Forced values early
     - abc9
     - 177.3, 172.4, 179.5, 175.3
     - 1673
     - 1821
     - 5
     - 7
   * - Forced values early
     - abc9, ``-nowidelut``
     - 176.5, 170.2, 175.7, 181.0
     - 1277
     - 1821
     - 5
     - 7
   * - Narrowed
     - abc9
     - 174.0, 173.6, 172.7, 178.4
     - 1691
     - 1821
     - 5
     - 7
   * - Narrowed
     - abc9, ``-nowidelut``
     - 180.2, 173.5, 174.2, 176.0
     - 1287
     - 1821
     - 5
     - 7
   * - Final
     - abc9, ``-nowidelut``
     - 182.3, 174.2, 179.7, 173.0
     - 1292
     - 1823
     - 5
     - 7

The final netlist adds the gain saturation to the ``saturated`` flag (two
registers), and its worst paths are the barrel shifter behind the thermal-lane
multiplier (5.57 to 5.78 ns) and one block RAM output (5.49 ns). Every netlist
also has 296 CCU2C. The narrowed netlist places as 2357 logic cells with the
default mapping and 1953 with ``-nowidelut``, the final one as 1958. abc9 with ``-nowidelut``
is the better choice for this unit: it meets 163.84 MHz on every seed like the
default mapping and uses about 400 fewer logic cells, because the PFUMX and
L6MUX21 muxes of the default mapping cost LUT sites of their own. Plain abc
misses the target on half of the seeds.

Eight-pole runs
---------------

Schedule
~~~~~~~~

The eight-pole unit keeps ``LATENCY`` at 20 cycles and the basis port at 9
cycles after the strobe. It has three state lanes: the settle lane steps S10
and then S9, and two thermal lanes step S1 to S4 and S5 to S8 side by side.
Each lane closes its recursion in four cycles, as before. The power shift
would have cost a cycle in front of the thermal lanes, so the I part is
squared in the strobe cycle, straight from ``x_i``, and ``q << ps`` is kept
ready for both banks. The heating input is then one shift and a clip after
the second square.

.. list-table::
   :header-rows: 1

   * - Cycle after the strobe
     - Work
   * - 0, 1
     - ``xi^2`` and ``xq^2`` in the power multiplier, active bank's fabric
       words latched at 1
   * - 2, 3
     - Squares added to ``q << ps``, S10 and S9 steps start,
       ``w[9] s[10]`` (I, then Q) in the power multiplier
   * - 4
     - ``u``: shift by ``ps``, clip at ``2^17 - 1``, zero while off
   * - 5 to 8
     - S1 to S8 steps, 16 weight products in four multipliers
   * - 9
     - ``basis`` shows ``s[1]`` to ``s[10]``
   * - 11, 12
     - 39-bit pre-gain sums, rounding and saturation to 18 bits
   * - 13 to 16
     - ``c x`` products
   * - 20
     - ``out_strobe``, ``y_i``, ``y_q``, ``saturated``

This uses 9 MULT18X18D: one per lane for the model, and for the corrector
the power multiplier, four weight multipliers and the gain multiplier. The
block RAMs hold the thermal poles and weight pairs of each lane and the
read-back copy, which is 5 DP16KD as before. The S9 and S10 poles,
``w[0]``, ``w[9]``, ``q`` and ``ps`` are read from cycle 1 to 5, before a
block RAM read could return, so they live in fabric registers. They are
written in the cycle of the port write, because a commit in that same cycle
lets the next strobe swap the bank in.

Runs
~~~~

The first netlist failed on every seed. The saturation mask behind the power
shift, written as ``~((1 << (17 + ps)) - 1)``, became a shifter and a 49-bit
carry chain:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source banks.power_shift_TRELLIS_FF_Q.Q
   Info:    routing  0.99  1.38 Net power_shift[0] (53,14) -> (55,17)
   Info:      logic  0.35  1.74 Source model.power_limit_..._CCU2C_S1$CCU2_COMB0.FCO
   Info: 3.02 ns logic, 3.70 ns routing
   ERROR: Max frequency for clock 'clk_bb': 148.83 MHz (FAIL at 163.84 MHz)

Each mask bit is now a compare of ``ps`` with a constant. The second netlist
met timing on every seed. On two seeds its worst path started at ``step[8]``,
which selects the state in both thermal lanes and was routed across 16 rows:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source model.lane_b.slot_d_TRELLIS_FF_Q.Q
   Info:    routing  1.53  1.93 Net step[8] (46,18) -> (41,2)

Every lane now has its own slot register. With ``(* keep *)`` on the variable,
Yosys still merged the copies into the strobe line (third netlist, the path
reappears as ``Net step[5]``). The attribute has to be on the ``always_ff``
process. The fourth netlist then has the two worst paths of the six-pole
unit, the barrel shifter behind a lane multiplier (5.63 to 5.94 ns) and a
block RAM output. The final netlist takes the bank states off the ``clk_bb``
reset, as the specification now requires. That only moved the placement, and
its worst path on three seeds is a block RAM output:

.. code-block:: text

   Info:   clk-to-q  4.26  4.26 Source banks.pair_a_memory.words.0.0.DOB15
   Info:    routing  1.65  5.91 Net banks.pair_a_memory.read_word[33] (51,22) -> (51,7)
   Info: Max frequency for clock 'clk_bb': 169.06 MHz (PASS at 163.84 MHz)

A randomized smoke check found a fault that the six-pole unit also had. A
parameter write accepted in the cycle before a ``clk_bb`` reset reached the
read-back copy but not the block RAM copy that the lanes read, because the
register that carries it one cycle was on the asynchronous reset. That
register is now off the reset.

Results
~~~~~~~

Every row uses abc9 with ``-nowidelut``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Fmax, seeds 1 to 4 (MHz)
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - Six-pole final (before)
     - 182.3, 174.2, 179.7, 173.0
     - 1292
     - 1823
     - 5
     - 7
   * - Eight-pole first
     - 150.5, 148.8, 154.4, 152.9
     - 2195
     - 2739
     - 5
     - 9
   * - Mask by compare
     - 172.6, 171.5, 175.3, 169.5
     - 2184
     - 2720
     - 5
     - 9
   * - Lane slots, keep on the variable
     - 178.0, 172.7, 174.5, 173.5
     - 2185
     - 2720
     - 5
     - 9
   * - Lane slots, keep on the process
     - 177.6, 175.9, 168.4, 172.8
     - 2195
     - 2736
     - 5
     - 9
   * - Final, bank states off the reset (after)
     - 170.2, 169.3, 169.1, 173.6
     - 2187
     - 2736
     - 5
     - 9

The final netlist also has 381 CCU2C and places as 3063 logic cells, against
296 and 1958 for the six-pole unit. That is within the 4,000 LUTs that the
requirements give one branch for its model and corrector together.

The final RTL passes the unit testbench in ``tb/branch`` at CI scope
(10,841,078 checks, line coverage 96.0 percent). It also passes a randomized
smoke check against a Python reading of the specification in Icarus and
Verilator (six seeds of 4,000 samples with strobe spacing of 4 to 9 cycles,
bank writes, commits and swaps, a reset, saturation and rounding ties). The
smoke responses replayed through ``txc::BranchModel`` agree on every sample.
Both checks fail on a copy of the RTL without the rounding half of the gain
sum.

Not checked
-----------

- Hold. The out-of-context runs route ``clk_bb`` on general routing, because
  global promotion is off, so their skew says nothing about the placed image.
- The block RAM outputs. They go through a fabric register, and their 4.26 ns
  clock-to-output leaves 0.2 to 0.6 ns at 163.84 MHz once the router takes the
  register away from the RAM. The DP16KD output register would remove this
  path but needs the primitive instantiated by hand, which was not done.
- Simulation of the synthesized netlist. The Yosys library has no behaviour
  for MULT18X18D or DP16KD.
- Placement beside the other seven units and the rest of the image.
- The full scope of the unit testbench on the eight-pole RTL.

Pipelined lanes and corrector
-----------------------------

In the whole device the branch did not keep its margin. Run J of the
whole-design record failed ``clk_bb`` at 105.7 to 118.9 MHz, and its worst
paths were inside the branch units: the slot select of a state lane and the
multiplier outputs into the weight sums, each with 3.6 to 4.6 ns of route
because the placer had spread every branch over 50 to 101 columns. The
committed unit was timed again with ``make ooc`` as it stands, which maps
with the default wide LUTs, and it failed 163.84 MHz on two seeds of four.

The pipeline keeps ``LATENCY`` at 20 and the basis port at 9 cycles after the
strobe. These changes take the long nets off the clock period:

- Each lane loads the state for its select stage one cycle early into a
  register, from the adder when the select follows its own write, as it
  does with strobes four cycles apart. The error subtraction and the
  corrector multipliers then start from a flop, and the lane's own slot
  registers move one cycle earlier.
- The lane keeps its states as the adder leaves them and clamps them where
  they are read, so the add stage ends at the adder and the clamp moves
  into the select stage, which has time to spare.
- The lane shift is written as two steps (whole groups of eight, then the
  rest), because as one shift it mapped to five or six LUT levels.
- The four weight products are registered in the fabric after the
  MULT18X18D output register, so the adders start from a flop beside them.
  The cycle comes from the gain saturation, which now happens on the way
  into the gain multiplier. The two gain sums swap every cycle, so the
  multiplier input needs no offset select.
- Each weight sum has its own load and accumulate enables, and each group of
  fabric parameter words its own load and bank select. One copy of each
  drove 156 and about 170 flops.
- The model's data path takes the strobe before its reset gate.
- The regrouping in ``tx_regroup`` takes its words straight from the branch
  outputs, which hold their sample until the next ``out_strobe``, so its 256
  group registers and their strobe enable are gone. Its outputs keep their
  timing to the cycle.

The snapshot port was added at the same time. Its words sit in distributed
RAM (30 TRELLIS_DPR16X4), because as registers they took 400 flip-flops and a
40-bit eleven-way multiplexer. ``S9`` now resets to full scale.

.. code-block:: text

   committed, seed 1
   Info:   clk-to-q  0.40  0.40 Source model.lane_b.slot_TRELLIS_FF_Q_1.Q
   Info:    routing  1.88  2.27 Net step[5] (62,41) -> (44,53)
   ERROR: Max frequency for clock 'clk_bb': 162.76 MHz (FAIL at 163.84 MHz)

   final, seed 4
   Info:   clk-to-q  0.40  0.40 Source banks.power_shift_TRELLIS_FF_Q_1.Q
   Info: 1.50 ns logic, 4.10 ns routing
   Info: Max frequency for clock 'clk_bb': 178.67 MHz (PASS at 163.84 MHz)

Every row comes from ``make ooc UNIT=branch_unit FREQ=163.84 SEED=n`` on
seeds 1 to 4 side by side, with the Makefile's mapping unless the row says
otherwise. Each row adds its change to the one above, except that the
``-nowidelut`` row maps the netlist above it and the conditional form of the
shift replaces the case statement. Logic cells are nextpnr's TRELLIS_COMB
count.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Fmax, seeds 1 to 4 (MHz)
     - LUT4
     - FF
     - Logic cells
   * - Committed (before)
     - 162.8, 179.9, 162.7, 175.7
     - 2766
     - 2736
     - 3642
   * - Early state load, product registers, snapshot in registers
     - 183.1, 187.2, 177.5, 188.5
     - 3034
     - 3420
     - 3926
   * - The same with ``-nowidelut``
     - 178.5, 179.6, 178.0, 180.0
     - 2522
     - 3420
     -
   * - Gain sums swap
     - 180.0, 179.9, 180.3, 184.0
     - 3399
     - 3420
     - 4291
   * - Snapshot in distributed RAM
     - 169.6, 163.5, 173.0, 184.6
     - 2333
     - 3020
     - 3405
   * - Shift in two steps, as a case statement
     - 181.0, 184.0, 183.4, 182.9
     - 2994
     - 3020
     - 4026
   * - Shift in two steps, as a conditional
     - 182.0, 173.2, 179.1, 175.5
     - 3116
     - 3020
     - 4188
   * - Parameter word copies
     - 183.6, 182.9, 169.8, 178.6
     - 3155
     - 3021
     - 4227
   * - Sum enable copies
     - 180.4, 171.3, 177.9, 171.9
     - 3123
     - 3022
     - 4195
   * - Ungated strobe, clamp on read (after)
     - 178.9, 184.8, 182.7, 178.7
     - 3157
     - 3052
     - 4221

Every netlist keeps 5 DP16KD and 9 MULT18X18D and has 375 to 385 CCU2C. The
spread between seeds (up to 11 MHz) is as large as most differences between
rows, so the order of the later rows is not decided by these runs. The two
forms of the shift are the same logic, and the case statement was replaced
because Icarus warns on constant part selects inside ``always_comb``. The
worst paths of the final netlist are the heating shift and clip behind the
power sums (three seeds) and the lane shift from the multiplier output (one
seed, 5.4 ns). The lane shift closes the four-cycle state loop and cannot
take a register.

In the whole design
-------------------

These runs place and route the whole image as in the whole-design record,
with ``make synth`` and ``make pnr SEED=n NOSYNTH=1`` on a copy of the
committed tree with the branch files of the row. The top ties the new
snapshot port off, so synthesis removes the snapshot words. Regions are the
branch regions of the floorplan, given by ``flow/regions.py``.

.. list-table::
   :header-rows: 1

   * - Branch RTL
     - Regions
     - ``clk_bb``, seeds 1 and 2 (MHz)
     - Worst ``clk_bb`` path
   * - Committed (run J)
     - None
     - 111.19, 105.72
     - Lane slot select, multiplier into the weight sums
   * - Committed
     - By cell name
     - 113.87, 106.91
     - Lane slot select (seed 1), arm level into the sequencer (seed 2)
   * - Committed
     - Nearest multiplier or block RAM
     - 116.75, 117.77
     - Lane slot select in branch 6, shared sum enable in branch 0 (7.9 ns
       of route)
   * - Early state load and product registers
     - None
     - 104.84, 119.03
     - Arm level into the sequencer (5.1 ns of route), bank select of the
       parameter words in branch 5 (7.7 ns)
   * - The same
     - By cell name
     - Not finished
     - Legalisation did not end after 15 minutes on either seed
   * - Shift in two steps
     - None
     - 122.49, 120.66
     - Reset gate of the strobe into a power multiplier input (4.2 ns),
       lane shift (3.1 ns out of the DSP)
   * - Shift in two steps
     - Nearest
     - 125.06, 116.35
     - Seed 1 passes every clock, hold and crossing check (40 of 40), with
       the arm level into the sequencer as its worst path. Seed 2: lane adder
       through the clamp into the state select
   * - Parameter word copies
     - Nearest
     - 114.48, 106.61
     - bb register read-back (4.6 ns, outside the branch), lane adder through
       the clamp into the state select (seed 2)
   * - Sum enable copies
     - None
     - 115.85, 131.23
     - Settle lane shift (4.3 ns out of the DSP). Seed 2 passes every clock,
       hold and crossing check (40 of 40)
   * - Sum enable copies
     - Nearest
     - 115.71, 105.17
     - Lane adder (seed 1), lane shift (4.6 ns out of the DSP, seed 2)
   * - Final, seeds 1 to 4
     - None
     - 121.01, 111.19, 127.19, 113.26
     - Clamp of the selected state into the error (seed 1), lane shift
       (4.3 ns out of the DSP, seed 2), strobe feed into branch 4 (5.4 ns,
       seed 4). Seed 3 passes every check (40 of 40)
   * - Final, seeds 1 to 4
     - Nearest
     - 116.13, 118.09, 109.52, 109.87
     - Lane shift (1.6 and 3.3 ns out of the DSP, then 5 LUT levels), lane
       state clamp (seed 3), power shift into the heating clip (seed 4)

On the committed branch the regions raised both seeds (from 111.2 and 105.7
to 116.8 and 117.8 MHz). On the final branch they lowered ``clk_bb`` on three
seeds of four, so ``flow/pnr.sh`` leaves them off unless ``PNR_REGIONS``
names the script. Three of the twenty pipelined runs that finished met
``clk_bb``, one with regions and two without. Two seeds cannot separate
changes of a few MHz, because the same netlist moved by up to 16 MHz between
seeds.

What limits the pipelined branch in the whole device is the four-cycle state
loop of the thermal and settle lanes. The multiplier output has to reach the
shift logic in the same cycle, and in the full device that route takes 1.6
to 4.6 ns, against about 1.2 ns out of context, because the shift and adder
logic of a lane is placed up to 11 rows from its multiplier row. The loop has
no spare register: it holds the selected state, the multiplier's input and
output registers and the shifted step. A further cycle would have to come
from the sample spacing, which the specification fixes at four cycles.

.. code-block:: text

   final, regions, seed 2
   Info:   clk-to-q  0.58  0.58 Source branch[6].unit.model.lane_a.multiplier.multiplier.P18
   Info:    routing  3.27  3.85 Net branch[6].unit.model.lane_a.product[18] (92,34) -> (92,27)
   Info: 1.48 ns logic, 6.99 ns routing
   ERROR: Max frequency for clock '$glbnet$clk_bb': 118.09 MHz (FAIL at 122.94 MHz)

Checks
------

The final RTL passes the unit testbench at CI scope (14,685,537 checks, line
coverage 96.0 percent) and at full scope on seeds 1 and 2 (925.5 and 925.8
million checks, 0 failed). The testbench now also checks the snapshot words
against the model's states before each step, the bank of each sample, and
the reset values. Each new check was seen to fail on a planted fault:
``on[n-1]`` taken after its update, the select without the adder bypass, the
``S9`` reset value cleared, the snapshot slots one cycle early and every
snapshot word written to the first slot. The top-level testbench passes all
24 cases with the final unit, the regrouping change and the model's new
reset (``make top_tb``, 26 passed, latency 1,433.326 ns as before), and the
Icarus four-state run passes (414 checks). Every whole-design run that
finished passed the hold check (worst slack 0.059 ns at the assumed skew).

Not checked
~~~~~~~~~~~

- ``clk_bb`` in the whole device is not met on both seeds of any netlist.
- Seeds 3 and 4 of the whole design on every netlist but the final one, and
  seeds 3 and 4 of the full-scope unit testbench.
- The snapshot with a real capture. The image ties ``snapshot_take`` low
  until the capture is built, so synthesis removes the snapshot words from
  the whole-design runs. They add 30 TRELLIS_DPR16X4 and their read
  multiplexer to each branch region once they are kept.
- The block RAM outputs, as before (5.46 ns on one seed of an intermediate
  netlist).
