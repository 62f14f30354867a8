Engine area
===========

The whole design filled 76 percent of the LUTs at commit e21e026, and the
router stopped converging (``runs/full_pnr.rst``, run Q). The LMS engine was
the largest unit, about 23,000 logic cells against an estimate of 6,000 LUTs,
so both halves were reduced without a change of behaviour. The changes are in
commit c9ee965. The figures below come from ``yosys`` ``synth_ecp5`` of each
unit alone, before (commit cdb76f0) and after, and from ``make ooc``.

Front half
----------

The engine front (``lms_front`` with ``lms_replay`` and its parts) was the
largest unit of the design, so it was reduced without any change of
behaviour. Every result bit, status and cycle count stays as it was, and the
front and engine testbenches print the same test lines before and after,
cycle counts included.

Most of the registers went in four places. The twelve multipliers kept their
operand and product registers in the fabric (864 TRELLIS_FF), so they now
use the registers of the MULT18X18D, as the branch multiplier does. The ten
replay states sat in registers behind write multiplexers and now use one
distributed RAM for each state lane. The magnitude unit used a 64-bit
shift-and-add squarer for each part and a 64-bit root, and now squares both
parts in one shifting register and takes the root on a 36-bit remainder,
with the same 65 cycles. The whole-lag, refinement and error sums were
wider than their contents (48 bits where 41, 42, 28 and 48 suffice).

Most of the logic went in the sums of the accumulation and in three-input
additions. Yosys maps ``a + b + c`` to a full-adder layer of about two LUT4
a bit in front of the carry chain, so the lane sums of the whole-lag
correlation add their two products in a register stage first, the target
rounding and the power-term rounding put their carry in as a low bit of both
operands, and the two product pairs of the per-sample terms share one adder
each. Each multiplier of the sums now forms whole rows of the matrix, which
cuts the weight and basis selection to a few inputs a lane, and the power
terms of cycles 5 to 7 go through the same lane path as the sum words. The
refinement taps sum in three registers that move up at each term instead of
three rotating slots, and the sum banks add each term to the word read in
the same cycle.

.. list-table::
   :header-rows: 1

   * - Module (synthesized alone)
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DPR16X4
     - DP16KD
     - MULT18X18D
     - PFUMX, L6MUX21
   * - ``lms_front`` before
     - 10,412
     - 1,756
     - 7,875
     - 158
     - 5
     - 12
     - 1,175, 12
   * - ``lms_front`` after
     - 6,845
     - 1,524
     - 5,797
     - 192
     - 5
     - 12
     - 767, 16
   * - ``lms_replay`` before
     - 2,529
     - 266
     - 2,598
     - 41
     - 0
     - 6
     - 304, 14
   * - ``lms_replay`` after
     - 1,912
     - 228
     - 1,686
     - 71
     - 0
     - 6
     - 208, 16
   * - ``lms_front_magnitude`` before
     - 553
     - 197
     - 490
     - 0
     - 0
     - 0
     - 0, 0
   * - ``lms_front_magnitude`` after
     - 338
     - 71
     - 232
     - 0
     - 0
     - 0
     - 19, 12
   * - ``lms_front_vertex`` before
     - 239
     - 125
     - 228
     - 0
     - 0
     - 0
     - 0, 0
   * - ``lms_front_vertex`` after
     - 265
     - 116
     - 213
     - 0
     - 0
     - 0
     - 4, 0
   * - ``lms_front_pole`` before
     - 569
     - 30
     - 384
     - 0
     - 0
     - 1
     - 190, 66
   * - ``lms_front_pole`` after
     - 569
     - 30
     - 232
     - 0
     - 0
     - 1
     - 190, 67

Counted as LUT4 plus two for each CCU2C, the front went from 13,924 to
9,893 (29 percent less), and its flip-flops from 7,875 to 5,797 (26 percent
less). The 34 more DPR16X4 hold the replay states and the branch positions.
Placed out of context, the front takes the TRELLIS_COMB and TRELLIS_FF
counts below, which include the RAM and carry cells.

.. list-table::
   :header-rows: 1

   * - Run (``make ooc UNIT=lms_front FREQ=81.92``)
     - TRELLIS_COMB
     - TRELLIS_FF
     - ``clk_lms`` Fmax (MHz)
   * - Before, seed 1 (cdb76f0)
     - 15,410
     - 7,875
     - 94.14
   * - After, seed 1
     - 11,571
     - 5,797
     - 101.90
   * - After, seed 2
     - 11,571
     - 5,797
     - 93.34

