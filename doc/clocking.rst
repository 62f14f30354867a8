Clock and reset plan
====================

The image runs in five fabric clock domains and three edge clocks. Two PLLs
make them from the two forwarded link clocks, and the 25 MHz board oscillator
clocks the housekeeping logic, which must keep running when either link
clock is lost. The baseband and converter clocks are both 122.88 MHz but come
from different PLLs, so they are mesochronous. Every crossing between domains
is built as an asynchronous one, although ``clk_conv``, ``clk_obs`` and
``clk_lms`` come from one PLL. nextpnr takes no multicycle or false-path
constraint, so every path inside a domain closes in one cycle, and the
crossings are bounded by a routed-delay check of their own (see `Clock
crossings`_).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 11 42 34

   * - Clock
     - Frequency
     - Source and network
     - Logic
   * - ``eclk_bb``
     - 245.76 MHz
     - ``bb_clk`` on the ULC_GPLL0 pair (A4, A5) into the upper-left PLL,
       CLKOP through ECLKSYNCB to ECLK0 of banks 7 and 6
     - IDDRX2F of the 17 baseband lanes
   * - ``clk_bb``
     - 122.88 MHz
     - CLKDIVF by 2 of ``eclk_bb``, ALIGNWD from the link receiver, global
       network
     - Link receiver, lookahead, sequencer, branch units, bank claim, bank
       writer bb side, capture reference side and buffer states, overdrive
       and range checks, output monitors, crossing write side, bb, cap and
       prot register slices
   * - ``eclk_conv``
     - 245.76 MHz
     - ``obs_clk`` on the LRC_GPLL0 pair (U16, T17) into the lower-right PLL,
       CLKOP with dynamic phase, through ECLKSYNCB to ECLK0 of banks 2 and 3
     - ODDRX2F of the 18 converter outputs
   * - ``clk_conv``
     - 122.88 MHz
     - CLKDIVF by 2 of ``eclk_conv``, global network
     - Clock alignment, crossing read side, control word, output registers,
       PA enables, conv register slice
   * - ``eclk_obs``
     - 184.32 MHz
     - Lower-right PLL, CLKOS through ECLKSYNCB to ECLK1 of bank 3
     - IDDRX2F of the 2 observation lanes
   * - ``clk_obs``
     - 92.16 MHz
     - CLKDIVF by 2 of ``eclk_obs``, global network
     - Observation receiver (delay lines, gearing, eye scan, word
       alignment), capture observation writer, obs register slice
   * - ``clk_lms``
     - 61.44 MHz
     - Lower-right PLL, CLKOS2, global network
     - LMS engine, capture read side, bank writer lms side, lms register
       slice
   * - ``clk_hk``
     - 25 MHz
     - ``osc_25m`` on PCLKT0_0 (B11), global network
     - Host SPI, register master, hk slice, trip latch, gate-bias port,
       clock monitors, event log and interrupt
   * - ``obs_clk``
     - 184.32 MHz
     - The input pin itself
     - A divide-by-16 counter of the clock monitor only

The instance name of the converter transmitter must sort before that of the
observation gearing, because nextpnr hands out the two edge clocks of bank 3
in the order of the gearing cell names. ``eclk_conv`` then takes ECLK0 and
``eclk_obs`` ECLK1, and the two right-side CLKDIVF get different inputs.
Otherwise packing fails. nextpnr creates the I/O cell of a lane with a delay
cell before the others, so the order holds only while the observation lanes
have a DELAYF or DELAYG in their path as the converter outputs do. Without
one, packing fails with "failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0".

