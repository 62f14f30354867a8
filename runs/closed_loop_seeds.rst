Closed-loop study over eight seeds
==================================

The closed-loop study now times its captures as the hardware schedule does:
``plan_captures`` steps ``CaptureSchedule`` once per sample, with the select
acknowledged two samples after each change, a free buffer whenever the engine
has released one, and the window counted as filled one sample after its last
observation sample. The amplifiers, observation paths, cold-start parameter
set, schedule registers and traffic settings are read from the case files in
``tests/cases/`` (``closed_loop_*.txt``), which ``closed_loop --write-cases``
writes from the study's built-in definitions. The study was run on seeds 1 to
8 with the frozen default engine settings, from the working tree on top of
04e6edb, with::

   make -C model study
   model/study/seeds.sh build/study/seeds            # with the bound fit
   model/study/seeds.sh build/study/seeds --no-bound

``seeds.sh`` keeps every report and curve file and ends with the worst branch
of each seed. The bar is 0.15 dB and 1.5 degrees from 1 us after each wake
edge over wakes 200 to 400.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Captures
     - Engine
     - Seeds that miss
   * - A
     - Committed study at 04e6edb: next wake after a free buffer, offsets 1,
       3, 10, 30, 100, 300 and 1,000 us
     - 41,452 cycles a fit
     - 3, 4, 8
   * - B
     - Hardware schedule, same offsets, settle 128 samples
     - 41,452
     - 3, 4, 7, 8
   * - C
     - Hardware schedule, offsets 0, 1, 3, 10, 30, 100, 300 and 1,000 us
     - 49,614
     - 2, 5, 6, 7, 8
   * - D
     - Hardware schedule, offsets 0, 0, 1, 3, 10, 30, 100 and 300 us (the
       committed case file)
     - 49,614
     - 2, 5
   * - E
     - As D
     - 45,884
     - 2

The engine column is the fit time that ``LmsEngine::cycles`` gave in the
working tree at the time of the run, because the engine model changed while
these runs were made. Runs C and D took 137 and 147 captures in seed 1,
against 159 in run B.

Worst branch of each seed (engine in dB and degrees, with the branch in
parentheses, then the static table):

.. list-table::
   :header-rows: 1

   * - Seed
     - A
     - B
     - C
     - D
     - E
     - Static
   * - 1
     - 0.126 (7), 1.31 (2)
     - 0.126 (7), 1.31 (2)
     - 0.138 (7), 1.16 (7)
     - 0.144 (3), 1.12 (2)
     - 0.129 (7), 1.22 (2)
     - 0.822, 6.12
   * - 2
     - 0.108 (7), 1.28 (2)
     - 0.108 (7), 1.28 (2)
     - 0.158 (7), 1.65 (2)
     - 0.140 (1), 1.53 (2)
     - 0.163 (7), 1.58 (7)
     - 0.776, 6.17
   * - 3
     - 0.114 (7), 1.76 (0)
     - 0.114 (7), 1.76 (0)
     - 0.117 (3), 1.36 (0)
     - 0.140 (7), 1.25 (2)
     - 0.122 (1), 1.18 (1)
     - 0.770, 6.17
   * - 4
     - 0.157 (7), 1.31 (0)
     - 0.157 (7), 1.31 (0)
     - 0.144 (2), 1.26 (1)
     - 0.120 (2), 1.21 (2)
     - 0.118 (1), 1.15 (2)
     - 0.766, 6.10
   * - 5
     - 0.129 (1), 1.47 (2)
     - 0.133 (7), 1.47 (2)
     - 0.136 (2), 2.26 (2)
     - 0.128 (7), 1.63 (2)
     - 0.129 (1), 1.45 (2)
     - 0.810, 6.15
   * - 6
     - 0.135 (1), 1.16 (7)
     - 0.110 (7), 1.49 (0)
     - 0.170 (1), 1.29 (2)
     - 0.128 (3), 1.42 (2)
     - 0.129 (7), 1.31 (2)
     - 0.762, 6.22
   * - 7
     - 0.143 (0), 1.29 (1)
     - 0.167 (1), 1.31 (6)
     - 0.152 (7), 1.23 (2)
     - 0.122 (3), 1.01 (2)
     - 0.123 (1), 1.22 (1)
     - 0.788, 6.16
   * - 8
     - 0.151 (1), 1.30 (0)
     - 0.151 (1), 1.30 (0)
     - 0.164 (2), 1.30 (2)
     - 0.115 (7), 1.04 (0)
     - 0.104 (5), 1.28 (2)
     - 0.772, 6.22