The worst path after the change runs from the product of multiplier 1
through the I pair adder, the rounding and the saturation into
``vector_i``. The report lines of the two runs are:

.. code-block:: text

   PASS  clk_lms    target   81.92 MHz  constraint   81.92  achieved  101.90 MHz  (net clk_lms)
     clk_lms -> clk_lms: 9.81 ns, 71 steps, multipliers[1].multiplier.multiplier -> vector_i_TRELLIS_FF_Q_14
   PASS  clk_lms    target   81.92 MHz  constraint   81.92  achieved   93.34 MHz  (net clk_lms)
     clk_lms -> clk_lms: 10.71 ns, 75 steps, multipliers[1].multiplier.multiplier -> vector_i_TRELLIS_FF_Q_5

Before the change the worst path of seed 1 ran from the vertex quotient
into ``fine_position`` (10.62 ns). The vertex now registers its clamped
offset in the cycle before ``done``, with the same 12 cycles from start to
done.

The front testbench (37 cases) and the engine testbench (50 cases) pass
with the same test lines as before, and every planted fault of the front and
of the RTL it touches is still caught.

A cut of 40 percent in both logic and flip-flops was sought and not
reached. The rest sits mostly in the state steps of the
replay (the 41-bit step shifter of each lane), the operand selection of the
twelve multipliers, the five copies of the nine bases that the replay and
the sums hold for samples in flight, and the magnitude and vertex units.
These follow from the schedule, which stays as it is so that no cycle count
changes.

Back half
---------

The whole design filled 76 percent of the LUTs, and the router stopped
converging. The back half of the LMS engine (``lms_solve``, ``lms_sums``,
``lms_regs``, ``lms_bank_writer`` and the ``lms_engine`` glue) held about
5,400 LUT4, 824 CCU2C and 2,850 FF for a datapath that the specification
describes as one multiplier, one shifter, one accumulator and one divider.
Most of that area was in multiplexers and in shifters, which yosys maps
poorly on this part: a 64-bit variable shift took about 780 LUT4 alone, and
every 4-input multiplexer took four LUT4.

The solve had a left and a right 64-bit shifter, two 64-bit saturation masks
compared against the exponent on every bit, an eleven-way accumulator
operand, a rounding adder behind the multiplier, a second product register,
copies of the divider operands and a 64-bit write register. It now shifts by
whole 16 bits in the first cycle and by 0 to 15 bits on four MULT18X18D in
the second. A left shift saturates from the position of the top bit that
differs from the sign, which the exponent search already finds. The rounding
by 2^32 rides on the accumulator carry, the sweep steps and ``W[0]`` use a
29-bit adder of their own, the ridge comes from ``S[0][0]`` in one shift by
``x + z``, and the two residual parts rotate through one subtractor. The
divider takes its operands in its start cycle and keeps the dividend and the
quotient in one register. The sums take ``S >>> f`` on four MULT18X18D, add the capture word in the
cycle after the read, and drop the read-during-write bypass that yosys added
to the RAM, because no word is read in the cycle it is written. The register file reads the fit results from the
engine while it stores them, in place of a 201-bit copy. Every step keeps its
cycle count.

Area was measured with ``yosys`` ``synth_ecp5``, each unit alone, on commit
cdb76f0 and on the changed tree based on it. The back half is the whole
``lms_engine`` less ``lms_front`` alone (10,412 LUT4, 1,756 CCU2C and 7,875
FF). Synthesis of ``lms_engine`` with ``lms_front`` as a black box gives the
same direction (LUT4 5,363 to 3,784, CCU2C 813 to 579, FF 2,864 to 2,125).

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - FF
     - DPR16X4
     - DP16KD
     - MULT18X18D
     - PFUMX / L6MUX21
   * - ``lms_solve`` before
     - 4,023
     - 699
     - 1,384
     - 38
     - 0
     - 4
     - 935 / 200
   * - ``lms_solve`` after
     - 2,599
     - 430
     - 999
     - 33
     - 0
     - 8
     - 438 / 88
   * - ``lms_sums`` before
     - 922
     - 49
     - 377
     - 0
     - 4
     - 0
     - 261 / 118
   * - ``lms_sums`` after
     - 277
     - 81
     - 237
     - 0
     - 4
     - 4
     - 7 / 0
   * - ``lms_regs`` before
     - 748
     - 25
     - 601
     - 0
     - 1
     - 0
     - 184 / 82
   * - ``lms_regs`` after
     - 620
     - 21
     - 386
     - 0
     - 1
     - 0
     - 109 / 20
   * - ``lms_bank_writer`` before and after
     - 254
     - 7
     - 133
     - 20
     - 0
     - 0
     - 48 / 0
   * - ``lms_engine`` before
     - 15,854
     - 2,580
     - 10,723
     - 216
     - 10
     - 16
     - 2,038 / 144
   * - ``lms_engine`` after
     - 13,867
     - 2,347
     - 10,000
     - 211
     - 10
     - 24
     - 1,570 / 23
   * - Back half before
     - 5,442
     - 824
     - 2,848
     -
     -
     -
     -
   * - Back half after
     - 3,455
     - 591
     - 2,125
     -
     -
     -
     -