PLL settings
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - Upper-left PLL (``pll_bb``)
     - Lower-right PLL (``pll_obs``)
   * - Input
     - ``bb_clk``, 245.76 MHz
     - ``obs_clk``, 184.32 MHz
   * - CLKI_DIV, phase detector
     - 1, 245.76 MHz
     - 3, 61.44 MHz
   * - Feedback
     - CLKOP, CLKFB_DIV 1
     - CLKOS3, CLKFB_DIV 1
   * - VCO
     - 491.52 MHz
     - 737.28 MHz
   * - CLKOP
     - DIV 2, 245.76 MHz, ``eclk_bb``
     - DIV 3, 245.76 MHz, ``eclk_conv``, phase-stepped
   * - CLKOS
     - off
     - DIV 4, 184.32 MHz, ``eclk_obs``
   * - CLKOS2
     - off
     - DIV 12, 61.44 MHz, ``clk_lms``
   * - CLKOS3
     - off
     - DIV 12, 61.44 MHz, feedback only
   * - Static phase (CPHASE)
     - DIV - 1 on all outputs, which is zero offset
     - DIV - 1 on all outputs, which is zero offset
   * - Dynamic phase
     - off
     - on, PHASESEL 3 (CLKOP), PHASEDIR 0 (later), one step is an eighth of
       the VCO period, 169.5 ps
   * - LOCK
     - ``bb_pll_lock``: resets ``clk_bb``, trip source 4
     - ``obs_pll_lock``: resets ``clk_conv``, ``clk_obs`` and ``clk_lms``,
       trip source 5, restarts the alignment

Both VCO frequencies lie inside the 400 to 800 MHz range of the device
("ECP5 and ECP5-5G Family Data Sheet", section sysCLOCK PLL Timing, read
from a secondary source that quotes it). The lower-right PLL takes its
feedback from CLKOS3, which is never stepped, so a phase step on CLKOP moves
``eclk_conv`` and ``clk_conv`` without disturbing the loop, ``clk_obs`` or
``clk_lms``. PLL RST and STDBY are tied low. ECLKSYNCB STOP and CLKDIVF RST
are driven by the gearing start (see `Gearing start`_).

Converter clock alignment
-------------------------

The lower-right PLL makes 245.76 MHz from 184.32 MHz through a 61.44 MHz
phase detector, so it can lock on any of three input edges, and the
``clk_conv`` CLKDIVF can start on either edge of its input. ``clk_conv`` can
therefore start in six phases 1.356 ns apart against ``clk_bb``, and without
a correction the pin-to-pin latency would change between starts. After each
lock of that PLL and each ``clk_conv`` reset, ``conv_clock_align`` moves
``clk_conv`` to a fixed phase against ``clk_bb``.

The ``clk_bb`` side makes a marker that changes level every 8 cycles,
launched by the edge that writes crossing address 0 or 8. One flop in
``clk_conv`` samples it, a second flop re-times it, and the cycle (modulo 8)
in which the sampled marker changes is observed. The search runs as follows:

#. Wait 64 ``clk_conv`` cycles for the clock to settle, then observe 8 marker
   edges. If the 8 positions agree, they become the reference position.
   Otherwise take one phase step and observe again.
#. Step CLKOP one step later (PHASESTEP high for two ``clk_conv`` cycles),
   wait 64 cycles, observe 8 edges, and repeat until the position differs
   from the reference. That step is the marker edge, and its count is stored
   in ``ALIGN_STATUS`` [14:8].
#. Take ``PHASE_OFFSET`` further steps, waiting 64 cycles after each, and
   report aligned.

A search step takes about 131 ``clk_conv`` cycles and an offset step 67, so
a search of 56 steps and 47 offset steps, the longest, ends within about
85 us. The search fails when the positions are still unsteady after 8 steps,
or when no edge is found within 48 steps (one ``clk_conv`` period) of the
reference. It starts again on a ``REALIGN`` write, on a new crossing fault,
while the PLL reports no lock, and while the marker is absent. The marker
counts as present once the sampled marker changes at its normal spacing of
about 8 cycles, and as absent after 16 cycles without a change. The marker
stands still while the baseband link is down (``LINK_STATUS`` [1] low), so
every relock makes the converter side search again. The branch units keep
stepping through an outage, so the sample stream itself never stops, but a
relock can slip ``clk_bb`` against the pins or move the group boundary.

After alignment the sampling edge lies ``PHASE_OFFSET`` steps after the
marker edge (24 steps, half a cycle, at reset), far from the sampling window.
The crossing waits for the next falling edge of the sampled marker and starts
reading at address 0 ``START`` cycles later (6 in this build). The ``clk_conv``
cycle in which that edge is first seen is fixed by the ``clk_bb`` cycle that
wrote address 0, so the cycle count of the crossing is the same after each
start. From the ``clk_bb`` edge that writes a word to the first bit of that
word at the pins, the RTL counts ``START`` + 5.5 ``clk_conv`` cycles plus the
offset, 12 cycles (97.66 ns) with ``START`` 6 and the reset offset. The half
cycle comes from the output gearing and is assumed. Drift after the start only
changes the fill, which runs at ``START`` + 1 (7) words and must stay between 5
and 9. Outside that window the crossing stops, raises its fault and trips the
protection.

