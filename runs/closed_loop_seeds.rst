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

Cause of the misses of run F
----------------------------

Run F was repeated from the working tree on top of cdb76f0 and gave the same
table. The study now has a ``--log`` file with every wake and every fit of
the engine, which the figures below come from.

Every fit of run F ended with ``ok`` except captures at the two longest
offsets, of which 39 of 128 ended with ``no lag`` or ``few samples`` because
the branch had gone off. The wakes over the bar are spread over wakes 200 to
341. Some are in the first 10 us of a wake, where the settle term and the 2 us
component act (seed 2, branch 1, +0.15 to +0.19 dB at 2.5 to 3.6 us). Others
are also hundreds of microseconds into a long burst (seed 1, branch 2, whose
1 dB component is at 224 us, 3.11 degrees at 473 us). Two fits in a row
at the long offsets of branch 7 of seed 2 ended with ``no lag``, so its
weights stayed from wake 225 to wake 328, where it reached 0.264 dB.

The count of wakes over the bar over all 64 branches of seeds 1 to 8 falls
with the wake number, from 129 in wakes 151 to 200 to 47, 20, 14 and 0 in the
next four groups of 50. The weights are still converging at wake 200, where
a branch has had five or six fits. Three checks point to the number of fits
rather than to the solve or its settings:

* The floating-point solve of the same sums (``--exact-solve``) gives the same
  figures within 0.02 dB and 0.15 degrees, so the Gauss-Seidel sweeps are not
  the limit.
* A stronger ridge (``z`` = 8) slows the convergence, and a weaker one (16,
  20) makes the early fits wander, which is worse. All three miss on all
  eight seeds. The ridge towards the weights in use sets the step of each fit
  in the weakly excited directions, so only more fits help.
* With the fit time alone changed (``--fit-cycles``, fits otherwise as in run
  F), the wakes over the bar go from 82 at 78,047 cycles to 13 at 64,000, 22
  at 58,000, 17 at 50,000 and 1 at 45,370. The count of seeds that miss is a
  noisy measure at this margin (4, 6, 5 and 1 of 8).

Runs G and H, tracked fits
--------------------------

A tracked fit (specification, section Tracked fits) is the fit of a branch
that is already located. It accumulates at the branch position in the one
replay, refines around that position and leaves out the alignment replay,
the whole-lag correlation and the coarse fraction. A tracked fit that fails
the error check is tracked once more one sample to the side, which is where a
window that opened a sample early or late puts the capture. It is
``LmsConfig::track_located`` with ``tracked_length`` in the model, off by
default, and ``--track L`` in the study. The first fit of each branch is a
full fit. The plan times every fit by its kind (full, tracked or retried),
plans again until every fit was timed as the kind it turned out to be, and
counts a fit still timed as the wrong kind after six passes as a miss. The
runs without window jitter below settled in one pass.

Run G tracks over the whole capture (45,370 cycles a tracked fit). Run H
tracks over its first 2,048 samples (29,872 cycles). Run G was chosen on seeds
1 to 8 and then run on seeds 9 to 16, where it missed three. Run H was chosen
on seeds 1 to 8 after that, so seeds 17 to 24 are the set it had not been
tuned on. Made with::

   SEEDS="1 2 3 4 5 6 7 8" model/study/seeds.sh build/study/run/F1 --no-bound
   SEEDS="1 2 3 4 5 6 7 8" model/study/seeds.sh build/study/run/G1 --no-bound --track 4096
   SEEDS="1 2 3 4 5 6 7 8" model/study/seeds.sh build/study/run/H1 --track 2048

and the same with seeds 9 to 16 and 17 to 24 (all three with
``--no-bound``). Worst branch of each seed, engine in dB and degrees with the
branch in parentheses, then the static table:

