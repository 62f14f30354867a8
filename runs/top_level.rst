Top-level simulation
====================

The top-level testbench (``tb/top``) drives the real ``txcomp_top`` in
Verilator with the ECP5 primitive models, at bit level on every LVDS lane, and
checks every converter sample and every PA enable edge against the bit-exact
model. The runs below are of the RTL at commit e688be0, which is also the RTL
of commit 5a92109.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - CI cases
     - ``make top_tb``
     - 24 cases pass with the harness of commit 5a92109 (19 with the harness
       of e688be0, which listed five misses). Latency spread 509 ps over all
       runs (limit 680 ps). Line coverage of ``rtl/`` 98.0 percent
   * - Full length
     - ``make top_full``
     - 20.0 ms of continuous random-mask traffic on all branches, 617,370
       converter groups compared with no loss or repeat, 1,263,881 checks,
       0 failed. One latency epoch at 1,433.326 ns. Lead measured 12,393
       times, exact. 390 s of wall time, 52 simulated us per second
   * - Four-state start-up
     - ``make icarus_x``
     - 414 passed, 0 failed. Every control output is known from 20 ns
   * - Synthesized netlist
     - ``make netlist_smoke``
     - Run once on an earlier netlist: data bit for bit on 1,178 groups at
       unit gain, same latency, exact lead. Its only failures were the
       latency and converter-framing findings below, since fixed. Not
       repeated on this commit

The first complete runs found five disagreements with the specification.
The latency was 2.4 cycles short, so the crossing start moved from 4 to 6 and
the specification now states the measured constant. The converter link lost
its framing at each crossing start, which the specification now allows,
because the start follows a reset, relock or realignment while the outputs
are zero. The receiver checked the first word after training against the
training mask, so a baseband that resumed in mid-symbol never relinked; the
first word after lock or training is now taken on its fixed bits. The group
that carries the second bad control word is now dropped in the model as in
the RTL. A ``clk_hk`` reset resets every domain, and the specification now
calls it the power-on reset.

.. code-block:: text

   make top_tb (5a92109)
   run: tests took 27 s of wall time
   run: 0 listed misses
   26 passed, 0 failed

The five cases that were listed misses at e688be0 all came from the harness.
Its retrain sent the training groups before the request, so the baseband gave
58 of the 256 groups that the specification asks for after the drop and the
matching reference never relocked. A ``clk_hk`` reset was not expected to
reset ``clk_bb``. The lead check timed a group against the latest enable rise
rather than its own, and took the expectation of a reference that had not
matched. With those fixed every case passes, and a lead check with every rise
recorded 8.1 ns late fails 105 checks. The full-length run used the harness
of e688be0, whose full-length case was not affected.

The same tracing saw ``pa_en`` rise again for about 24 ns at a ``clk_bb``
reset before the kill landed. No check fails on it, because the old enables
equal the reference, and it is listed as a known issue.

Trip sources at the pins, every unit in the design
---------------------------------------------------

The ``trip_`` cases take each trip source in a burst on every branch, time
it at the pins, check that the wakes stay off while the latch is set and
re-arm. A pin-level guard runs in every case without the reference: once a
kill has taken the enables low, no ``pa_en`` may rise and ``conv_data`` must
stay zero until an arm has been accepted, and every sample with data needs
its enable high from the lead before it. On the committed RTL of 04e6edb the
guard failed in ``reset_bb``, ``clock_stop``, ``trip_bb_reset`` and the sweep
(``pa_en 0xbd rose 8.1 ns after the kill (clk_bb reset) with no arm
accepted``); the crossing now stops its read at the next group after a
``clk_bb`` reset, and those cases pass. The figures below are from ``make
top_tb`` on the RTL of commit 89380ca (lines beginning ``trip table:`` in the
case logs). A cause written by the host is timed from its issuing SCLK edge.

.. code-block:: text

   source                 bits   enables low ns   outputs 0 ns  limit ns cause   result
   framing loss           0x0001          193.2          204.0      2000 0x0041  pass
   crossing fault         0x0040          310.5          313.4      2000 0x0040  pass
   clk_conv reset         0x0100            0.0            6.1      2000 0x0100  pass
   host trip              0x0200          399.8          404.3      2000 0x0200  pass
   obs clock stopped      0x0004           27.7           32.1      2000 0x012c  pass
   obs PLL lock           0x0020           27.1           31.7      2000 0x0120  pass
   bb clock frequency     0x0002          720.9          723.8      2000 0x0042  pass
   obs clock frequency    0x0008          747.4          750.2      2000 0x0048  pass
   bb and obs frequency   0x000a        33490.3        33499.6     50200 0x004a  pass
   bb PLL lock            0x0010           94.2           97.2      2000 0x00d2  pass
   clk_bb reset in a burst 0x0080           44.3           47.3      2000 0x00c0  pass
   output overdrive       0x0800          267.5          276.8      2000 0x0800  pass
   pre-gain range         0x1000          129.9          138.9      2000 0x1000  pass