A ``clk_bb`` reset also stops the crossing. ``rst_bb`` is brought into
``clk_conv`` by a synchronizer of its own, which asserts at once and holds
until ``clk_conv`` has seen it, and the read ends at the next group boundary.
The last word is read at most 6 ``clk_conv`` cycles after the reset, and the
enables are low at the pins 2 cycles later, within 65 ns of the reset. The
words read up to there
were written before the reset, because nothing is written while ``rst_bb``
is high and the read trails the write by seven words. The crossing then
raises its fault. Before this, the write side wrote a zero word at address 0
in reset while the read side went on through the old entries, so the enables
fell and rose again for about 24 ns before the kill.

Resets
------

Every domain has its own active-high reset, asserted asynchronously and
released by a two-flop synchronizer (``reset_sync``) in its own clock. The
synchronizers power up in reset, so a domain whose clock never starts stays
in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Asserted by
     - Acts on
   * - ``rst_hk``
     - Configuration only. It is released two ``osc_25m`` edges after the
       device starts, and no pin or register asserts it again.
     - Host port, register master, hk slice, trip latch (set, cause bit
       10), clock monitors, and through the others all domains
   * - ``rst_bb``
     - Upper-left PLL not locked, ``rst_hk``, ``DOMAIN_RESET`` [0], bb
       gearing start not finished
     - Receiver, lookahead, sequencer, branch model states, bank claim,
       bank writer bb side, capture reference side, buffer states and
       schedule, overdrive and range checks, monitors, bb, cap and prot
       slices, crossing write side and, at once, the crossing read, but not
       the parameter bank states or the range flags. Trip source 7.
   * - ``rst_conv``
     - Lower-right PLL not locked, ``rst_hk``, ``DOMAIN_RESET`` [1], conv
       gearing start not finished
     - Alignment, crossing read side, transmitter, output clear, conv slice.
       Trip source 8.
   * - ``rst_obs``
     - Lower-right PLL not locked, ``rst_hk``, ``DOMAIN_RESET`` [2], obs
       gearing start not finished
     - Observation receiver (back to its eye scan at tap 0), capture
       observation writer, obs slice
   * - ``rst_gearing_bb``, ``rst_gearing_conv``, ``rst_gearing_obs``
     - The gearing start of the bank, from ``clk_hk``
     - CLKDIVF and every IDDRX2F or ODDRX2F on that edge clock
   * - ``rst_lms``
     - Lower-right PLL not locked, ``rst_hk``, ``DOMAIN_RESET`` [3]
     - LMS engine and its sums, capture read side, bank writer lms side, lms
       slice
   * - Output clear
     - Trip latch kill or ``rst_conv``, released two ``clk_conv`` edges
       later
     - Data and PA enable output registers only. The frame lane and
       ``conv_clk`` keep running.

A loss of lock of the lower-right PLL resets ``clk_conv``, ``clk_obs`` and
``clk_lms`` together. The toggle pairs between them and ``clk_hk`` are built
for resets on both sides at once (see the interface guide, section Crossing
to the slices). The effect of each domain reset on the others is given in the
specification, section Resets.

These flops have no reset on purpose: the synchronizers and state of the
toggle pairs, the request bundles of the register master, the answer
registers of the slices and the bus, decode and answer registers of the
register files (so a committed access returns its own answer), the dividers of the clock monitor (so it keeps
watching a clock whose domain is held in reset), the crossing memory, the
parameter memories and the parameter bank states, the held write of the bb
register file (so a write answered 0x80 is sent again after a ``clk_bb``
reset), the snapshot words of the branch units, the range flags of the
protection, the capture buffers, the bank writer memory and the event log
memory.

Gearing start
~~~~~~~~~~~~~