Runs A to C were made with the bound fit, runs D and E with ``--no-bound``
(the engine and static columns do not depend on it). The static table is 0.76 to
0.82 dB and 6.1 to 6.2 degrees on every seed.

Cause and fix
-------------

The bar was already missed on three of eight seeds by the committed study
(run A), which had been run on seeds 1 and 2 only. The misses sit in the
first 50 to 60 wakes of the measured range. On seed 3, branch 0 (the branch
whose 1 dB component lies at 10.2 us, between the 4.69 us and 22 us poles)
stays between 1.50 and 1.76 degrees from wake 203 to 256 and then recovers.
On the other seeds a single wake goes 0.001 to 0.017 dB over. By wake 200 a
branch has had 9 or 10 fits, and the sums have not yet settled on the fast
components, so the schedule rather than the solver sets the margin.

Adding offset 0, a capture that starts on the wake sample itself, puts the
settle transient and the fast states moving from their off values into the
sums, which is where the branches that miss are weakest. With the slower
engine of run C one such entry was not enough, and the 1 ms offset often fell
in an off period (``no lag`` or ``few samples``). Run D takes offset 0 twice
in every eight captures of a branch and drops 1 ms, and misses only seeds 2
and 5, each on branch 2 in phase (1.53 and 1.63 degrees). That is the
committed schedule. With the engine at 45,884 cycles a fit (run E) it misses
seed 2 only, on branch 7 at wake level (0.163 dB, 1.58 degrees).

Some lines of the run D report of seed 5::

   captures: 148 armed, 148 started, 147 filled, 146 fitted, 49614 clk_lms cycles a fit
   branch 2 engine: ok 18 no lag 1, written 17, saturated samples 0, capture error -17.3 dB first, -38.6 dB last
   engine misses the bar of 0.15 dB and 1.5 deg

Run F, fit time of the RTL
--------------------------

The RTL engine was then measured: the front half takes 68,944 ``clk_lms``
cycles a fit at the reset settings and the back half 9,104, so
``LmsEngine::cycles`` now gives 78,047 cycles (1.27 ms) in place of the
estimate. With the committed case files and ``--no-bound``, commit
e21e026 plus that model change, five of eight seeds miss::

   seed  engine dB (branch)  engine deg (branch)  static dB  static deg  result
      1      0.197 (2)         3.11 (2)      0.822        6.12  misses
      2      0.264 (7)         2.83 (7)      0.776        6.17  misses
      3      0.159 (6)         1.60 (6)      0.770        6.17  misses
      4      0.142 (5)         1.41 (2)      0.766        6.10  meets
      5      0.180 (1)         1.83 (1)      0.810        6.15  misses
      6      0.168 (5)         2.01 (5)      0.762        6.22  misses
      7      0.146 (7)         1.43 (1)      0.788        6.16  meets
      8      0.141 (6)         1.29 (6)      0.772        6.22  meets

The longer fit gives each branch fewer fits before wake 200, and the misses
grow with the fit time (run E at 45,884 cycles missed one seed). The
front's replay, refinement and accumulation are still above the estimate's
per-step figures, so the engine's fit time remains the first thing to cut.

Not met and not checked
-----------------------

The bar is not met on seed 2 in run E, the last run (branch 7, 0.163 dB and
1.58 degrees), and on seeds 2 and 5 in run D. The engine model changed twice
while these runs were made (41,452, then 49,614, then 45,884 cycles a fit),
and the bound fit was not run for D and E. A faster fit gives more
fits before wake 200, which is what the misses need, so the engine's fit time
is the first thing to shorten. The schedule variants were tried on one set of
traffic settings only, and no floating-point reference of the schedule was
made. Nothing here has been compared with the RTL of the engine; the capture
RTL was checked against the capture and schedule models in a separate
harness.