With one clock 3 percent fast the crossing trips first, and the frequency
bit follows. With both clocks fast only the frequency monitors can see it,
within their 50.2 us budget as second sources. The obs clock stop is seen
first through the obs PLL model, which drops its lock after 4.5 missing
periods, so the clock-stop monitor was not timed on its own. A bb PLL lock
loss also sets the bb-frequency cause, because the gearing start holds
``clk_bb``. In ``trip_bb_reset_sweep`` (outside CI) a ``clk_bb`` reset four
cycles before an enable rise leaves the enables high until 66.6 ns after the
reset, beyond the 65 ns that the specification derives, so that case is a
listed miss.

On the same RTL ``make top_tb`` passes 31 cases with no listed miss in CI
(33 passed, 0 failed with the latency and coverage checks), at 75.2 percent
line coverage of ``rtl/``. The 20 ms ``full_length`` run on commit e21e026
compared 621,072 groups with 0 failures and one latency of 1,434.226 ns on
every branch, and ``netlist_smoke`` passed on the synthesized netlist of the
same commit.

Frame parity, register timeout, converter training and start state
-------------------------------------------------------------------

Four defects were each given a top-level case written from the interface
guide and the specification before the RTL was changed. Every case failed on
commit cc1686c and passes on commit 197c305.

.. list-table::
   :header-rows: 1

   * - Cases
     - On cc1686c
     - On 197c305
   * - ``link_phase_200``, ``link_phase_600``, ``link_phase_1017``
     - No frame lock, ``LINK_STATUS`` 0x00000004 after 64 training groups
       at centred taps
     - Lock, traffic equal to the reference, same latency after a ``clk_bb``
       reset and a retrain (1,432.19 to 1,433.35 ns at odd parity)
   * - ``link_phase_1400``, ``link_phase_1800``
     - Pass (even parity)
     - Pass, 1,435.31 to 1,436.05 ns
   * - ``write_reset_obs``, ``write_reset_bb``, ``write_reset_conv``,
       ``write_reset_lms``
     - 3 to 4 writes answered 0x81 took effect once the slice was up
     - Every 0x81 leaves the reset value, every 0x80 the new one
   * - ``write_reset_hk``
     - Pass (a ``clk_hk`` reset also resets the master, so it cannot show
       the fault)
     - Pass
   * - ``conv_training``
     - 456 of 456 training groups with zero data lanes while tripped
     - Training word on all 17 lanes, enables low, data zero afterwards
   * - ``start_banks_4``, ``_22``, ``_38``
     - ``BANK`` 0x2 before any write (seeds 22, 38), sample mismatches,
       ``pa_en`` 0x80 at time 0 (seed 4)
     - Pass
   * - ``start_no_conv_clock_2``, ``_4``, ``_7``
     - ``pa_en`` 0xE8 or 0x80 for 40 us with ``clk_conv`` never running,
       ``bias_sync_n`` low for 2.8 ns at time 0
     - Pass
   * - ``start_event_log_4``, ``_6``, ``_8``
     - Capture-filled and link entries that never happened (seeds 4, 6),
       seed 8 passes
     - Pass

The link cases read the latency from the frame-lane pin, so a frame lane
launched later than its clock edge moves the reference point with it. The
start cases run with ``+verilator+rand+reset+2`` on the seed in their name;
in a sweep of seeds 1 to 40 only 22, 24, 26 and 38 gave ``BANK`` 0x2, so the
seeds were chosen to show each failure.

``make icarus_x`` now takes the image through training, the converter link,
a bank load and commit on two branches, an arm, bursts on every branch and a
host trip, 326 us in 164 s of wall time, and checks every control output
from the release of the ``clk_hk`` power-on reset (60 ns). It gives 52
passed, 0 failed on commit 4436f14, and it also passed on cc1686c, so in
behavioural Icarus it does not show the start-state defect, which was seen in
a four-state run of a synthesized generic netlist. A generic netlist of
cc1686c built here (flattened and mapped to gates, no ABC) also passed the
new run, in about 40 minutes. The run is seen to fail on an enable register
whose reset was removed (50 passed, 2 failed).

The sweep ``trip_bb_reset_sweep`` now names its checks, and its listed miss
names only the enable check at a ``clk_bb`` reset four cycles before an
enable rise. With ``TEST_ARGS=+plant_check=cause_bits@clk_bb_reset_rise_7``
a planted failure of the cause check at another moment fails ``make
top_trips`` (1 passed, 1 failed); without it the run ends with the one listed
miss.

.. code-block:: text

   make top_tb (4436f14)
   run: tests took 140 s of wall time
   run: 0 listed misses
   53 passed, 0 failed

On the RTL of commit 197c305 the release runs gave: ``full_length`` 20.0 ms,
621,072 groups compared, 0 failed, one latency of 1,434.226 ns;
``netlist_smoke`` on the synthesized netlist 30,044 passed, 0 failed, latency
1,434.057 ns; the capture and fit cases 22 passed; the merged line coverage
96.5 percent (6,352 of 6,581 lines).