Every x2 gearing cell must start on the same edge-clock cycle as its divider
and as the other cells of its edge clock. A cell that leaves reset one
edge-clock cycle apart shifts its lane by two bits, which on the output side
moves a converter lane against ``conv_clk`` and on the input side moves a
lane's word, and with the frame lane the latency, between starts. Each edge
clock therefore has a start sequencer (``gearing_start`` in ``clocks``),
clocked by ``clk_hk`` because the divided clock stops while it runs:

#. While its PLL is not locked, hold CLKDIVF RST and every gearing RST of
   that edge clock high.
#. Four ``clk_hk`` cycles after the lock is seen, set ECLKSYNCB STOP.
#. Four cycles later, release CLKDIVF RST and the gearing RST while the edge
   clock is stopped.
#. Four cycles later, clear STOP, so that the divider and every cell see the
   same first edge.
#. Four cycles later, let the domain reset go.

The order follows the start-up of the ECP5 x2 gearing in the LiteDRAM ECP5
DDR3 PHY ("ECP5DDRPHYInit"). The vendor guide itself was not read, and the
step of four ``clk_hk`` cycles (160 ns) is a margin chosen here, not a device
figure. The sequence runs after configuration and after every lock of the
PLL. A domain reset alone does not repeat it, so the gearing keeps running
through a ``clk_conv`` reset, with the frame lane, the data and the enables
held at zero. The divided clock stops only while its domain is held in reset.

The primitive models start every gearing cell in one of two phases, drawn
per instance, when its reset ends while the edge clock runs, and in phase 0
when the edge clock is stopped. ``tb/prims/test/tb_start.sv`` locks the PLL
40 times at shifted clock phases and checks that the 18 output cells and
four receivers on one edge clock stay in step and give the same
load-to-pin latency every time. With the old arrangement (``+legacy``, the
gearing reset released with the divided clock running) every start splits
the lanes and 19 of 40 starts change the latency, and the test fails.

Clock crossings
---------------

Every signal that passes between clocks is in the table below. The
synchronizers are two flops unless stated otherwise, and the first flop is
the only one that sees the other clock. It must be fed from one register of
one other clock, at most through a single LUT (``sync_armed`` takes
``armed``, which is ``!kill``). A bundle needs no synchronizer of its own,
because its toggle is synchronized and the bundle is read only after the
toggle has been seen. Where the reader can take a bundle in the cycles
before it sees a reset of the writing side, the bundle register is kept out
of that reset (rows 23, 25, 32, 38 and 39). The select of row 29 and the
held values of rows 34 and 35 are reset together with their toggles. Their
reader takes a value only on a toggle change, at least two of its edges
later, so it never samples one while it moves. Note that a reset with the
toggle high still shows the reader a change, so the event log then records
a fit or capture of branch 0 that did not happen.

