Timing budget
=============

The image has three source-synchronous LVDS links, a 3.3 V host SPI port, a
3.3 V gate-bias port and eight 3.3 V PA enables. The links carry a forwarded
clock with the data, so their budgets are eye budgets of one lane against its
clock, and both input links centre each lane with a delay line of its own.
The two SPI ports run from ``clk_hk`` and the enables are plain registered
outputs, so their budgets are counted in clock cycles. The protection has its own budget, the 2 us limit of
the specification from each trip source to the pins.

Every figure below is either read in a source named in `Figure sources`_ or
marked as assumed. The assumed figures must be confirmed by the board design
or by measurement before the margins can be relied on.

Figure sources
--------------

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Figure
     - Value
     - Source
   * - IDDRX2F data setup and hold to ECLK, at the IOLOGIC
     - 0.284 ns, 0.098 ns
     - Timing model of the Project Trellis database for speed grade 8, cell
       IOLOGIC in IDDRX2F mode
   * - Generic X2 receive, clock and data centred at the pins, setup and
       hold at 400 MHz
     - 0.320 ns each
     - "ECP5 and ECP5-5G High-Speed I/O Interface", section Receive Centered
       Interface
   * - Generic X2 receive, clock and data aligned at the pins, data valid
       window needed around the middle of the bit at 400 MHz
     - 0.344 ns either side, 0.688 ns
     - Same, section Receive Aligned Interface
   * - Generic X2 transmit, clock and data aligned at the pins, data
       transition from the clock edge at 400 MHz
     - within 0.16 ns either side
     - Same, section Transmit Aligned Interfaces
   * - ODDRX2F, ECLK to output
     - 0.973 to 0.977 ns
     - Trellis timing model, IOLOGIC in ODDRX2F mode
   * - LVDS input buffer, LVDS output buffer
     - 0.437 ns, 0.957 to 0.959 ns
     - Trellis timing model, PIO LVDS
   * - LVCMOS25 output buffer
     - 1.736 to 1.766 ns
     - Trellis timing model, PIO LVCMOS25
   * - LVCMOS33 output buffer, input buffer
     - 1.819 to 2.193 ns, 0.921 to 0.970 ns
     - Trellis timing model, PIO LVCMOS33
   * - DELAYF tap step, number of taps
     - 25 ps, 128
     - Assumed. The tap count follows the 7-bit tap field.
   * - PLL output jitter, peak to peak
     - 0.15 ns
     - Assumed
   * - Duty-cycle error of ``eclk_obs``
     - 0.1 ns
     - Assumed
   * - PLL lock-detect delay after its reference stops
     - 1 us
     - Assumed, as in the specification
   * - Skew between the bank 2 and bank 3 edge clocks
     - 0.2 ns
     - Assumed
   * - LVDS25E output delay
     - as LVCMOS25
     - Assumed, because the timing model has no LVDS25E entry
   * - Slower edges of the LVDS25E resistor network
     - 0.2 ns
     - Assumed
   * - Output gearing latency, first bit after the load edge
     - half a ``clk_conv`` cycle
     - Assumed
   * - Input gearing latency
     - 2 ``clk_bb`` cycles
     - Assumed
   * - Output register of an I/O cell, clock to output
     - 0.5 ns
     - nextpnr's fixed IOLOGIC figure, because the Trellis tables have none
   * - Clock insertion of ``eclk_conv`` at the output gearing against
       ``clk_conv`` at the PA enable I/O registers
     - within 1 ns
     - Assumed
   * - Baseband transmitter jitter and duty-cycle error, board ISI and
       crosstalk, drift after training
     - 0.30, 0.15 and 0.20 ns
     - Assumed
   * - Converter board transmitter jitter, board ISI and drift after
       training on the observation link
     - 0.30, 0.15 and 0.20 ns
     - Assumed
   * - Route from a ``clk_hk`` flop to a top-side pad
     - 0.5 to 4 ns
     - Assumed

The device figures at 400 MHz are applied at 245.76 MHz and 184.32 MHz, which
is assumed to be conservative. The ECP5 family data sheet itself, which the
high-speed I/O guide quotes, could not be read, so none of its tables are
used directly.

Baseband link input
-------------------