.. list-table::
   :header-rows: 1

   * - Seed
     - F
     - G
     - H
     - Static
   * - 1
     - 0.197 (2), 3.11 (2)
     - 0.142 (2), 1.14 (2)
     - 0.104 (7), 1.37 (0)
     - 0.822, 6.12
   * - 2
     - 0.264 (7), 2.83 (7)
     - 0.145 (1), 1.18 (7)
     - 0.119 (3), 1.12 (2)
     - 0.776, 6.17
   * - 3
     - 0.159 (6), 1.60 (6)
     - 0.159 (6), 1.21 (7)
     - 0.140 (6), 1.11 (1)
     - 0.770, 6.17
   * - 4
     - 0.142 (5), 1.41 (2)
     - 0.114 (5), 1.19 (2)
     - 0.107 (7), 1.07 (6)
     - 0.766, 6.10
   * - 5
     - 0.180 (1), 1.83 (1)
     - 0.142 (1), 1.12 (6)
     - 0.112 (7), 1.03 (2)
     - 0.810, 6.15
   * - 6
     - 0.168 (5), 2.01 (5)
     - 0.137 (7), 1.27 (7)
     - 0.135 (2), 1.06 (2)
     - 0.762, 6.22
   * - 7
     - 0.146 (7), 1.43 (1)
     - 0.109 (7), 1.23 (7)
     - 0.108 (0), 1.02 (2)
     - 0.788, 6.16
   * - 8
     - 0.141 (6), 1.29 (6)
     - 0.098 (1), 1.16 (2)
     - 0.107 (7), 1.17 (2)
     - 0.772, 6.22
   * - 9
     - 0.238 (1), 2.00 (1)
     - 0.192 (1), 1.31 (1)
     - 0.135 (3), 1.10 (1)
     - 0.792, 6.24
   * - 10
     - 0.136 (7), 1.18 (2)
     - 0.107 (7), 1.06 (2)
     - 0.096 (7), 1.01 (2)
     - 0.810, 6.09
   * - 11
     - 0.147 (2), 1.64 (2)
     - 0.140 (2), 2.00 (2)
     - 0.109 (2), 1.09 (2)
     - 0.808, 6.08
   * - 12
     - 0.153 (7), 1.31 (0)
     - 0.131 (1), 1.16 (1)
     - 0.137 (2), 1.18 (2)
     - 0.768, 6.22
   * - 13
     - 0.152 (7), 2.10 (6)
     - 0.143 (3), 1.11 (6)
     - 0.118 (3), 1.33 (2)
     - 0.780, 6.19
   * - 14
     - 0.157 (6), 2.22 (6)
     - 0.132 (6), 1.18 (2)
     - 0.120 (1), 1.04 (2)
     - 0.785, 6.36
   * - 15
     - 0.163 (3), 1.28 (3)
     - 0.159 (1), 1.84 (2)
     - 0.095 (1), 0.95 (2)
     - 0.789, 6.08
   * - 16
     - 0.158 (3), 1.52 (2)
     - 0.113 (1), 1.02 (6)
     - 0.092 (1), 1.03 (2)
     - 0.775, 6.26
   * - 17
     - 0.180 (1), 1.54 (6)
     - 0.174 (1), 1.12 (1)
     - 0.111 (1), 1.05 (6)
     - 0.812, 6.11
   * - 18
     - 0.171 (2), 1.45 (6)
     - 0.105 (3), 1.06 (6)
     - 0.104 (2), 1.01 (6)
     - 0.779, 6.08
   * - 19
     - 0.156 (2), 1.66 (2)
     - 0.136 (1), 1.34 (2)
     - 0.114 (2), 1.08 (2)
     - 0.776, 6.07
   * - 20
     - 0.129 (7), 1.68 (2)
     - 0.100 (7), 1.13 (2)
     - 0.108 (7), 1.10 (0)
     - 0.841, 6.03
   * - 21
     - 0.133 (1), 1.39 (2)
     - 0.119 (4), 1.11 (2)
     - 0.094 (3), 1.12 (6)
     - 0.791, 6.16
   * - 22
     - 0.152 (6), 1.64 (2)
     - 0.188 (6), 1.15 (6)
     - 0.114 (0), 0.86 (2)
     - 0.800, 6.10
   * - 23
     - 0.127 (7), 1.93 (3)
     - 0.164 (7), 1.50 (7)
     - 0.096 (1), 1.02 (2)
     - 0.758, 5.97
   * - 24
     - 0.121 (2), 1.28 (2)
     - 0.117 (1), 1.07 (6)
     - 0.108 (7), 1.06 (2)
     - 0.783, 6.24

.. list-table::
   :header-rows: 1

   * - Seeds
     - F misses
     - G misses
     - H misses
   * - 1 to 8
     - 5
     - 1 (seed 3)
     - 0
   * - 9 to 16
     - 7
     - 3 (seeds 9, 11, 15)
     - 0
   * - 17 to 24
     - 6
     - 3 (seeds 17, 22, 23)
     - 0

Run H meets the bar on all 24 seeds, with the worst branch at 0.140 dB (seed
3) and 1.37 degrees (seed 1). The engine is then the only change, and the
study's amplifiers, schedule and traffic are those of run F. On seeds 1 to
8 the best fixed weights (the bound fit) give 0.020 to 0.088 dB and 0.30 to
1.07 degrees over the 64 branches. A branch has had about twelve fits by
wake 200, against five or six in run F. Some lines of the seed 3 report of
run H::

   captures: 218 armed, 218 started, 218 filled, 216 fitted, 78047 clk_lms cycles a fit
   engine: tracked fits 29872 clk_lms cycles
   branch 6 engine: wake 200, 12 fits, capture error -34.3 dB
   branch 6 engine: ok 23 no lag 2 few samples 2, written 23, saturated samples 0, capture error -12.9 dB first, -38.2 dB last
   engine meets the bar of 0.15 dB and 1.5 deg

Tracking alone does not make a fit better. Run with tracked fits but the
fit time held at 78,047 cycles, seeds 1 to 8 miss as often as in run F (5 of
8, 106 wakes over the bar), so the gain comes from the fit time alone.

