Closed loop in RTL through the pins
===================================

The adaptation loop was closed in the RTL for the first time. The top-level
testbench sends the closed-loop study's traffic on ``bb_data``, passes the
converter samples of the selected branch through the study's amplifier and
observation path onto ``obs_data``, and after its set-up writes nothing more.
The capture schedule, the alignment, the fit and the bank write all run in
the RTL. The testbench follows them with the bit-exact model, as described in
the testbench guide, section Closed loop.

The runs were made from the working tree on top of cdb76f0 with Verilator
5.046, on a shared machine under a load of 15 to 68:

.. code-block:: text

   make top_closed_loop_short BUILD=build/loop
   make top_closed_loop BUILD=build/loop

The logs are in ``build/loop/tb_top/closed_loop_short/`` and
``build/loop/tb_top/closed_loop/``.

Short run
---------

``closed_loop_short`` passed with 872,554 checks and none failed. It
simulated 5.416 ms in 218 to 256 s of wall time in two runs. Five captures
started and filled, and the engine ended three fits, each with status ok, and
wrote three banks:

.. list-table::
   :header-rows: 1

   * - Fit
     - Branch
     - First reference sample (slot)
     - ``P`` = ``Pc``
     - Used
     - ``E``
     - ``D``
   * - 1
     - 0
     - 35,568
     - 2,967
     - 504
     - 67,306,741
     - 1,490,266,754
   * - 2
     - 1
     - 46,558
     - 3,238
     - 501
     - 37,579,258
     - 1,243,183,001
   * - 3
     - 2
     - 83,953
     - 3,494
     - 514
     - 16,797,527
     - 2,047,488,776

Every field equals the model's fit of the capture that the model path built,
and every observation window was accepted 13 samples before the pre-delay of
8. The engine read 4,096 reference, 4,096 observation and 78 meta words of
each capture, and none differed from the model. Each committed bank equalled
the model's set, the active bank read back the fitted weights 150 us after
the commit, and all 146,175 converter groups with traffic equalled both the
scoreboard and the testbench's model path. These lines are from the log:

.. code-block:: text

   2534045.395 ns  branch 0 committed a fitted set, w[0] -24862+44743j
   2625760.726 ns  fit 1: branch 0, status ok, P 2967, Pc 2967, 504 used, E 67306741, D 1490266754
   2625760.726 ns  capture of branch 0 taken at slot 35568, observation window -13 samples from the pre-delay
   2625760.726 ns  capture of branch 0: 4096 reference, 4096 observation and 78 meta words read by the engine, 0 differ from the model
   2896016.941 ns  branch 0: the active bank reads back the fitted weights

The short run measures from wake 2, so its worst error comes from the wakes
before the first fit of each branch, with the cold-start set:

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins dB, deg
     - Model dB, deg
     - Static dB, deg
     - Wakes
     - Fits
   * - 0
     - 1.552, 10.40
     - 1.552, 10.40
     - 0.674, 5.44
     - 17
     - 1
   * - 1
     - 1.677, 10.30
     - 1.677, 10.30
     - 0.702, 4.48
     - 17
     - 1
   * - 2
     - 1.597, 9.05
     - 1.597, 9.05
     - 0.682, 4.04
     - 16
     - 1
   * - 3
     - 1.280, 6.44
     - 1.280, 6.44
     - 0.506, 3.53
     - 17
     - 0
   * - 4
     - 1.006, 4.62
     - 1.006, 4.62
     - 0.355, 2.65
     - 18
     - 0
   * - 5
     - 0.757, 3.55
     - 0.757, 3.55
     - 0.247, 1.67
     - 16
     - 0
   * - 6
     - 1.724, 10.82
     - 1.724, 10.82
     - 0.663, 4.32
     - 19
     - 0
   * - 7
     - 1.695, 10.51
     - 1.695, 10.51
     - 0.693, 5.97
     - 15
     - 0

Long run
--------

``closed_loop`` was started at 22:13 UTC and ran until every branch had had
401 wakes. It simulated 118.358 ms in 5,597 s of wall time. Every one of its
21,580,373 checks passed except the bar:

.. code-block:: text

   118358424.270 ns  FAIL  the closed loop misses the bar of 0.15 dB and 1.5 deg over wakes 200 to 400
   118358424.270 ns  captures: 94 started, 94 filled, 0 cancelled, 0 skipped; 94 schedule entries seen at the pins
   3615762 converter groups against the model path, 0 differ
   21580372 passed, 1 failed

The engine ended 92 fits: 87 ok, 4 with few samples and 1 without a lag. All
92 reports equalled the model's, every capture word that the engine read
equalled the model's capture, the 87 committed banks equalled the model's
sets and read back from the active bank, and every observation window was
accepted 13 samples before the pre-delay. The fit without a lag was a capture
of branch 0 at an offset of 3,072 samples. Its report still carries a
position, 973 used samples and ``E`` and ``D``, which the model does not
define for that status, and the later fits of branch 0 show that those sums
were not added.