.. list-table::
   :header-rows: 1
   :widths: 5 14 27 27 27

   * - No.
     - From, to
     - Signal
     - Synchronizer
     - Rule
   * - 1
     - hk, bb
     - ``armed`` (trip latch to sequencer)
     - ``sync_armed``, with its last stage repeated for each ``clk_bb``
       consumer, so every consumer sees the arm in the same cycle
     - Level
   * - 2
     - hk, conv
     - ``kill`` (trip latch to output registers)
     - ``conv_transmitter.clear_sync``, asynchronous set, synchronized release
     - Reset
   * - 3
     - bb, hk
     - ``framing_lost``
     - ``protection.sync_framing``
     - Level
   * - 4
     - none, hk
     - ``bb_pll_lock``, ``obs_pll_lock``
     - ``protection.sync_bb_lock``, ``protection.sync_obs_lock``
     - Level
   * - 5
     - none, conv
     - ``obs_pll_lock``
     - ``alignment.lock_sync``
     - Level
   * - 6
     - conv, hk
     - ``crossing_fault``
     - ``protection.sync_crossing``
     - Level
   * - 7
     - bb, hk and conv, hk
     - ``rst_bb``, ``rst_conv``
     - ``protection.sync_rst_bb``, ``protection.sync_rst_conv``
     - Level
   * - 8
     - hk and none, each domain
     - ``rst_hk``, ``DOMAIN_RESET``, PLL lock into the domain resets
     - ``reset_sync`` of each domain
     - Reset
   * - 9
     - ``obs_clk`` pin, hk
     - Bit 3 of the divide-by-16 counter
     - ``monitor.sync_obs``
     - Level, see below
   * - 10
     - bb, hk
     - Bit 4 of the divide-by-32 counter
     - ``monitor.sync_bb``
     - Level
   * - 11
     - bb, conv
     - Crossing marker
     - ``alignment.capture`` and ``alignment.settled``, sampled at the
       aligned phase
     - Marker
   * - 12
     - bb, conv
     - Crossing write pointer, Gray code
     - ``crossing.gray_capture`` and ``crossing.gray_settled``
     - Gray pointer
   * - 13
     - bb, conv
     - Crossing words ``{en[7:0], data[63:0]}`` in distributed RAM
     - None. The pointers keep each word still while it is read into
       ``crossing.read_word``.
     - FIFO word
   * - 14
     - hk, each slice
     - Request toggle, in-reset level, echo
     - ``toggle_ack`` synchronizers in ``slice[s].bridge``
     - Level
   * - 15
     - Each slice, hk
     - Acknowledge toggle, in-reset level, echo
     - ``toggle_req`` synchronizers in ``master.pair[s]``
     - Level
   * - 16
     - hk, each slice
     - Request bundle (write flag, address, write data)
     - None. Guarded by the request toggle, taken into
       ``slice[s].bridge``.
     - Bundle
   * - 17
     - Each slice, hk
     - Answer bundle (read data, response)
     - None. Guarded by the acknowledge toggle, taken into
       ``master.access_read_data`` and ``master.access_status``.
     - Bundle
   * - 18
     - Host, hk
     - ``host_sclk``, ``host_cs_n``, ``host_mosi``
     - ``host.sync_sclk``, ``host.sync_cs_n``, ``host.sync_mosi``
     - SPI, see the interface guide, section Port timing
   * - 19
     - bb, conv
     - ``rst_bb`` (crossing stop)
     - ``crossing.stop_sync``, asynchronous set, synchronized release, then
       two flops
     - Reset
   * - 20
     - none, hk
     - ``bb_pll_lock``, ``obs_pll_lock`` into the gearing starts
     - ``start_bb.lock_sync``, ``start_conv.lock_sync``,
       ``start_obs.lock_sync``
     - Level
   * - 21
     - hk, edge clocks
     - ECLKSYNCB STOP, CLKDIVF RST and gearing RST
       (``clock_tree.start_bb``, ``start_conv``, ``start_obs``)
     - None. STOP is glitch-free in the ECLKSYNCB. The resets are released
       four ``clk_hk`` cycles after STOP is set and four before it is
       cleared, while neither the edge clock nor the divided clock has an
       edge.
     - Start sequence
   * - 22
     - bb, obs and obs, bb
     - Capture window request and acknowledge toggles, in-reset levels,
       echoes
     - ``toggle_req`` in ``observation_capture.reference_side.window_pair``,
       ``toggle_ack`` in ``observation_capture.observation_side.window_pair``
     - Level
   * - 23
     - bb, obs
     - Window bundle (``window_buffer``, ``window_pre_delay``)
     - None. Written on the edge that changes the request toggle and held
       until the acknowledge. The writer takes it into ``buffer`` and
       ``skip`` only while the request is pending and no window is open.
     - Bundle
   * - 24
     - bb, lms and lms, bb
     - Buffer offer toggle and its acknowledge (``fit_release``), in-reset
       levels, echoes
     - ``toggle_req`` in ``observation_capture.reference_side.offer_pair``,
       ``toggle_ack`` in ``observation_capture.read_side.offer_pair``
     - Level
   * - 25
     - bb, lms
     - Offer bundle (``offer_buffer``, ``offer_branch``)
     - None. Written on the edge that changes the offer toggle and held
       until the next offer. The engine reads it directly as ``fit_buffer``
       and ``fit_branch`` (settings, branch, buffer read address) and takes
       it only while ``fit_ready``.
     - Bundle
   * - 26
     - bb and obs, lms
     - Capture buffers in block RAM, written in ``clk_bb`` and ``clk_obs``,
       read in ``clk_lms`` (``observation_capture.buffers``)
     - None. A buffer is read only while the engine owns it, after both
       writers have finished. The top read address bit is the offer bundle
       of row 25.
     - Buffer
   * - 27
     - obs, bb
     - ``obs_locked``
     - ``observation_capture.reference_side.sync_locked``
     - Level
   * - 28
     - bb, conv
     - Observation select toggle
     - ``select_crossing.sync_toggle``
     - Level
   * - 29
     - bb, conv
     - Observation select (3 bits)
     - None. Held in ``clk_bb`` from a cycle before its toggle changes
       until the acknowledge, and taken into
       ``select_crossing.obs_select_conv`` when the synchronized toggle
       changes. After a ``clk_conv`` reset it is taken once without a
       toggle. A select that changes in that cycle can be taken wrongly,
       and its toggle takes it again two cycles later.
     - Bundle
   * - 30
     - conv, bb
     - Observation select acknowledge toggle
     - ``sync_select``
     - Level
   * - 31
     - lms, bb and bb, lms
     - Bank write request and acknowledge toggles, in-reset levels, echoes
     - ``engine.writer.request``, ``engine.writer.acknowledge``,
       ``engine.writer.sync_partner_level`` and
       ``engine.writer.sync_partner_echo``
     - Level
   * - 32
     - lms, bb
     - Bank write bundle (``request_branch``, ``request_commits``) and
       the 64-word memory ``engine.writer.words``
     - None. Written a cycle before the request toggle changes and not
       written again while the request is pending. The ``clk_bb`` writer
       reads the bundle only while the request is pending and the memory
       into ``engine.writer.read_word`` between the request and its
       acknowledge.
     - Bundle
   * - 33
     - bb, hk
     - ``bank_active``, link lock, capture toggle
     - ``events.bank_sync[b].sync_bank``, ``events.sync_link``,
       ``events.sync_capture``
     - Level
   * - 34
     - bb, hk
     - Branch of the last capture (``capture_last_branch``)
     - None. Changes on the edge that changes the capture toggle and is
       taken into ``events.capture_branch_held`` once the synchronized
       toggle shows the change. The next change comes a whole capture
       later.
     - Bundle
   * - 35
     - lms, hk
     - Fit toggle, and the branch and status of the last fit held from it
     - ``events.sync_fit``. The held values change with the toggle and are
       taken into ``events.fit_branch_held`` and ``fit_status_held`` once
       the synchronized toggle shows the change, within three ``clk_hk``
       cycles (120 ns). Two fit reports are at least 16 ``clk_lms`` cycles
       (260 ns) apart.
     - Level, Bundle
   * - 36
     - bb, conv, obs, lms, hk
     - ``rst_bb``, ``rst_conv``, ``rst_obs``, ``rst_lms`` into the event log
     - ``events.reset_catch[d].flag``, set asynchronously by the domain
       reset, read only by ``sync_reset``
     - Reset
   * - 37
     - bb, hk
     - Overdrive and range sources
     - ``protection.sync_overdrive``, ``protection.sync_range``
     - Level
   * - 38
     - obs, bb
     - Window answer (``window_failed``)
     - None. Set with ``finish``, a cycle before the acknowledge toggle
       changes, held until the next window ends, and read by the schedule
       decision only in the cycle of the done of the request (then held in
       ``window_lost_held``).
     - Bundle
   * - 39
     - bb, lms
     - Bank write answer (``bb_refused``)
     - None. Settled before ``finish`` changes the acknowledge toggle and
       taken into ``engine.writer.refused`` with the done of the request.
     - Bundle