The 16 data lanes and the frame lane run at 491.52 Mb/s, a bit period (UI) of
2.034 ns. ``bb_clk`` (245.76 MHz, one bit per edge) feeds the upper-left PLL,
whose CLKOP drives ``eclk_bb`` with no phase offset. The feedback is taken
inside the PLL, so the edge-clock insertion delay is not compensated and the
phase between clock and data at the IDDRX2F is unknown but fixed. Each lane
passes a DELAYF set by ``LANE_TAP``, which moves its sampling point to the
middle of its bit. The budget is therefore the eye of one lane after it has
been centred:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Term
     - ns
     - Source
   * - Bit period at 491.52 Mb/s
     - 2.034
     -
   * - Data valid window that the IDDRX2F needs (aligned figure)
     - -0.688
     - read
   * - PLL output jitter
     - -0.150
     - assumed
   * - Centring error, one tap
     - -0.025
     - assumed
   * - Baseband transmitter jitter and duty-cycle error
     - -0.300
     - assumed
   * - Board ISI and crosstalk
     - -0.150
     - assumed
   * - Drift of lane against clock after training
     - -0.200
     - assumed
   * - Margin, split between both sides of the sampling point
     - 0.521
     -

The margin is 0.26 ns on each side if all assumed figures hold. The aligned
figure is used because the sampling point is set inside the device, as in
that interface. The centred figure (0.640 ns) would add 0.048 ns.

Skew, training and deskew range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Range
   * - Whole-bit skew of a data lane against the frame lane
     - -6 to 6 bits (-12.2 to 12.2 ns), found in training and removed by
       the lane delay of the receiver
   * - Fractional skew of any lane against ``bb_clk``
     - Any, if the DELAYF range covers one bit period and the window
   * - DELAYF range needed
     - 2.034 + 0.688 = 2.72 ns, against 128 x 25 ps = 3.2 ns (assumed),
       which leaves 0.48 ns
   * - Frame-lane word boundary
     - Any bit position. The first bit of a frame-lane nibble may be sampled
       on either edge of ``eclk_bb``.
   * - Training length
     - At least 256 groups (8.3 us). Frame lock takes 4 groups, or up to 13
       when the receiver moves the frame position, and lane lock 8 more.

Because either parity locks, every centred tap of the frame lane is usable.
The host procedure that finds the centres is in the interface guide, section
Baseband link bring-up. The RTL has no eye monitor, so the drift term above
is covered only until the next retrain. Note that a tap step of less than
21 ps would leave the delay line shorter than 2.72 ns, and some clock phases
could then not be centred.

Converter link output
---------------------

The 16 data lanes, the frame lane and ``conv_clk`` leave through ODDRX2F cells
on ``eclk_conv``. ``conv_clk`` is made by an ODDRX2F that sends ``1010``, so
its edges line up with the data transitions, and the converter must sample
half a bit after each edge. The data lanes and ``conv_clk`` use true LVDS
drivers. The frame lane uses LVDS25E, two complementary 2.5 V outputs with
the board's resistor network, whose output buffer is slower. To line the
lanes up again, every output passes a fixed delay cell (DELAYG) in its I/O
cell after the gearing: 36 taps on the data lanes and ``conv_clk``, 0 taps on
the frame lane. At the assumed 25 ps a tap, that delays the true LVDS lanes
by 0.90 ns, the middle of the frame lane's extra 0.78 to 1.01 ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Term, ns
     - Bank 2 LVDS lanes
     - Bank 3 LVDS lanes
     - Frame lane (LVDS25E)
   * - Bit period
     - 2.034
     - 2.034
     - 2.034
   * - Data transition from the clock edge (read)
     - -0.320
     - -0.320
     - -0.320
   * - Bank 3 edge clock against bank 2 (assumed)
     -
     - -0.200
     -
   * - Output buffer spread and network edges (assumed)
     -
     -
     - -0.230
   * - Valid window per lane at the pins
     - 1.714
     - 1.514
     - 1.484
   * - Offset of the window from the clock edge, after the output delay
     - 0
     - up to 0.2
     - -0.12 to 0.11
   * - Margin at a fixed sampling point half a bit after the edge,
       smaller side
     - 0.857
     - 0.657
     - 0.622