Counting each CCU2C as two LUT4, the back half went from 7,090 to 4,637
LUT4 (35 percent less) and from 2,848 to 2,125 FF (25 percent less). With
the front as a black box the figures are 6,989 to 4,942 (29 percent) and
2,864 to 2,125 (26 percent). The two counts differ because yosys and abc
map the same logic differently in each context, and single units moved by
up to 100 LUT4 between small, unrelated edits. A cut of 40 percent was not
reached on either count.
The engine uses 8 more MULT18X18D and 5 fewer TRELLIS_DPR16X4.

Out of context at 81.92 MHz (``make ooc UNIT=<unit> FREQ=81.92``, seed 1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (MHz)
     - After (MHz)
     - Worst path after
   * - ``lms_solve``
     - 86.94
     - 95.40
     - ``done`` to the weight table write, 10.48 ns
   * - ``lms_sums``
     - 125.50
     - 97.44
     - ``held_sum`` through the forgetting multipliers and the subtractor to
       ``write_data``, 10.26 ns
   * - ``lms_regs``
     - 185.53
     - 191.79
     - result RAM to the count, 5.21 ns
   * - ``lms_engine``
     - 85.66 (earlier front, eff88ec)
     - 92.46 (``clk_bb`` 189.86)
     - ``fit_forget_shift`` through the forgetting multipliers to
       ``sums.write_data``, 10.82 ns

A first version wrote the folded word into the RAM straight from the
subtractor and decoded ``2^(16 - f)`` with a subtract. ``lms_sums`` alone
reached 86.96 MHz, but ``lms_engine`` out of context missed with
``clk_lms`` at 74.71 MHz:

.. code-block:: text

   ERROR: Max frequency for clock 'clk_lms': 74.71 MHz (FAIL at 81.92 MHz)
   clk_lms -> clk_lms: 13.39 ns, 139 steps, fit_forget_shift_TRELLIS_FF_Q -> sums.words.0.3

The write register is back, as before the change, and the factors of both
shifts are decoded without arithmetic (the solve registers its factor in the
first shift cycle). This costs 88 FF and gave the figures above.

``make lms_tb`` passed (front 37 cases, engine 50 cases), and so did ``make
lms_tb_full`` (seeds 1 to 4, front 88 and engine 116 cases each) and ``make
icarus_x`` (414 passed). Two cycle-by-cycle comparisons of the old and the
new units, kept outside the repository because they need a copy of the old
RTL, drove random sums, weights and settings through both ``lms_solve``
versions (60,000 solves, every write, read address while busy, status flag
and result weight equal) and both ``lms_sums`` versions (3,000 folds with
every forget shift and clears, every word read back equal). Each was seen to
fail on a planted fault. The old RTL could build its saturation mask from the
exponent of the previous solve during the normalise step, and so falsely
saturate ``R[0][0]`` after a solve with ``x`` of -30 or less. The new RTL
follows the model there, and no test reaches the case.

Planted faults
--------------

``make lms_tb_planted`` caught 23 of its 24 faults on commit cdb76f0 and on
both halves. Row 16 planted nothing, because commit ecc05e8 renamed the fit
toggle to ``report_toggle`` and the row still named ``fit_toggle``. The row
now follows the renamed line (``report_toggle <= !report_toggle;``), and the
fault is caught (11 failing tests). That run is outside CI, so the stale row
was not seen until this change.