.. list-table:: Worst error from 1 us after each wake edge, wakes 200 to 400,
   traffic seed 1
   :header-rows: 1

   * - Branch
     - Pins dB, deg
     - Model dB, deg
     - Static dB, deg
     - Study engine dB, deg
     - Wakes
     - Fits
     - Writes
   * - 0
     - 0.115, 1.11
     - 0.115, 1.11
     - 0.741, 5.73
     - 0.066, 1.19
     - 412
     - 12
     - 11
   * - 1
     - 0.153, 1.50
     - 0.153, 1.50
     - 0.764, 4.73
     - 0.158, 1.41
     - 407
     - 12
     - 12
   * - 2
     - 0.134, 1.25
     - 0.134, 1.25
     - 0.822, 5.09
     - 0.197, 3.11
     - 410
     - 12
     - 12
   * - 3
     - 0.067, 0.65
     - 0.067, 0.65
     - 0.508, 3.55
     - 0.120, 1.21
     - 417
     - 12
     - 10
   * - 4
     - 0.064, 0.63
     - 0.064, 0.63
     - 0.352, 2.39
     - 0.163, 0.60
     - 406
     - 11
     - 10
   * - 5
     - 0.064, 1.05
     - 0.064, 1.05
     - 0.330, 2.27
     - 0.054, 1.00
     - 421
     - 11
     - 11
   * - 6
     - 0.097, 1.26
     - 0.097, 1.26
     - 0.711, 4.59
     - 0.118, 1.64
     - 428
     - 11
     - 11
   * - 7
     - 0.112, 0.88
     - 0.112, 0.88
     - 0.722, 6.12
     - 0.138, 0.98
     - 402
     - 11
     - 10

The pins and the model path agree exactly on every branch. Branch 1 misses
the bar with 0.153 dB, so ``closed_loop`` is a listed miss. The other seven
branches meet it.

The study column comes from the model study on the same seed
(``closed_loop --seed 1 --no-bound``), which takes its captures on its own
timeline: the select is acknowledged two samples after each change and the
loop has no delay besides the observation path. It took 94 captures and 92
fits as well, but on other wakes, so its engine figures differ from the RTL's
and it misses the bar on branches 1, 2, 4 and 6. Its static table equals the
testbench's on every branch, which shows that the baseband sent exactly the
study's traffic.

Checks seen to fail
-------------------

Each check was run once against a planted fault, in a scratch copy of
``closed_loop.cpp`` built outside the repository, on ``closed_loop_short``
with one or two fits. The bar check was run on the committed binary with
``+test=closed_loop +first_wake=2 +last_wake=5``, which measures the wakes
before the first fit.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - Bit 0 of the model's ``w[1]`` I word flipped
     - ``branch 0 committed word 41 = 254339, the model set has 254338``,
       then the scoreboard at the pins
   * - Model engine target gain one above the register
     - ``branch 0 committed word 41 = 254339, the model set has 254338``
   * - ``E`` expected one above the model's
     - ``fit 1 of branch 0: no model capture gives the RTL's result``
   * - Read-back expects bit 2 of word 52 flipped
     - ``branch 0 active word 52 reads 13074, the model set has 13078``
   * - Model capture observation word 1000 changed
     - ``observation word 1000 is 0xfbc083, the model has 0xfbc082``
   * - Pin amplifier of branch 5 scaled by 1.0001
     - ``branch 5: gain and phase at the pins differ from the model path``
   * - Expected branch order off by one
     - ``observation select moved to branch 1, the schedule's next branch
       is 2``
   * - Model path sample of branch 3 off by one every 1,000 slots
     - ``slot 21000: converter group differs from the closed-loop model path``
   * - Bar over wakes 2 to 5
     - ``the closed loop misses the bar of 0.15 dB and 1.5 deg over wakes 2
       to 5``, and ``only 1 banks were committed by the engine``

A further short run used a scratch copy of the case files whose offset table
starts with 9,216 and 3,072 samples (``+loop_fits=6``). Two of its six fits
ended with few samples (18 used samples in one), did not commit, and matched
the model in every field and every word read. The engine read 76 meta words
of those captures.

Repeat on the smaller engine
----------------------------

The long run was made again with ``make top_closed_loop`` on commit 6e82154,
whose engine, protection file and capture had been reworked for area and
timing since cdb76f0, with full fits as before. It simulated the same
118.358 ms and gave the same table to the last digit, the same 94 captures
and the same 92 fits (87 ok, 1 no lag, 4 few samples), with 21,580,372
checks passed and the bar the only failure::

   branch  pins dB  pins deg  model dB  model deg  static dB  static deg  wakes  fits  writes
        1    0.153      1.50     0.153       1.50      0.764        4.73    407    12      12
   3615762 converter groups against the model path, 0 differ

Tracked fits
------------