The frame lane leaves 0.78 to 0.81 ns later than the LVDS lanes because its
output buffer is slower, and up to 0.2 ns more with the network edges. The
0.90 ns of output delay on the other lanes and on the clock brings it within
0.12 ns of them, so at a fixed sampling point half a bit after the clock edge
its margin is 0.622 ns. Before the delay it was sampled 0.15 ns before its
bit was valid. The data lanes and ``conv_clk`` get the same delay, so their
own margins do not change. If the tap is 20 to 30 ps rather than 25 ps, the
delay is 0.72 to 1.08 ns and the frame lane keeps 0.44 ns. The LVDS25E toggle
rate at 491.52 Mb/s is assumed, not read in a source. The receiver of the
converter board can rely on these figures (see the interface guide, section
Converter receiver).

The board may add lane-to-lane skew on top of these windows. Without per-lane
deskew at the converter, every nanosecond of board skew comes off the margin
in the last row. The output gearing starts on one edge-clock cycle in every
cell (see the clock and reset plan, section Gearing start).

Observation link input
----------------------

The two observation lanes run at 368.64 Mb/s, a bit period of 2.713 ns.
``obs_clk`` (184.32 MHz) feeds the lower-right PLL, and CLKOS drives
``eclk_obs`` with no phase offset. As on the baseband link, the edge-clock
insertion is not compensated, so the phase between ``eclk_obs`` and the data
at the IDDRX2F is unknown but fixed. Each lane passes a DELAYF that the
receiver sets from an eye scan while the converter board sends its training
sample (see the specification, section Observation link). The IDDRX2F
samples on both edges of ``eclk_obs``. The budget is therefore the eye of
one lane at the tap that the scan chose:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Term
     - ns
     - Source
   * - Bit period at 368.64 Mb/s
     - 2.713
     -
   * - Data valid window that the IDDRX2F needs (aligned figure)
     - -0.688
     - read
   * - PLL output jitter
     - -0.150
     - assumed
   * - Duty-cycle error of ``eclk_obs``, because both edges sample
     - -0.100
     - assumed
   * - Converter board transmitter jitter
     - -0.300
     - assumed
   * - Board ISI and crosstalk
     - -0.150
     - assumed
   * - Drift of lane against clock after training
     - -0.200
     - assumed
   * - Left for both sides of the sampling point
     - 1.125
     -
   * - Centring error at the chosen tap, on one side
     - -0.031
     - assumed tap
   * - Margin on the worse side
     - 0.531
     -

The margin is 1.125 / 2 - 0.031 = 0.531 ns on the worse side if all assumed
figures hold. The centring error is taken on one side only, because an
offset of the sampling point takes its full size from one side of the eye.
When the delay line holds two edges, the chosen tap lies within one tap
(0.025 ns) of the middle between them. With one edge the tap lies
``HALF_BIT`` taps from it, and 54 taps of 25 ps give 1.350 ns against a half
bit of 1.356 ns, which adds 0.006 ns to the one tap of the edge estimate.
The table takes this larger figure.

The one-edge case rests on the tap delay. Every picosecond by which a tap
differs from 25.1 ps moves the sampling point by 54 ps, so the margin stays
positive for taps of 15.2 to 35.0 ps. The range condition below needs
21.2 ps or more, which leaves 21.2 to 35.0 ps. You can remove this
dependence from a scan that found two edges on a lane: a quarter of the
difference of the two ``LANE_EDGES`` fields is the half bit in taps, and
you can write it to ``HALF_BIT`` and retrain.

In the receiver smoke test the chosen taps lay within 0.9 tap of the bit
centre on both lanes, in 15 skew pairs of 0 to 8.7 ns at 150 and 300 ps of
jitter (the Verilator build of ``tb/obs/obs_smoke.sv`` run with
``+lane0_skew_ps``, ``+lane1_skew_ps`` and ``+jitter_ps``, commit 112ff2b).
The primitive models have no setup or hold time, so these runs check the
centring rule and not the margin itself.

Skew, training and deskew range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Range
   * - Whole-bit skew of lane 1 against lane 0
     - -6 to 5 bits (-16.3 to 13.6 ns), found in training and removed in
       the fabric
   * - Fractional skew of either lane against ``obs_clk``
     - Any, if the DELAYF range covers one bit period
   * - DELAYF range needed
     - 2.713 ns, against 128 x 25 ps = 3.2 ns (assumed), which leaves
       0.49 ns. A tap below 21.2 ps would leave the delay line shorter than
       a bit.
   * - Sample boundary
     - Any of the 12 bit positions of a lane, found from the training
       sample
   * - Training length
     - One scan takes about 170 us (167.5 to 169.5 us in the smoke test,
       from the reset or the retrain to the training state). The training
       request must stay set from the retrain until ``OBS_STATUS`` reads
       training.