Slice 0 is the hk slice itself, so its pair in rows 14 to 17 stays inside
``clk_hk``. Two more signals leave the fabric towards hard blocks in another
clock and are not fabric crossings: ALIGNWD of the ``clk_bb`` CLKDIVF, a
one-cycle ``clk_bb`` pulse, and the PHASESTEP input of the lower-right PLL,
held high for two ``clk_conv`` cycles (16.3 ns). The dynamic phase section
of the "ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide" asks for
5 ns. That figure is taken from the RTL and was not read here, so it is
assumed.

The rules bound each kind of crossing as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Rule
     - Bound
   * - Level
     - The routed delay into the first flop must be less than one
       destination period, so the latency is 1 to 2 destination cycles, or
       one more when the first flop resolves late. Every level crossed here
       is held for many destination cycles.
   * - Reset
     - Assertion is asynchronous and its routed delay enters the trip budget
       only through the kill path. Release is synchronized, and the paths
       after the second flop are timed by nextpnr in the destination clock.
       The routed delay into each synchronizer flop and event log flag must
       be less than one destination period, as for a level. The assertion
       then reaches the domain within one destination cycle, and the release
       is taken on the first or second destination edge after it leaves its
       source. When a domain reset ends near a ``clk_hk`` edge, its flag in
       the event log can fall a cycle late. Only ``sync_reset`` reads the
       flag, so the end of the reset is logged a cycle later at most.
   * - Start sequence
     - The release must reach every gearing cell while the edge clock is
       stopped, which lasts four ``clk_hk`` cycles (160 ns). The check
       requires less than one ``clk_hk`` period (40 ns).
   * - Marker
     - After alignment the sampling edge is at least 2 ns from the marker
       edge (``PHASE_OFFSET`` 12 to 36). The spread of the marker delay over
       voltage and temperature must stay inside that distance. Its absolute
       value is absorbed by the search. The Trellis tables give the delays
       of one speed grade and no fast corner, so the spread cannot be read
       from the routed design. Taking their largest figure as the slow
       corner, the spread is less than the delay itself, because the delay
       at the fast corner is positive. The check therefore requires the
       routed delay into ``alignment.capture``, clock-to-output included, to
       be less than 2 ns. The drift of the two clock networks against each
       other is not covered.
   * - Gray pointer
     - The routed delays of the four pointer bits must differ by less than
       one ``clk_bb`` period (8.14 ns) and each be less than one ``clk_conv``
       period.
   * - FIFO word
     - A word is read at least five ``clk_conv`` cycles after it was
       written, because the fill is kept at 5 or more. The check uses the
       stricter bound of one ``clk_conv`` period from the write clock to
       ``read_word``.
   * - Bundle
     - The bundle must settle within one destination period, including any
       logic of the destination domain it passes before a register. A
       bundle written on the same edge as its toggle still has that long,
       because the toggle needs two destination edges in its synchronizer
       and the bundle is read on the edge after. Requests are held until
       the acknowledge, and answers are read at least three destination
       cycles after the acknowledge toggle changed.
   * - Buffer
     - The crossing lies inside the block RAM, between its write and read
       ports, so no routed delay bounds it. A buffer reaches the engine only
       through the offer toggle after its last word was written, many
       ``clk_lms`` cycles later.