Half the capture is better than the whole one, because once the weights have
converged the error is set by how many distinct wakes and heat histories the
sums have seen, not by the samples in each capture. Decimation 1 with tracked
fits over the whole capture (more samples, slower fits) misses on 3 of 8
seeds, and a forget shift of 8, which keeps nearly every capture, misses on
2 of 8. Tracked fits over 1,024 samples (22,123 cycles) miss on 3 of 8
seeds. A capture then uses too few samples, and the schedule, which needs its settle time, a wake and the fill
for every capture, gives 258 captures in seed 1 where the fit time alone
would allow about 300.

Trials that were not kept
-------------------------

These were run on seeds 1 to 8 only, with ``--no-bound``. The options marked
as removed were made in the working tree for the trial and are not in the
model.

.. list-table::
   :header-rows: 1

   * - Trial
     - Fit cycles
     - Seeds that miss
     - Worst dB, degrees
   * - Run F with the offset table reordered (0, 100, 0, 300, 1, 30, 3 and
       10 us, then 0, 30, 0, 100, 1, 300, 3 and 10 us)
     - 78,047
     - 7, 6
     - 0.287, 2.83 and 0.225, 2.37
   * - Whole-lag search over the lags around the branch position only,
       evaluated by its fit time (its results equal those of the full search
       whenever the peak lies in the window)
     - 65,859
     - 2
     - 0.229, 3.17
   * - Every sample of the first 256 or 512 of a capture used (removed)
     - 78,047
     - 5, 4
     - 0.244, 3.15 and 0.224, 3.19
   * - Tracked, whole capture, offsets 0, 0, 0, 1, 3, 10, 30 and 100 us
     - 45,370
     - 3
     - 0.164, 1.50
   * - Tracked, whole capture, trigger only when the branch is on at the
       first reference sample (schedule option, removed). In seed 1, 13 of
       the 145 started captures did not fill
     - 45,370
     - 5
     - 0.199, 2.07
   * - Tracked, whole capture, refinement over the first half (removed)
     - 39,334
     - 1
     - 0.161, 1.42
   * - Tracked, whole capture, 16 sweeps
     - 41,626
     - 1
     - 0.192, 1.29
   * - Tracked, whole capture, forget shift 5
     - 45,370
     - 1
     - 0.170, 1.28

The whole-lag search around the branch position must cover six lags (one
sample of jump either way and the neighbours of the peak). A pass serves
four lags spaced four apart, so six adjacent lags take four passes of 1,011
reads, and the search saves only about 12,200 of its 16,518 cycles.

Run H with window jitter
------------------------

The study's observation window opens on the same sample every time, but in
the hardware the crossing from ``clk_bb`` to ``clk_obs`` adds one or two
samples, and which one can change from one capture to the next. The option
``--window-jitter P`` moves the window of every capture to the other sample
with probability ``P``, by shifting the captured observation by one sample.
On seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Jitter
     - Fits
     - Seeds that miss
     - Worst dB, degrees
   * - 0 (run H)
     - Tracked, 2,048
     - none
     - 0.140, 1.37
   * - 0.02
     - Tracked, 2,048
     - none
     - 0.147, 1.36
   * - 0.1
     - Tracked, 2,048
     - 3, 5 and 8
     - 0.208, 1.36
   * - 0.5
     - Tracked, 2,048
     - 3, 5, 6, 7 and 8 (the plan did not settle on 5, 7 and 8)
     - 0.162, 1.42
   * - 0.1
     - Full (run F)
     - 1, 2, 3, 5 and 6, as without jitter
     - 0.264, 3.09

Full fits carry the jump into the branch position and do not notice it. A
tracked fit pays 20,589 cycles for each retry. At 0.1, 19 of the 202 fits of
seed 1 were retried (50,461 cycles each), and the margin of run H is gone.
At 0.5 the plan did not settle within six passes on three seeds, which the
study counts as a miss, so that row bounds the damage rather than measures
it.
How often the real crossing changes its sample is not known. It depends on
how near the ``clk_bb`` to ``clk_obs`` phase sits to a strobe boundary and
how fast it drifts.

Not met and not checked
-----------------------

When these runs were made the tracked fit was in the model only, and its
fit time was derived from the measured steps of the full fit. The RTL engine
has since been given tracked fits (``runs/tracked_fit.rst``), which take
26,933 to 27,271 cycles at 2,048 samples, and ``LmsEngine::cycles`` now
gives 27,280. Runs G and H were not repeated with that count, so their fits
were about 10 percent longer than the RTL's. The full-fit runs B to F are
repeated with ``--track 0``, because tracked fits are now the default. The study times every fit
of a kind alike, although a capture with more used samples takes longer in
the accumulation (the measured count fits about 12 cycles a used sample), and
a fit that ends with ``no lag`` or ``bank mixed`` is timed as a whole fit.
Runs G and H have no window jitter, and run H meets the bar with jitter up
to 0.02 only. The return from a retried ``poor fit`` to a full search was
checked only by the model's unit test. The bound fit was run for run H on
seeds 1 to 8 only. The RTL closed loop through the pins is recorded in ``runs/closed_loop_rtl.rst``.