The receiver has no eye monitor in traffic, so the drift term is covered
only until the next training.

Host SPI port
-------------

The port timing is derived in the interface guide, section Port timing. It
assumes 5 ns of output pad delay and counts no input delay. With the figures
of the timing model, the LVCMOS33 output takes 2.2 ns and the input 1.0 ns,
and with an assumed 3 ns of routing each way, MISO changes at most 129.2 ns
after the SCLK edge at the pins. The MISO setup margin at the next rising edge
is then 30.8 ns instead of 35 ns, before board delay and host setup time. The
input delays of SCLK and MOSI are alike, so the MOSI figures do not change.

Gate-bias port
--------------

``bias_sclk``, ``bias_sdi`` and ``bias_sync_n`` leave from ``clk_hk`` flops
through LVCMOS33 outputs. ``bias_sdi`` changes on the rising edge of
``bias_sclk``, and the converter samples it on the falling edge one
``clk_hk`` period (40 ns) later. The same holds for the first falling edge
after ``bias_sync_n`` falls and for the rise of ``bias_sync_n`` after the last
falling edge. Every setup and hold time at the converter is therefore 40 ns
less the skew between the three pins:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Term
     - ns
     - Source
   * - Half a ``bias_sclk`` period at 12.5 MHz
     - 40.0
     -
   * - Spread of the three routes from flop to pad
     - -3.5
     - assumed
   * - Spread of the LVCMOS33 output buffers
     - -0.374
     - read
   * - Setup and hold at the converter pins, before board skew
     - 36.1
     -

The converter's own setup and hold times were not read in a source, so the
margin against them is not known.

PA enables
----------

Each enable leaves from the output register of its own I/O cell, clocked by
``clk_conv`` on the edge at which the output gearing loads the word of the
same cycle (see the interface guide, section PA enables at the pins). The
first bit of that word leaves on the next edge-clock edge, half a cycle
later, and then passes the 36-tap output delay. The lead at the pins is
therefore ``lead`` x 8.138 ns plus an offset

.. code-block:: text

   offset = 4.069 + 0.975 + 0.900 + 0.958 + insertion - (0.5 + pad)

in ns, with the gearing, output delay and LVDS output delays, the insertion
of ``eclk_conv`` at the gearing against ``clk_conv`` at the enable registers
(within 1 ns, assumed), the clock-to-out of the I/O register (0.5 ns) and the
LVCMOS33 output (1.819 to 2.193 ns). No fabric route lies in the enable path.
The offset lies between 3.21 ns and 5.58 ns. It is the same after each
start, because it depends only on placement and routing.

For branches 0 and 1, whose samples are in cycle 0 of the group, the largest
``lead`` of 123 cycles gives 1000.97 ns plus the offset, so the lead of 1 us
holds at the pins with 4.18 ns to spare in the worst assumed case. A fabric
route of up to 4 ns from an enable flop to its pad would leave -0.72 ns, so
the lead holds only with every enable in the output register of its I/O cell.
``make pnr`` reads the routed design and fails unless each of the eight
enables is driven by the output register of its own I/O cell, clocked by
``clk_conv``. In runs L and O of the whole-design place-and-route record
(seed 1) the bitstream also showed the 36-tap delay set in the I/O cells of
the 17 true LVDS outputs.

Protection
----------

When a trip source fires, the trip latch in ``clk_hk`` sets and drives the
kill. The kill clears the PA enable and data output registers through an
asynchronous set of the output clear, so the enables drop without
``clk_conv``. The data lanes reach zero on the next ``clk_conv`` edge, when the
output gearing loads the cleared register. With ``clk_conv`` stopped the data
lanes stop toggling instead, and ``conv_clk`` stops with them.

These terms are common to most sources:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Term
     - Time
     - Derivation
   * - Into ``clk_hk`` and set the latch
     - 80 to 120 ns, 160 ns at most
     - Two synchronizer flops and the latch, 3 ``clk_hk`` edges after a first
       edge 0 to 40 ns after the change, one edge more when the first flop
       resolves late
   * - Kill to the enable pins
     - 10 ns at most
     - Two routed nets, an asynchronous set and clear, and the LVCMOS33
       output (assumed)
   * - Kill to zero on the data pins
     - 14 ns at most
     - One ``clk_conv`` cycle, half a cycle of gearing and the output delays,
       with ``clk_conv`` running