The divided ``obs_clk`` changes level every 43.4 ns against the 40 ns period
of ``clk_hk``, so each level is normally sampled once or twice. A routed
delay spread above 3.4 ns can cost an edge now and then, which lowers
``OBS_CLOCK_COUNT`` by two. The count tolerance of 12 and the stop limit of 4
quiet ``clk_hk`` cycles take that.

The routed delays are checked after routing by
``scripts/timing_post_route.py``, which nextpnr runs as its post-route step in
``make pnr``. ``scripts/pnr_report.py`` then fails the run on any crossing that
the check cannot place and on any crossing whose worst routed delay is not
below the bound of its rule. Its summary gives one line for each destination
register with the rule, the worst delay and the bound. The check follows every
routed path from a register of one clock to a register of another and keeps
the launching registers of each path. It places a crossing as follows:

* A synchronizer flop (``stage[0]``, ``gray_capture``, ``alignment.capture``)
  must be fed from exactly one register of one other clock, at most through
  one LUT.
* A request, answer or FIFO word register is known by its name or by the
  ``always_ff`` block that its source line points to (rows 13, 16 and 17).
* A bundle that is read by logic (rows 23, 25, 29, 32, 34, 35, 38 and 39) is
  accepted only when every launching register is a listed bundle register
  and the destination lies in the listed block.
* A gearing reset of row 21 must come from ``gearing_rst`` of a start
  sequencer, and a reset flag of row 36 from a ``reset_sync``.

A launching register whose name synthesis has lost is known by its block,
and only when that block assigns bundle registers alone. The bundle
registers of rows 23, 25, 32, 38 and 39 therefore sit in ``always_ff`` blocks
of their own. The check does not follow the block RAM contents of row 26,
nor ``rst_bb`` into the event log (row 36), which reaches it over the global
network through a DCCA, so these two rest on the RTL alone. The check writes
``post_route.json`` and ``crossings.txt`` in the run folder. Its figures are
the ones that count, and none are copied here.