With tracked fits in the RTL engine (commit 1441214, ``TRACK_LENGTH`` at its
reset value of 2,048) the long run was made again, on the tree of commit
c82892c with the tracked-fit change applied, which is the RTL of commit
1441214 without the capture and protection timing changes of commit b8de13e.
It simulated 118.373 ms in 5,623 s. The capture schedule started and filled
227 captures, and the engine ended 225 fits (210 ok, 11 no lag, 4 few
samples) and committed 210 sets. Of the captures it read, 216 were tracked
(2,048 reference words read) and 8 were the first full fit of a branch; no
fit was retried, because the observation window never moved. Every fit
report, every capture word read, every committed set and all 3,615,897
converter groups equalled the model, 21,598,394 checks passed and none
failed, and the loop meets the bar on every branch:

.. list-table:: Worst error from 1 us after each wake edge, wakes 200 to 400,
   traffic seed 1, tracked fits
   :header-rows: 1

   * - Branch
     - Pins dB, deg
     - Model dB, deg
     - Static dB, deg
     - Wakes
     - Fits
     - Writes
   * - 0
     - 0.107, 1.04
     - 0.107, 1.04
     - 0.741, 5.73
     - 412
     - 29
     - 27
   * - 1
     - 0.101, 0.87
     - 0.101, 0.87
     - 0.764, 4.73
     - 407
     - 28
     - 26
   * - 2
     - 0.101, 1.23
     - 0.101, 1.23
     - 0.822, 5.09
     - 410
     - 28
     - 27
   * - 3
     - 0.057, 0.46
     - 0.057, 0.46
     - 0.508, 3.55
     - 417
     - 28
     - 26
   * - 4
     - 0.040, 0.46
     - 0.040, 0.46
     - 0.352, 2.39
     - 406
     - 28
     - 25
   * - 5
     - 0.085, 0.52
     - 0.085, 0.52
     - 0.330, 2.27
     - 421
     - 28
     - 26
   * - 6
     - 0.076, 1.04
     - 0.076, 1.04
     - 0.711, 4.59
     - 428
     - 28
     - 27
   * - 7
     - 0.089, 0.93
     - 0.089, 0.93
     - 0.722, 6.12
     - 402
     - 28
     - 26

.. code-block:: text

   3615897 converter groups against the model path, 0 differ
   engine meets the bar of 0.15 dB and 1.5 deg
   21598394 passed, 0 failed

Each branch got 28 or 29 fits instead of 11 or 12 with full fits, and the
worst branch went from 0.153 dB to 0.107 dB. ``closed_loop`` is no longer a
listed miss. The model study's figures for this capture timeline were not
printed beside the table; the model path of the testbench, which runs the
bit-exact model engine on the same captures, gives the model columns.

Repeat on the released RTL
--------------------------

The long run was repeated with ``make full-sim`` from a clean clone of
commit 197c305, which carries the timing changes of b8de13e, the frame lock
at either parity, the register master's last start, the converter training
register and a start value on every flip-flop. It gave the same result as
the run above in every figure it prints: 225 fits (210 ok, 11 no lag, 4 few samples),
3,615,897 converter groups against the model path with 0 differences, every
capture word equal to the model, one latency of 1,434.226 ns, and the same
worst figures per branch (0.107 dB and 1.04 degrees on branch 0, 1.23
degrees on branch 2). The run took 118.4 ms of simulated time.

.. code-block:: text

   closed_loop: 118373.305 us simulated, 852206931 evaluations
   engine meets the bar of 0.15 dB and 1.5 deg
   21598394 passed, 0 failed

It was repeated once more with ``make full-sim`` from a clean clone of
commit d73d8b5, which keeps the protection file's and the capture's copies
of the branch feed apart and drops the power-limit bit that was the same in
every branch (run X in ``runs/full_pnr.rst``). Every printed figure is the
same as on 197c305: 225 fits (210 ok, 11 no lag, 4 few samples), 3,615,897
converter groups with 0 differences, 21,598,394 checks passed, one latency
of 1,434.226 ns, and the same worst figures per branch (0.107 dB and 1.04
degrees on branch 0, 1.23 degrees on branch 2). The run on commit d063f5a,
which adds the capture's rule for a stop in a trigger strobe, printed the
same figures again. No stop is written during the loop. The run on commit
6991d39, whose register files keep a committed access's answer through a
domain reset (design review row E11), printed the same figures once more
(21,598,394 checks passed, 0 failed).

Not run or not checked
----------------------

The long run used seed 1 only, with the committed case files and no reset,
trip or clock change during the loop. Seeds 2 and 3 were run short and
passed. No fit ended as bank mixed, out of range or poor fit, so those
reports were not compared, and for the one fit without a lag only the status
was compared. No schedule entry had a wake inside its trigger window, so the
second candidate trigger was never needed. The observation window never
moved by the one sample of the ``clk_bb`` to ``clk_obs`` crossing, so that
case of finding C2 was not seen here. The engine reads 78 of the 80 meta
words (76 after a fit with few samples), and the others are not compared.
The bound column of the study, the best fixed weights, is not computed.