.. list-table::
   :header-rows: 1
   :widths: 17 27 26 15 15

   * - Source (bit)
     - Observed signal
     - Detection
     - To enables low
     - Within 2 us
   * - Framing loss (0)
     - Two bad control words on ``bb_frame``
     - 65.1 ns of words, 5 ``clk_bb`` cycles of receiver (40.7 ns), 2 of
       gearing (16.3 ns, assumed)
     - 292 ns
     - yes
   * - Baseband clock stopped
     - Framing loss while the PLL free-runs. If ``clk_bb`` itself stops, the
       crossing underflows (bit 6).
     - As framing loss, or 13 ``clk_conv`` cycles (106 ns)
     - 292 ns, or 276 ns
     - yes
   * - bb clock frequency (1)
     - ``clk_bb`` divided by 32, counted over 25 us
     - 25 to 50 us
     - 50.2 us
     - no, second source only
   * - obs clock stopped (2)
     - ``obs_clk`` divided by 16 in its own flops
     - 4 quiet ``clk_hk`` cycles after the last edge seen, 280 to 360 ns
       after the stop including the latch
     - 370 ns
     - yes
   * - obs clock frequency (3)
     - ``obs_clk`` divided by 16, counted over 25 us
     - 25 to 50 us
     - 50.2 us
     - no, second source only
   * - bb PLL lock (4)
     - LOCK of the upper-left PLL
     - Lock-detect delay (1 us, assumed)
     - 1.17 us
     - only on the assumption
   * - obs PLL lock (5)
     - LOCK of the lower-right PLL, which also asserts ``rst_conv`` and the
       output clear at once
     - Lock-detect delay (1 us, assumed)
     - 1.01 us
     - only on the assumption
   * - Crossing fault (6)
     - Crossing fill outside 5 to 9 (7 nominal)
     - 2 ``clk_conv`` cycles (16.3 ns). The crossing also stops and sends
       zero words.
     - 186 ns
     - yes
   * - ``clk_bb`` reset (7)
     - ``rst_bb``, and the crossing stop in ``clk_conv``
     - None. The crossing stops at the next group boundary, 8
       ``clk_conv`` cycles (65 ns) at most.
     - 65 ns, 170 ns by the kill
     - yes
   * - ``clk_conv`` reset (8)
     - ``rst_conv``, which asserts the output clear directly
     - None
     - 10 ns
     - yes
   * - Host trip (9)
     - Write strobe of ``HOST_TRIP`` in the hk slice
     - The latch sets on the next ``clk_hk`` edge
     - 50 ns after the strobe
     - yes
   * - Output overdrive (11)
     - Saturation flag of the sample that reaches ``OVERDRIVE_THRESHOLD``
     - 2 ``clk_bb`` cycles (16.3 ns), the window count and the OR of the
       branches
     - 186 ns
     - yes
   * - Pre-gain range (12)
     - ``bank_active`` of a branch whose new bank holds a flag
     - 2 ``clk_bb`` cycles (16.3 ns), the bank selection and the OR of the
       branches
     - 186 ns
     - yes

The overdrive line counts from the output of the sample that reaches the
threshold. Reaching it takes at least ``OVERDRIVE_THRESHOLD`` samples of
32.55 ns each, and those samples have already left the corrector. The range
line counts from the cycle in which ``bank_active`` changes, which is at most
2 ``clk_bb`` cycles after the strobe of the first sample that uses the bank.
That sample reaches the converter pins about 36 ``clk_bb`` cycles (290 ns)
after its strobe, by the latency table of the specification, and the enables
are low by 203 ns, so no enable is high while a sample of a bank out of range
is at the pins. The data output registers are cleared with the enables.

The bias port is not in the 2 us budget, because the enables are low before
any off frame is sent.

The obs clock line counts from the stop of ``obs_clk``: the last edge of the
divided clock comes up to 43.4 ns before it, the quiet counter starts when
that edge has passed the synchronizer, and the latch sets one edge after the
counter reaches 4.

The baseband clock budget rests on framing loss and on the crossing, which
both need a running clock on the other side. If ``clk_bb`` and ``clk_conv``
both stopped while both PLLs still reported lock, only the lock flags (1 us,
assumed) and the frequency checks (50 us) would remain. The lock-detect delay
was not found in any source read here. Until it is, the two lock lines meet
2 us only on the assumption, and the frequency checks never do.
