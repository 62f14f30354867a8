Tracked fits
============

With full fits of 78,047 ``clk_lms`` cycles the closed-loop study missed
0.15 dB or 1.5 degrees on five of eight seeds (run F of the eight-seed
study), and run H showed that a fit of a located branch on the first 2,048
samples at its stored position meets the bar on all 24 seeds. Commit
5c8a12c put the tracked fit into the model behind an option that was off.
Commit 1441214 builds it into the RTL engine, turns it on in the model and
in the reset value of ``TRACK_LENGTH`` (2,048), and follows the RTL's fit
time in ``LmsEngine::cycles``. The specification describes the fit in the
section Tracked fits.

RTL
---

The tracked pass runs on the existing steps of ``lms_front`` (snapshot
reload, accumulation, bank tail, refinement and checks) in a new order, so
it needs no new multiplier, EBR or state. The replay tag carries one more
bit that marks a result for the sums, so that a result that only feeds the
``t[n]`` store is taken at once. ``lms_regs`` holds ``TRACK_LENGTH`` at
0x011, and ``lms_engine`` takes it with the other settings.

The shorter fits exposed a lost report in the top-level case
``cap_review_c1``: a fit dropped after its buffer release was followed three
cycles later by the report of the waiting buffer of the same branch, while
the lms slice still stored the first one, so ``FIT_COUNT`` showed one
dropped fit of two. The engine now holds a report until the slice has
stored the one before. ``cap_review_c3`` aims its clear from the phases of a
first fit, which the second fit must repeat, so it now writes
``TRACK_LENGTH`` 0.

.. list-table::
   :header-rows: 1

   * - Unit (``synth_ecp5`` alone)
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
   * - ``lms_front`` before
     - 6,845
     - 1,524
     - 5,797
     - 5
     - 12
   * - ``lms_front`` after
     - 7,084
     - 1,565
     - 5,881
     - 5
     - 12
   * - ``lms_engine`` before
     - 10,904
     - 2,104
     - 7,890
     - 10
     - 24
   * - ``lms_engine`` after
     - 10,667
     - 2,143
     - 7,998
     - 10
     - 24

Out of context (``make ooc UNIT=lms_front FREQ=81.92``) the front reached
101.55 and 100.30 MHz on seeds 1 and 2 (101.90 and 93.34 before), with
11,954 TRELLIS_COMB and 5,881 TRELLIS_FF::

   PASS  clk_lms    target   81.92 MHz  constraint   81.92  achieved  101.55 MHz  (net clk_lms)
     clk_lms -> clk_lms: 9.85 ns, 75 steps, multipliers[1].multiplier.multiplier -> vector_i_TRELLIS_FF_Q_7

Fit time
--------

``LmsEngine::cycles`` had derived 29,872 cycles for a tracked fit of 2,048
samples before the RTL existed. The RTL took 26,933 to 27,271 in the engine
testbench, because the model kept the accumulation's fixed part of a whole
capture (5,183 cycles). That part now scales with the replayed length, which
gives 27,280. A least-squares fit over 24 measured accumulations gives about
4 cycles a replayed sample and 12 more a used one, so at lengths other than
512 and 2,048 the model can be a few percent off. The measured counts are in
the specification, section Timing of a tracked fit. The study's run H used
the earlier 29,872 cycles, so its fits were about 10 percent longer than the
RTL's.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make lms_tb`` (CI scope)
     - Front 96 cases (4,317 checks) and engine 96 cases (6,656 checks), all
       pass
   * - ``make lms_tb_planted``
     - 41 passed, 0 failed (17 new faults on the tracked path, each caught
       by a bit-exact comparison)
   * - ``make lms_tb_full`` (seeds 1 to 4)
     - Every bit-exact check passes. The timing cases listed in
       ``tb/lms/known_misses.txt`` fail as listed (dec 0 full fits 3
       percent under the model, dec 3 retried fits 6 percent over, lengths
       of 1,000 and 3,001 samples up to 5 percent over). On seed 2 two more
       timing cases go against the list: a retried fit took 44,301 cycles
       against the model's 45,277 (2.2 percent, over the 2 percent bar), and
       the front time at other lengths stayed within the bar, so the run ends
       with 6 passed and 2 failed
   * - ``make -C model test``
     - 72 passed, 0 failed
   * - ``make top_closed_loop_short``
     - Passes, with three first fits, which are full fits
   * - ``cap_review_c3`` with ``TRACK_LENGTH`` 0
     - Passes

The runs were made on the tree of commit c82892c with the tracked-fit change
applied, which is the RTL of commit 1441214 without the capture and
protection timing changes of commit b8de13e. The zero that a tracked replay
writes to the ``t[n]`` store for a fourth sample without ``permit`` is not
reached by any testbench case: a fault that drops it passes both benches.
