Transmit compensation image
===========================

The image sits between the baseband and the converter board of an
eight-branch radio unit on an LFE5U-85F, speed grade 8, CABGA381. Samples
arrive on a source-synchronous LVDS link, wait in a lookahead delay, receive a
complex pre-gain per branch and leave on a second LVDS link a fixed time
later. Each branch runs a thermal-memory model that predicts its amplifier's
gain and phase from the symbol masks and the envelope power, and its corrector
applies the prediction from the first sample of every woken symbol. A shared
observation path captures one branch at a time on a schedule of its own, an
LMS engine refits that branch's weights, and a sequencer drives the PA enables
and the trips. A host SPI port reaches every register.

This page is the reference that the RTL, the bit-exact model in ``model/`` and
every testbench are written against. Port and register details are in the
interface guide, and the pins in the pin plan.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_bb``
     - 122.88 MHz
     - ``bb_clk`` (245.76 MHz) into the upper-left PLL, ``eclk_bb`` through
       ECLKSYNCB, CLKDIVF by 2
     - Link receiver, lookahead, sequencer, branch models and correctors,
       bank claim, capture reference side, overdrive and range checks,
       output monitors, crossing write side
   * - ``eclk_bb``
     - 245.76 MHz
     - Same PLL
     - IDDRX2F only
   * - ``clk_conv``
     - 122.88 MHz
     - ``obs_clk`` (184.32 MHz) into the lower-right PLL, CLKOP 245.76 MHz,
       ECLKSYNCB, CLKDIVF by 2, phase-aligned to ``clk_bb``
     - Crossing read side, converter control word, output gearing, PA enable
       registers
   * - ``eclk_conv``
     - 245.76 MHz
     - Same PLL, CLKOP
     - ODDRX2F only
   * - ``clk_obs``
     - 92.16 MHz
     - Same PLL, CLKOS 184.32 MHz, CLKDIVF by 2
     - Observation receiver, capture observation write
   * - ``clk_lms``
     - 61.44 MHz
     - Same PLL, CLKOS2
     - LMS engine, capture read
   * - ``clk_hk``
     - 25 MHz
     - ``osc_25m``
     - Host SPI, register master, trip latch, gate-bias port, monitors,
       event log

Every crossing between these domains is built as an asynchronous one, although
``clk_conv``, ``clk_obs`` and ``clk_lms`` come from one PLL. Each domain has an
active-high reset that is asserted asynchronously and released synchronously.

Baseband link
-------------

Lanes and slots
~~~~~~~~~~~~~~~

The link has 16 data lanes (``bb_data[15:0]``) and one frame lane
(``bb_frame``), each at 491.52 Mb/s on the 245.76 MHz forwarded clock. Every
lane carries one 4-bit nibble per ``clk_bb`` cycle, most significant bit first
on the wire. The nibbles of one cycle form the 64-bit cycle word ``W``, with
lane ``l`` in ``W[4l+3:4l]``.

Four cycles form a sample group. Cycle ``c`` of a group (``c`` = 0 to 3)
carries branches ``2c`` and ``2c+1``:

.. list-table::
   :header-rows: 1

   * - Bits of ``W``
     - Lanes
     - Content
   * - ``W[15:0]``
     - 0 to 3
     - I of branch ``2c``
   * - ``W[31:16]``
     - 4 to 7
     - Q of branch ``2c``
   * - ``W[47:32]``
     - 8 to 11
     - I of branch ``2c+1``
   * - ``W[63:48]``
     - 12 to 15
     - Q of branch ``2c+1``

Samples are 16-bit two's complement.

Control word
~~~~~~~~~~~~

The frame lane carries one 16-bit control word per group, ``CW[15:12]`` in
cycle 0 down to ``CW[3:0]`` in cycle 3. The word is made of a sync nibble and
three payload nibbles, each of which starts with a zero bit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - ``CW[15:12]``
     - ``1111`` (sync)
   * - ``CW[11]``, ``CW[7]``, ``CW[3]``
     - ``0`` (check bits)
   * - ``CW[10:8]``
     - ``P[8:6]``
   * - ``CW[6:4]``
     - ``P[5:3]``
   * - ``CW[2:0]``
     - ``P[2:0]``

On the baseband link the 9-bit payload ``P`` is the symbol-start flag
(``P[8]``) and the mask of the symbol in progress (``P[7:0]``, bit ``b`` set
means branch ``b`` is woken). The mask arrives with the first group of its
symbol and repeats on every group of it.

Why the sync is unique
~~~~~~~~~~~~~~~~~~~~~~

A payload nibble starts with a zero, so it holds at most three ones in a row,
and a run of four or more ones can only contain a sync nibble. A sync nibble
is always followed by the zero that starts the next nibble. The run that
contains it may start earlier (a payload nibble ending in ``111`` gives a run
of seven), but it always ends on the last bit of the sync nibble. The bit
pattern ``11110`` therefore occurs exactly once in every 16 bits of the frame
stream, with its final zero on ``CW[11]``, for every payload value. It fixes
the bit offset and the cycle of the group at once, under every bit shift and
every cycle shift.

Checks and framing loss
~~~~~~~~~~~~~~~~~~~~~~~

A control word is bad when one of its seven fixed bits (sync and check bits)
is wrong, or when ``P[8]`` is clear and the mask differs from the last
accepted mask. A bad word leaves the last accepted mask in force and gives no
symbol start. The first word after lock is accepted on its fixed bits alone.
Two bad words in a row mean framing loss, which trips the protection and
restarts the receiver's lock. The group that carries the second bad word is
not passed on.

Training
~~~~~~~~

The training word is the control word with ``P`` = ``0x100``, which is
``0xF400``. It is also the first control word of every empty symbol, so the
frame lane alone cannot tell the two apart. During training every one of the
17 lanes carries the training word in every group, and that is what tells
them apart. A group is a training group when its control word is ``0xF400``
and at least one of the 16 data lanes carries the first three nibbles of the
training word (``F``, ``4``, ``0``) in its first three cycles. Any other group
whose control word is ``0xF400`` starts an empty symbol. The baseband must
therefore not send those three nibbles on any data lane in the first group of
an empty symbol. Zero samples meet this rule. With random samples the chance
is 16 in 4,096 per group, and such an empty symbol would lose its start flag.

The baseband sends at least 256 training groups at start-up and after every
retrain that the host requests from it.

The receiver locks in three steps:

1. Frame lock: the frame lane's ``11110`` pattern is found at the same
   position in four consecutive groups. The position is then moved to a
   cycle boundary, so ``clk_bb`` keeps the same phase to the pin data after
   every retrain and every start of the gearing. An ALIGNWD pulse to the
   CLKDIVF moves the boundary by two bits. An odd position means that the
   first bit of each frame-lane nibble is sampled on a falling edge of
   ``eclk_bb`` (odd frame parity). The receiver then takes every lane, the
   frame lane included, one bit earlier in the fabric, which leaves an even
   position, and searches again.
2. Lane lock: each data lane finds the same pattern while training words are
   on the frame lane, and its offset from the frame lane, in whole bits, must
   be equal in eight consecutive groups. Each lane is then delayed so that
   all 17 lanes line up. The offset must lie within plus or minus 6 bits.
3. Link lock: every data lane has been locked for two whole groups, and a
   group arrives that is not a training group. That group is the first one
   passed on, with its symbol-start flag, so an empty symbol that follows
   training directly keeps its start.

A lane that never locks keeps the link down. A single lane that still
carries the training word keeps the receiver in training, so a lane whose tap
is being moved, or whose offset has gone stale, does not end it. The per-lane
DELAYF taps are set by the host and centre each lane in its bit window, and
the bit offsets are reported.

The baseband launches one bit per ``bb_clk`` edge on every lane, at any fixed
phase to ``bb_clk``, and the first bit of a nibble may follow either edge.
Which ``eclk_bb`` edge samples the first bit of a frame-lane nibble depends on
that phase, on the unknown edge-clock insertion and on the frame-lane tap, so
the frame parity is a property of the board and its taps. It does not change
between resets, gearing starts and retrains while the taps stay the same, and
neither does the latency.

The parity moves the latency. At odd parity a nibble reaches the receiver
logic one bit period sooner after the ``eclk_bb`` edge that sampled its first
bit than at even parity. For the same delay from the pin to the sampling
edge, odd parity therefore gives a pin-to-pin latency one bit period
(2.034 ns) shorter than even parity. Two boards, or one board at two centred
frame-lane taps, can differ in this way. A frame-lane tap one bit period
later than an even-parity centre gives odd parity and the same latency, and
a tap one bit period later than an odd-parity centre gives even parity and a
latency two bit periods (4.069 ns) longer. The host therefore keeps one
frame-lane tap for a board (see the interface guide, section Baseband link
bring-up).

In the testbench the edge clock has no insertion delay. Lanes launched half
a bit after their ``bb_clk`` edge and taken at tap 0 are sampled at odd
parity, and ``clk_bb`` then has the same phase to ``bb_clk`` as with every
bit centred on a ``bb_clk`` edge at even parity. The bits reach the pins one
bit period later, so the latency is one bit period below the constant of
`Fixed latency`_.

While the link is up, a training group is passed on as the start of an empty
symbol, and so is every training group after it. The receiver does not drop
the link on training by itself, so the amplifiers stay off and no trip
follows. Request a retrain (``LINK_CONTROL`` [0]) whenever you ask the
baseband for training, so that the lanes lock again on it.

Converter link
--------------

The converter link uses the same lanes, slots, control-word layout and
training word on ``conv_data[15:0]`` and ``conv_frame``. Its payload is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``P[8]``
     - Link training (every lane then carries the training word)
   * - ``P[7]``
     - Observation training request
   * - ``P[6:4]``
     - Observation branch select, set by the capture schedule (see
       `Schedule`_)
   * - ``P[3:0]``
     - Zero

The output data are zero for every sample that is not permitted (see
`Sequencer`_) and whenever the protection has tripped. Link training is the
exception. While ``P[8]`` is set, every data lane carries the training word and
every enable is low, also while the protection is tripped. The training
nibbles come from a register that only the ``clk_conv`` reset clears, and they
are ORed into the data lanes, whose registers stay cleared by the kill.

Observation link
----------------

The observation link carries one 24-bit sample (12-bit I in bits 23:12,
12-bit Q in bits 11:0) every three ``clk_obs`` cycles on two lanes at
368.64 Mb/s, which is 30.72 Msps. Lane 0 carries the even bits and lane 1
the odd bits, most significant first, so bits 23 and 22 of a sample leave
together.

While the training request (``P[7]`` of the converter control word) is set,
the converter board sends the sample ``0xF0A50F`` continuously. Lane 0 then
repeats ``110000110011`` and lane 1 ``110011000011``, first bit on the left.
Every rotation of either pattern differs from the pattern itself in at least
four bits, so a single match fixes the sample boundary of a lane.

Each lane passes a DELAYF and an IDDRX2F on ``eclk_obs``, which deliver four
bits per ``clk_obs`` cycle. A free-running counter divides ``clk_obs`` into
frames of three cycles. The position of the last bit of the lane pattern in
the frame is the lateness of the lane, 0 to 11 bits. The receiver trains in
four steps:

1. Eye scan. Both delay lines are reloaded to tap 0 and stepped together
   through taps 0 to 127. At each tap the receiver waits 16 cycles and then
   watches 32 samples. A tap passes on a lane when its pattern is found in
   all 32 samples at one lateness. The scan takes about 170 us.
2. Centring. An edge lies midway between two passing taps that have failing
   taps between them or differ in lateness. With two edges or more, the lane
   takes the middle of the widest gap between neighbouring edges. With one
   edge, it takes the tap ``HALF_BIT`` taps below the edge, or above it when
   the edge is closer than ``HALF_BIT`` to tap 0. The lower side is preferred
   because a shorter delay drifts less. With no edge it takes the middle of
   the passing taps. If a lane has no passing tap, the scan starts again.
3. Word alignment. Each lane steps to its tap and must then find its pattern
   at one lateness in eight consecutive samples. Lane 0 sets the sample
   boundary, and lane 1 is paired with the lane 0 sample that ends 6 bits
   before to 5 bits after its own. If the lanes have not aligned within
   1,024 samples, the scan starts again, or only the alignment while
   ``TAP_OVERRIDE`` is set.
4. Training and lock. From the next frame the receiver assembles a sample in
   every frame and compares it with the training sample. Four samples in a
   row that differ from it end the training. ``obs_locked`` then rises, and
   from the next frame ``obs_valid`` is high in one cycle of every three with
   the sample on ``obs_sample``.

To train the link, set the observation training request in
``CONV_CONTROL``, write 1 to ``OBS_CONTROL`` and wait until ``OBS_STATUS``
[2:0] reads 3. Then clear the training request. ``OBS_STATUS`` [3] rises
after four samples of traffic. With ``TAP_OVERRIDE`` set, each lane steps
towards its ``LANE_TAP`` (one tap every four cycles) and a retrain goes
straight to word alignment.

The latency from the pins to ``obs_valid`` is constant while the link is
locked. It can change by up to one sample after a retrain or a ``clk_obs``
reset, because the frame counter runs freely and the sample boundary can
fall on either side of it.

While locked, eight training samples in a row mean that the converter
trains again. ``obs_locked`` falls and the receiver waits for the end of
training as in step 4, with the taps and the word boundary it has. The first
seven of those training samples are still passed on as valid samples.

A sample that differs from the training sample while the link trains, and
is followed by a training sample, counts as a training error. Note that four
errored training samples in a row cannot be told from traffic and end the
training. If either lane finds its pattern at a different lateness in eight
consecutive samples, while the link trains or is locked, the word boundary
has moved. The receiver then counts a lock loss, drops ``obs_locked`` and
aligns again with the taps it has. In traffic the receiver cannot see a moved
boundary, so it finds one only at the next training. A stopped ``obs_clk``
is caught by the clock monitor (see `Protection`_).

Lookahead and sample groups
---------------------------

The receiver output passes through a lookahead delay of exactly 128
``clk_bb`` cycles (32 groups). The sequencer sees the control words at the
lookahead input, so it knows every mask 128 cycles before the samples reach
the branch units.

At the lookahead output the eight samples of a group are presented together
on one cycle in four, marked by the sample strobe. Each branch unit gets, with
its sample, the symbol-start flag, its enable state ``on`` and its permit
flag. Every branch unit takes the strobe as a port, so it must accept any
strobe spacing of four cycles or more.

The strobe comes on every group time while ``clk_bb`` runs, whether or not
the receiver passed a group on. A group time without a group reaches the
branch units with zero samples, no symbol start, ``on`` = 0 and ``permit`` =
0, so the models step through framing losses, link outages and training, and
their states cool as the amplifiers do. Two strobes are never less than four
cycles apart. When a frame lock moves the group boundary, the strobe that
would come early is left out, so at most one group time is skipped at that
lock and the gap between two strobes is at most 7 cycles. After a ``clk_bb``
reset the first strobe comes 32 group times after the release, when the
lookahead has filled. From the reset state of the model a step with ``on`` =
0 leaves every state where it is (see `Thermal-memory model`_).

Sequencer
---------

Time ``t`` counts ``clk_bb`` cycles at the lookahead output, and cycle ``t``
belongs to the group that is passing there. For branch ``b``:

* ``W(t)`` is 1 when the symbol of cycle ``t`` has mask bit ``b`` set.
* ``E(t)`` is ``W(t)`` for a symbol that is eligible, and 0 otherwise.
* ``en(t) = armed and (A(t) or H(t))``, where ``A(t)`` is true when ``E`` is
  1 anywhere in ``t`` to ``t + lead``, and ``H(t)`` is true when ``E`` was 1
  anywhere in ``t - hold`` to ``t - 1``.
* ``permit(t) = armed and E(t)``.

``lead`` (0 to 123 cycles) and ``hold`` (0 to 65,535 cycles) are common to all
branches. The enable therefore rises exactly ``lead`` cycles before the first
cycle of the first woken group and falls ``hold`` cycles after the last cycle
of the last woken group, unless the next woken cycle is by then within
``lead``. A hold long enough to bridge an empty symbol keeps the amplifier on
through it after every burst.

A symbol is eligible unless it had already started, or starts within ``lead``
cycles, when the sequencer was armed. At the cycle ``ta`` at which an arm takes
effect, every symbol whose first cycle is before ``ta + lead`` is ineligible
on every branch. A woken symbol in progress at re-arm therefore stays off, and
so does its tail, even where the enable rises for the next symbol during it.
Samples of an ineligible symbol and of empty symbols leave as zero.

A trip clears ``armed`` at once. The enables and permits are then low, the
models see their amplifiers off, and no capture triggers. The host must write
the arm register to set ``armed`` again (see `Protection`_).

Each enable travels with the sample data of its cycle through the branch
pipeline and the crossing, so at the pins the enable of cycle ``t`` and the
data of cycle ``t`` keep their spacing exactly whatever the clock phases. The
sample of branch ``b`` at group ``g`` uses ``on = en(t)`` and ``permit(t)`` of
the first cycle ``t`` of that group.

``lead`` and ``hold`` can be written only while the sequencer is disarmed,
and a ``clk_bb`` reset clears both. A symbol whose start the sequencer never
saw, such as one in progress when the link locked, is ineligible. Group times
in which the receiver passes nothing on count as empty. The branch models
step on them with ``x`` = 0 and ``on`` = 0, whatever the enable does at that
time (see `Lookahead and sample groups`_).

The settle state is loaded on the first sample that has ``on`` set, and the
corrector uses it from the next sample. With a lead of four cycles or more
that sample comes before the first woken sample, so the settle correction
covers the whole symbol. With a lead of 0 to 3 cycles it starts one sample
late.

Thermal-memory model
--------------------

Each branch keeps ten 40-bit unsigned states ``S1`` to ``S10``: eight thermal
states, the off-time state ``S9`` and the settle state ``S10``. Pole ``k`` has
a 17-bit unsigned mantissa ``a[k]`` and a 5-bit shift ``sh[k]``, for a pole
coefficient of ``a[k] / 2^(17 + sh[k])``. The basis value of a state is its
integer part ``s[k] = S[k] >> 23`` (17 bits).

For every sample ``n`` of the branch, in this order:

1. Power and heating: ``p = xi^2 + xq^2`` (32 bits, unsigned) and
   ``u = on ? min(q + (p >> ps), 2^17 - 1) : 0``, where ``q`` is the 17-bit
   quiescent term and ``ps`` the 5-bit power shift.
2. Basis for this sample: ``s[k] = S[k] >> 23`` for every ``k``, taken before
   the update of step 3.
3. Update, with ``wake = on[n] and not on[n-1]``:

   * ``k`` = 1 to 8: step towards ``u``.
   * ``k`` = 9: if ``on``, set ``S9 = 0``, else step towards ``2^17 - 1``.
   * ``k`` = 10: if ``wake``, set ``S10`` to ``S9`` as it was before this
     update; else if ``on``, step towards 0; else set ``S10 = 0``.

A step towards target ``T`` is:

.. code-block:: text

   e = T - (S >> 23)              18-bit signed
   m = e * a[k]                   35-bit signed
   d = (m << 6) >>> sh[k]         arithmetic shift, rounds towards minus infinity
   S = clamp(S + d, 0, 2^40 - 1)

A ``clk_bb`` reset sets ``S9`` to full scale (``2^40 - 1``, an amplifier that
has been off for long) and clears ``S1`` to ``S8``, ``S10`` and ``on[n-1]``.
The first wake after a reset then loads ``S10`` with the full off-time basis
``2^17 - 1``, as it would after a long outage. The pole coefficient is below
one for every legal field value, so the clamp never acts on a legal state,
but it is part of the model.

A pole coefficient ``alpha`` gives a time constant of ``1 / alpha`` samples.
1 us is 30.72 samples (``sh = 4``, ``a = 68,267``) and 50 ms is 1,536,000
samples (``sh = 20``, ``a = 89,478``).

``q`` and ``ps`` set the scale of the heating input. Choose them so that
``u`` is near ``2^16`` at the branch's usual drive, because the weights are
then smallest and the basis keeps its resolution. A power term that would take
``u`` past ``2^17 - 1`` on a peak is clipped there.

Number of poles
~~~~~~~~~~~~~~~

The synthetic amplifier's largest thermal component is 1 dB and 10 degrees.
A component whose time constant lies between two model poles is fitted by the
two neighbouring poles, and the part that they cannot follow grows with the
ratio between them. The closed-loop study fitted the best fixed weights, with
the amplifier's true gain, over wakes 200 to 400 of random-mask traffic, with
the largest component at the geometric mean of two neighbouring poles:

.. list-table::
   :header-rows: 1

   * - Poles from 1 us to 50 ms
     - Ratio
     - Worst branch
   * - 6
     - 8.71
     - 0.165 dB, 1.91 degrees
   * - 7
     - 6.07
     - 0.099 dB, 1.21 degrees
   * - 8
     - 4.69
     - 0.078 dB, 0.88 degrees

Six poles miss the bar of 0.15 dB and 1.5 degrees before any adaptation
error. Seven leave 0.05 dB and 0.3 degrees for it, and the engine needs 0.01
to 0.06 dB and up to 0.5 degrees, so the model has eight poles. The settle
state takes the bias transient, so it does not use a thermal pole.

Corrector
---------

The pre-gain has ten complex weights ``w[0]`` to ``w[9]``, each part 18-bit
signed with 16 fraction bits (1.0 is ``2^16``). ``w[1]`` to ``w[8]`` multiply
the thermal bases, ``w[9]`` the settle basis ``s[10]``. The off-time state
feeds only the settle state.

.. code-block:: text

   C  = w[0] * 2^17 + sum(k = 1..8) w[k] * s[k] + w[9] * s[10]   39-bit signed, per part
   c  = sat18((C + 2^16) >>> 17)                                   per part
   ti = ci * xi - cq * xq
   tq = ci * xq + cq * xi
   y  = permit ? sat16((t + 2^15) >>> 16) : 0                      per part

``sat`` saturates to the given signed width. A permitted sample on which
``c`` or ``y`` saturates is flagged as saturated. The model and the corrector
are driven by the input sample, not the corrected one, so the only loops are
the state recursions.

Products per sample
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Products per sample
     - Multipliers at 4 cycles per sample
   * - Model: ten state steps
     - 10
     - 3
   * - Corrector: nine complex weights by a real basis, ``c x``, ``p``
     - 18 + 4 + 2 = 24
     - 6

At speed grade 7 the same products must fit with every multiplier fully
registered at 122.88 MHz, so the counts above are the budget the restructure
starts from.

Parameter banks
---------------

Each branch has two banks of parameters in block RAM, 18-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 9
     - ``a[1]`` to ``a[10]`` (17 bits)
   * - 16 to 25
     - ``sh[1]`` to ``sh[10]`` (5 bits)
   * - 32
     - ``q`` (17 bits)
   * - 33
     - ``ps`` (5 bits)
   * - 40 to 49
     - I part of ``w[0]`` to ``w[9]``
   * - 50 to 59
     - Q part of ``w[0]`` to ``w[9]``

Words that are not listed are stored and read back but unused. One bank is
active and the other is writable or ready. The model reads only the active
bank. A writer fills the writable bank and commits it, which makes it ready.
At the branch's next symbol start the ready bank becomes active and the other
one writable, so the first sample of the new symbol uses the new bank, unless
a capture of that branch holds the swap (see `Ownership`_). The writable bank
keeps its old content, so a writer must write every word it needs. The bank
states are kept in the ``clk_bb`` domain.

At configuration bank A is active and bank B writable. A ``clk_bb`` reset
keeps the bank states and the block RAM content (see `Resets`_).

Claim
~~~~~

Two writers share the writable bank of each branch: the host through the bb
slice and the LMS engine through its bank writer. ``bank_claim``, between the
bb register file and the branch feed, decides between them. The first writer
of a writable bank owns it until it commits, and a write or commit from the
other writer is refused. The host owns a bank from its first accepted write.
The engine owns a bank only after a claim wait of 6 ``clk_bb`` cycles after
its first word.

``host_blocked`` (the ``param_blocked`` input of the bb register file) rises
one cycle after the engine's first word. A host write that the register file
accepted just before is seen by the claim up to five cycles later, after the
two register stages that follow the select stage of the register file and one
at the input of the claim. Such a host write still lands, the host then owns
the bank and the engine's write is refused. The wait therefore needs 5 cycles
as long as the register file samples ``param_blocked`` at its select stage,
as it samples ``bank_ready``, and the sixth cycle is margin. When a host
request and the engine's first word reach the claim in the same cycle, the
host wins.

The claim also counts the accepted host commits of each branch, in 8 bits
that wrap. The capture stores the count with each capture, and the engine
uses it to refuse a stale write (see `Write`_).

During a ``clk_bb`` reset ``host_blocked`` is low and the claims are
dropped. A ``PARAM`` word or ``BANK`` commit that the bb slice committed just
before the reset is still being decided then, and it is refused only by a
ready bank, because no claim survives the reset. From the first cycle after
the release ``host_blocked`` is high until the engine's bank writer counts as
up, long before the slice can commit a new access. It counts as up once
``clk_lms`` has echoed the ``clk_bb`` in-reset level, or once the in-reset
level of ``clk_lms`` itself is seen high, because a writer held in reset has
dropped its write and cannot start another until it has seen the ``clk_bb``
level. The host is therefore never locked out of the banks while ``clk_lms``
is held in reset. The engine's words come from the ``clk_bb`` side of the
writer, which the ``clk_bb`` reset clears, so no word of a write started
before the reset can arrive after it.

Register file ports
~~~~~~~~~~~~~~~~~~~

The bb register file has two ports for the claim and for the capture's
parameter copy. Cycles are counted from the ``clk_bb`` cycle in which the
slice's ``reg_read`` or ``reg_write`` strobe is high (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Timing
   * - ``param_blocked[7:0]``
     - in
     - Sampled in cycle 2 of a ``PARAM`` write or ``BANK`` commit of branch
       ``b``. While bit ``b`` is high there, the access is refused (0x82), as
       while the bank is ready.
   * - ``param_port_free``
     - out
     - Low in exactly one cycle of each ``PARAM`` read, cycle 2, in which
       ``param_read_address`` holds the word and the branch RAMs take it on
       the edge that ends the cycle. High in every other cycle, also during a
       ``clk_bb`` reset. The read data of the answer come from that edge
       alone, so a read address driven by the capture in any other cycle does
       not disturb the answer.
   * - ``param_write``, ``param_commit``
     - out
     - A write or commit decided in cycle 3 leaves in cycle 5. If a
       ``clk_bb`` reset comes before it has had four cycles to reach the
       bank, it leaves again in the first cycle after the reset.

The top level drives the branch read address with ``copy_address`` while
``param_port_free`` is high and grants the capture with ``copy_grant =
copy_request && param_port_free``. The claim passes every host write and
commit that the register file sends, also one that is sent again after a
reset, because the register file has already applied ``param_blocked`` when
it accepted it. The two register stages of the claim, the feed register and
the bank RAM take four cycles together, which is the most that the hold in the
register file (``DELIVERY``) covers. A further stage on this path needs a
longer hold.

Observation capture and LMS engine
----------------------------------

The observation path captures one branch at a time, and the LMS engine adds
each capture to that branch's normal equations and solves them for the ten
weights. The engine replays the branch model from a snapshot, so the fit sees
exactly the bases and corrector outputs that were applied, and writes its
result to the writable bank, which becomes active at the branch's next symbol
start.

Capture
~~~~~~~

A capture takes 4,096 reference samples of one branch, starting ``offset``
samples after a chosen wake of that branch (0 is the wake sample itself). A
wake is a sample with ``on`` set whose predecessor had it clear, counted from
the moment the schedule starts to wait for it. The observation window opens
``pre_delay`` samples after the reference window, plus the crossing from
``clk_bb`` to ``clk_obs``, and also holds 4,096 samples. The crossing adds 1
to 2 samples, and which of the two it adds can change from one capture to the
next (see `Alignment`_). Choose ``pre_delay`` so that the loop delay minus
``pre_delay`` lies between 3 and 62 samples.

Each buffer holds the words below. The reference words are written in
``clk_bb``, the observation words in ``clk_obs``, and both are read in
``clk_lms`` two cycles after their address.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - Reference 0 to 4,095
     - [15:0] ``x`` I, [31:16] ``x`` Q, [32] ``on``, [33] woken (``permit``),
       [34] symbol start, [35] active bank of the sample (0 A, 1 B)
   * - Observation 0 to 4,095
     - [23:12] observed I, [11:0] observed Q
   * - Meta 0 to 63
     - [17:0] parameter word ``w`` of the active bank at the first reference
       sample
   * - Meta 64 to 73
     - [39:0] ``S1`` to ``S10`` before the model steps the first reference
       sample
   * - Meta 74
     - [0] ``on[n-1]`` of the first reference sample
   * - Meta 75
     - [2:0] branch
   * - Meta 76
     - [7:0] host commit count of the branch at the first reference sample
   * - Meta 77
     - [15:0] wake number
   * - Meta 78
     - [15:0] offset
   * - Meta 79
     - [15:0] capture sequence number, which counts every capture that the
       schedule started, from 0 at each schedule start

Meta words are 40 bits wide and zero extended. Meta words 80 to 127 are not
written. The snapshot is taken in the cycle after the branch strobe of the
first reference sample, and the parameter copy is read through the branch's
parameter read port, word by word, as the port grants it. Both are taken
after any bank swap at that sample, so they are the values the model uses for
it. The active-bank flag of each reference word is read two cycles after the
sample's strobe.

Branch unit ports
~~~~~~~~~~~~~~~~~

The capture reads three things from each branch unit: the bank of every
sample, and the model states and ``on[n-1]`` before the first reference
sample. Cycles are counted from the cycle in which the branch unit's
``strobe`` input is high (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port
     - Direction
     - Timing
   * - ``bank_active``
     - out
     - Shows the bank that the sample uses from cycle 1 up to and including
       the cycle of the next strobe. A swap at a symbol start is therefore
       visible from cycle 1 of the sample that starts the symbol.
   * - ``snapshot_take``
     - in
     - High for one cycle, in cycle 1 of the sample whose states are
       wanted. At any other time it stores the states of the wrong sample.
   * - ``snapshot_address``
     - in
     - 0 to 9 select ``S1`` to ``S10``, 10 selects ``on[n-1]``. 11 to 15 are
       not used.
   * - ``snapshot_data``
     - out
     - The 40-bit word at the address of the previous cycle, ``on[n-1]`` in
       bit 0. The words are complete from cycle 9 after the take and stay
       until the cycle after the next take. The capture reads them from 24
       cycles after the take.

The words are the states as the model reads them for this sample, before its
update. A ``clk_bb`` reset does not clear the words, and a take whose words
are not complete when the reset comes is lost. ``snapshot_address`` passes
one multiplexer level in every branch before the data register, so it comes
from a register next to each branch, like the parameter port feed, and the
capture sees the data two cycles after its address.

Ownership
~~~~~~~~~

There are two capture buffers, so one capture can fill while the previous one
is fitted. The buffer states (free, filling, full, with the engine) are kept
in ``clk_bb``. A capture fills a free buffer. Its reference half is written in
``clk_bb`` and its observation half by the ``clk_obs`` writer, which the
capture starts with a toggle request at the first reference sample and which
acknowledges once its last word is written. The buffer becomes full when both
halves and the meta words are written. Full buffers are offered to the engine
in the order they filled, one at a time. The offer is a toggle pair whose
acknowledge is the engine's release (``fit_release``), so a buffer stays with
the engine from the offer until the release, and it is free again once
``clk_bb`` has seen the release.

From the sample after the first reference sample until the capture has
filled, or has been cancelled, a bank swap on that branch is held. A ready
bank then swaps at the next symbol start. The engine rejects a capture whose
reference words do not all carry the same active bank. The parameter copy
stays in the buffer until the release, so a host write to that bank while the
capture waits for the engine does not change the set that the fit replays.

Resets change the owners as follows:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the buffers
   * - ``clk_bb``
     - Every buffer returns to free and the schedule stops. The observation
       writer drops its window and ``fit_ready`` falls. A fit that still
       holds its buffer (before the end of its parameter copy) ends with
       status ``dropped`` and writes nothing. A fit that has released its
       buffer goes on. No new capture starts until both partners have seen
       the reset.
   * - ``clk_obs``
     - A window not yet acknowledged ends in error, and its capture is
       cancelled with status observation lost. The buffer returns to free.
   * - ``clk_lms``
     - The buffer offered to the engine returns to free and is not offered
       again.

A new capture needs a free buffer whose observation window has ended, so a
cancelled capture keeps its buffer until the observation writer has stopped.

Schedule
~~~~~~~~

There is no processor, so the capture runs its own schedule. You write the
schedule registers and start it, and from then on captures and fits run on
the enabled branches in turn, with no further register writes, until you stop
it. Each branch keeps its own place in a table of up to eight offsets, so
successive captures of a branch cover the thermal tail at the programmed
offsets after later wakes.

For each entry the schedule takes these steps at the sample strobes:

#. Wait until the sequencer is armed, the observation link is locked, a
   buffer is free and the observation and engine ports are up.
#. Move the observation select to the branch, if it is not already there,
   and wait until the converter side has acknowledged it.
#. Wait ``settle`` samples, so that the converter's observation switch and
   path have settled.
#. Count wakes of the branch up to ``wake_number``, then count ``offset``
   samples. The sample reached is the first reference sample.
#. Fill the buffer.

The entry then ends, and the next enabled branch takes the next step 1. An
entry also ends without a capture when no trigger has come ``timeout`` x
1,024 samples after step 4 began (status trigger timeout). A started capture
is cancelled when:

* the sequencer is disarmed by a trip (status trip),
* the observation window ends without its 4,096 samples, because the
  observation link lost its lock or ``clk_obs`` was reset (status observation
  lost),
* the capture has not filled 8,192 samples after its first reference sample
  (status fill timeout),
* you stop the schedule (status stop).

A start or stop that reaches the schedule in a strobe cycle replaces the step
of that strobe. A stop in the strobe cycle of a trigger therefore starts no
capture and takes no buffer, and counts no cancel.

A trip while the schedule waits sends it back to step 1, and the select is
sent again after the next arm, because a ``clk_conv`` reset (which trips the
protection) returns the converter side to branch 0 until it takes the select
again. The schedule counts samples by strobes, so its settle, timeout and
offset counts stand still while the lookahead sends no strobes. The model of
the schedule is ``CaptureSchedule`` in ``model/lms/schedule.hpp``, which steps
once per sample strobe, and the closed-loop study runs the hardware schedule
through it.

The ``clk_bb`` schedule decides each step in the cycle before the strobe that
applies it. It takes the arm level, the observation link lock, the buffer
states and the port levels of that cycle, so a change that reaches the
capture in the strobe cycle itself takes effect at the next strobe. The
select acknowledge is the exception, and it is taken in the strobe cycle.
The end of the observation window and the end of the meta words count from
the cycle in which they arrive, as before. The decision relies on sample
strobes at least four ``clk_bb`` cycles apart, which the lookahead
guarantees.

Engine front
~~~~~~~~~~~~

The front half of the engine (``lms_front``) reads one capture through the
capture's ``clk_lms`` read ports, replays the branch model, aligns the
observation and forms the sums of that capture. The fold into the branch
sums, the solve and the bank write follow in ``lms_engine``. Every capture
read (``fit_address`` or ``fit_meta_address``) returns its word two cycles
later, and the front issues at most one read a cycle.

The front has twelve MULT18X18D, and the operand and product registers of
every one of them are placed in its DSP block. Six belong to the replay, and
the correlation and the refinement borrow them while the replay is idle, so
every step forms several products a cycle.

The replay takes a new sample every four cycles. Its ten states are stepped
on three multipliers (``S1`` to ``S4``, ``S5`` to ``S8``, then ``S9`` and
``S10``), one state a cycle on each, and a state is written back four cycles
after it is issued, in time for the next sample. The power of the sample is
formed on a fourth multiplier one sample period ahead. A sample whose
corrector output is needed goes to the corrector, which forms ``c[n]`` and
``t[n]`` on the other two multipliers in 16 cycles. The states and bases are
stepped on every sample, but ``t[n]`` and ``c[n]`` are formed only where they
are used: every fourth sample of the alignment replay and every candidate
that is on in the accumulation. The alignment replay stops after sample
4,028, the last one that the whole-lag correlation uses. The reference words
after it are read only for the bank check. A queue of four reference words
keeps the replay fed. An idle replay waits for its first sample, so a fit of
a given capture always takes the same number of cycles.

The whole-lag correlation runs four lags at once (``g``, ``g + 4``, ``g + 8``
and ``g + 12``), so each pass reads 1,011 observation words and 16 passes
cover the 64 lags. The four lags share the observation word, and the stored
``t[n]`` reaches each further lag one read later. A complex term takes three
products (``t_i (y_i + y_q)``, ``y_i (-t_q - t_i)`` and ``y_q (t_i - t_q)``),
which give the same integer sums as four. The magnitudes of a pass are taken
one after another while the next pass runs, and the 64 results are read out
in lag order for the peak search.

The refinement loads the 12 taps of a position and then reads each sample of
the window once. Sample ``s`` of a pass is tap ``4 k + s mod 4`` of term
``s / 4 - k`` for ``k`` from 0 to 2, so three terms are open at a time on six
multipliers. A term is complete every four reads, and its product with
``t[n]`` is formed on two more.

The accumulation replays the capture again. A candidate that is on is taken
from the replay, its power is checked, and its 12 taps are read and
interpolated. The sums of the previous sample are formed meanwhile, and the
next sample can follow after 29 cycles. Ten of them form the per-sample
terms, and in the other 19 four multipliers each add one product to one of
four banks of sum words. Multiplier ``m`` forms whole rows ``j`` of the matrix
together with ``b_i[j]`` and ``b_q[j]``, so that it selects among few bases and
weights. Row ``j`` holds ``12 - j`` words, and the four multipliers take rows
0, 8 and 9, rows 1 and 4, rows 2 and 3, and rows 5 to 7, which is 19, 19, 19
and 18 words. A fixed table maps every ``acc_address`` to its bank and word.
The last three cycles of this pipeline overlap the next sample.

After ``done`` the 75 sum words of the capture are read through
``acc_address`` (0 to 54 ``A[j][k]`` with ``j <= k`` row by row, 55 to 64
``b_i[0..9]``, 65 to 74 ``b_q[0..9]``). Each word appears on ``acc_data`` in
the cycle after its address, and the words hold until the next ``start``.

Alignment
~~~~~~~~~

The engine first replays the branch model from the snapshot with the
parameter copy, over the reference words with ``on`` and woken as ``on`` and
``permit``. The replay is bit-exact with the branch model and yields the
corrector output ``t[n]`` (16 bits per part), the pre-gain ``c[n]`` (18 bits
per part) and the bases ``s[k]`` of every sample.

Whole lag. For ``l`` = 0 to 63 the engine forms
``R[l] = sum y[n + l] conj(t[n])`` over ``n`` = 0, 4, 8, up to 4,028 (1,008
terms). Products are exact and the sums are 41-bit signed. The magnitude is
``m[l] = isqrt(floor(Ri / 2^10)^2 + floor(Rq / 2^10)^2)``, with ``isqrt`` the
floor square root. The peak is the first largest ``m[l]``. A peak at lag 0 or
63, or a zero peak, ends the fit with status ``no lag``.

Coarse fraction. With ``a``, ``c`` and ``b`` the magnitudes before, at and
after the peak, ``d = 2c - a - b`` and ``v = 64 (b - a)``, the coarse offset is
``sign(v) floor((2|v| + d) / (2d))``, clamped to plus or minus 64, and 0 if
``d`` is not positive. The coarse position is ``128 peak`` plus that offset,
in 1/128 sample.

Refinement. The parabola through whole lags is biased by up to 0.035 sample
on an 18 MHz carrier, which would leave the fit a -25 dB error floor, so the
position is refined. The engine interpolates the observation at the coarse
position and 16/128 sample either side and correlates each with ``t`` over
``n`` = 8, 12, up to 4,024. Magnitudes use ``floor(R / 2^14)``. The same
vertex rule with ``v = 8 (b - a)``, clamped to plus or minus 8, gives the
capture position ``Pc``.

Branch position. One capture alone scatters by up to 0.1 sample when much of
it is off, and that scatter decorrelates the observation from the target and
biases the fitted gain low by up to 0.1 dB. The path delay does not change, so
the engine keeps a position ``Pb`` per branch. The observation window can
open a whole sample early or late, because ``clk_bb`` and ``clk_obs`` are
mesochronous, so the engine first carries whole-sample jumps into ``Pb`` and
then averages:

.. code-block:: text

   J   = round((Pc - Pb) / 128) * 128          round half away from zero
   Pb' = Pb + J
   P   = located ? Pb' + ((Pc - Pb' + floor(2^sp / 2)) >>> sp) : Pc

where ``sp`` is the position shift (0 uses ``Pc`` alone). ``Pb`` takes the
value ``P`` and the branch becomes located only when the capture is added to
the sums (see `Checks`_). The whole lag is ``P >> 7`` and the phase
``P & 127``.

Lag window. A valid whole-lag peak lies between 1 and 62. The lag that a
capture sees is the loop delay minus ``pre_delay``, less the 1 or 2 samples
of the crossing, so the rule of section `Capture`_ keeps the peak inside the
search whichever of the two a capture gets. After the carry and the average,
``P`` lies within half a sample of ``Pc``, so the accumulation handles a whole
lag from -1 to 63. The used samples below keep every interpolator tap inside the capture,
and so do the refinement taps for every peak from 1 to 62.

Interpolation. The aligned observation is

.. code-block:: text

   ya[n] = sat16((sum(m = 0..11) h[phase][m] * y[n + lag - 5 + m] + 2^11) >>> 12)

per part, in units of 1/4 observation LSB. ``h`` is a table of 128 phases of
12 signed 16-bit taps with 14 fraction bits: a Blackman-windowed sinc whose
taps are rounded and whose largest tap takes the rounding remainder, so every
phase sums to exactly 2^14. Phase 0 is a single tap of 2^14 at ``m`` = 5. The
table is listed in the model source as ``kInterpolator``, and
``scripts/gen_interpolator.py`` generates the RTL table from it (``--check``
compares the two). The 12 taps keep the response within 0.01 dB of a pure
delay up to 0.3 of the sample rate. The largest sum of absolute taps of a
phase is 29,332, so ``ya`` stays below 2^14 in size and the error term ``e``
of the accumulation fits 18 bits.

In the testbench the capture position lies within 4/128 sample of the
observation path's nominal delay.

Tracked fits
~~~~~~~~~~~~


Once a branch is located, its whole lag moves by at most one sample from one
capture to the next, so the engine does not need to search every lag again.
When ``TRACK_LENGTH`` is not zero, a fit of a located branch is a tracked fit.
It replays only the first ``L = TRACK_LENGTH`` reference samples, once:

#. Load the meta words and check the bank of reference words 0 to ``L - 1``.
#. Replay from the snapshot and accumulate at the branch position ``Pb``
   (whole lag ``Pb >> 7``, phase ``Pb & 127``). A sample is used when it lies
   between ``max(0, 5 - lag)`` and ``L - 7 - lag`` and meets the other rules
   of `Accumulation`_. The replay also writes ``t[n]`` of every fourth
   sample into the ``t[n]`` store, as the alignment replay does.
#. Refine at ``Pb`` and 16/128 sample either side, with the sums over ``n``
   = 8, 12, up to ``L - 72``. The vertex gives the capture position ``Pc``,
   which lies within 8/128 of ``Pb``, so ``J`` is zero and ``P = Pb + ((Pc -
   Pb + floor(2^sp / 2)) >>> sp)``.
#. Make the checks of `Checks`_ in their order. A zero magnitude at ``Pb``
   ends the fit with ``no lag``.

The alignment replay, the whole-lag correlation and the coarse fraction are
left out. ``FIT_POSITION`` reports ``P`` and ``Pc`` as for any fit. The front's
``peak`` is the whole lag of the position that the fit tracked at (6 bits),
and ``coarse`` is that position.

``lms_front`` decides between a full and a tracked fit when meta word 75 (the
branch) arrives at the end of the load. A tracked pass reloads the snapshot
and clears the capture sums (19 cycles), accumulates, checks the bank of the
words that the accumulation did not read up to word ``L - 1``, refines, and
waits four cycles for ``P`` before the checks. A retry runs the same steps
again from the reload. The replay writes the ``t[n]`` store for every fourth
sample, as the alignment replay does. A fourth sample without ``permit`` has
``t[n]`` = 0, so a zero is written without running the corrector, and a
permitted one that the accumulation does not use still goes through the
corrector for the store. Words
from ``L`` on are neither replayed nor checked, because the fit does not use
them.

The observation window can open one sample early or late (see
`Alignment`_), and a capture interpolated one sample off has an error near
the target energy, far above the bound of the error check. A tracked fit
that fails the error check is therefore tracked once more at ``Pb + 128`` or
``Pb - 128``, towards the larger of the two side magnitudes of its
refinement (``Pb + 128`` when they are equal). Steps 2 to 4 are repeated at
that position with the capture sums cleared, and ``J`` is then 128 or -128.
A retried fit that fails the error check again ends with ``poor fit`` and
makes the branch unlocated, so the next capture of the branch searches every
lag. Without that rule a branch whose position is wrong would fail on every
later capture.

The first fit of a branch, and the first one after a clear, a ``clk_lms``
reset or a retried ``poor fit``, is a full fit as before. With
``TRACK_LENGTH`` at 0 every fit is a full fit, and the engine behaves exactly
as without this section.

``TRACK_LENGTH`` (lms slice, 0x011) holds ``L``, 512 to 4,096, or 0 for full
fits only, and resets to 2,048. A value from 1 to 511 acts as 512, and one
above 4,096 as 4,096, and the register reads back the value written.
``lms_front`` takes the field as a settings input
``track_length[12:0]`` at ``start``, like the others.

Timing of a tracked fit
~~~~~~~~~~~~~~~~~~~~~~~

``LmsEngine::cycles`` derives a tracked fit from the measured steps of the
full fit in section `Timing`_. The accumulation keeps the formula fitted to
the full fits, ``5,183 L / 4,096 + 18.27 (L >> dec)``, with its fixed part
scaled by the replayed length, and each position of the refinement reads
``L - 68`` samples. At the reset values of the other settings:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at ``L`` = 2,048
   * - Load, bank check, branch position and checks
     - 179
   * - Accumulation
     - 11,945
   * - Refinement
     - 6,052
   * - Fold, solve, bank write and report
     - 9,104
   * - Total
     - 27,280 (0.44 ms, against 78,048 or 1.27 ms for a full fit)

A retry adds a second accumulation and refinement, 17,997 cycles at ``L`` =
2,048, for 45,277 in all. With ``L`` = 4,096 a tracked fit takes 45,370
cycles and a retried one 81,457.

The engine testbench measured ``FIT_CYCLES`` on the RTL of every fit that
ended with ``ok`` (``make lms_tb_full``, seeds 1 to 4, before the model took
the scaled fixed part):

.. list-table::
   :header-rows: 1

   * - Fit
     - Fits
     - RTL cycles
     - ``LmsEngine::cycles``
   * - Full
     - 271
     - 77,471 to 79,137
     - 78,047
   * - Tracked, ``L`` = 4,096
     - 12
     - 44,885 to 45,605
     - 45,370
   * - Retried, ``L`` = 4,096
     - 4
     - 80,379 to 81,111
     - 81,457
   * - Tracked, ``L`` = 2,048
     - 50
     - 26,935 to 27,274
     - 27,280
   * - Retried, ``L`` = 2,048
     - 11
     - 44,301 to 45,123
     - 45,277
   * - Tracked, ``L`` = 512
     - 16
     - 13,633 to 14,260
     - 13,712

The accumulation also depends on the number of used samples, so at other
lengths the model can be a few percent off (5 percent short at ``L`` =
1,000). The closed-loop study of run H took 29,872 cycles a tracked fit, the
count before the scaled fixed part, so its fits were about 10 percent longer
than the RTL's.

Closed-loop accuracy
~~~~~~~~~~~~~~~~~~~~


The closed-loop study meets the bar of 0.15 dB and 1.5 degrees over wakes 200
to 400 on all eight branches with ``TRACK_LENGTH`` = 2,048 and the other
settings at their reset values. It was run on 24 seeds (run H of the record
of the eight-seed study):

.. list-table::
   :header-rows: 1

   * - Seeds
     - Seeds that miss, full fits only (78,047 cycles)
     - Tracked, ``L`` = 4,096 (45,370)
     - Tracked, ``L`` = 2,048 (29,872)
   * - 1 to 8
     - 5, worst 0.264 dB, 3.11 degrees
     - 1, worst 0.159 dB, 1.27 degrees
     - none, worst 0.140 dB, 1.37 degrees
   * - 9 to 16
     - 7, worst 0.238 dB, 2.22 degrees
     - 3, worst 0.192 dB, 2.00 degrees
     - none, worst 0.137 dB, 1.33 degrees
   * - 17 to 24
     - 6, worst 0.180 dB, 1.93 degrees
     - 3, worst 0.188 dB, 1.50 degrees
     - none, worst 0.114 dB, 1.12 degrees

The static table gives 0.76 to 0.84 dB and 5.97 to 6.36 degrees on the same
traffic. The study's observation window opens on the same sample every time.
When it moves to its other sample on one capture in fifty, seeds 1 to 8
still meet the bar (worst 0.147 dB). On one capture in ten, seeds 3, 5 and 8
miss (worst 0.208 dB), because every move costs a retry of 20,589 cycles. To repeat a row, run ``model/study/seeds.sh`` with ``SEEDS`` set to
the seed list and ``--no-bound --track 2048`` (or ``--track 4096``, or
``--track 0`` for full fits only).

Accumulation
~~~~~~~~~~~~

The fit is of the indirect-learning form. It finds the weights ``w[k]`` that
minimise the sum of ``|sum(k) w[k] phi[k] ya / 2^33 - d|^2`` over the used
samples, with ``d = Gt t`` and the bases ``phi[0] = 2^17``, ``phi[1..8] =
s[1..8]`` and ``phi[9] = s[10]``. Because the bases are real, the matrix of
the normal equations is real and symmetric and only its 55 upper entries are
formed. A sample is used when ``n`` is a multiple of ``2^dec``, lies between
``max(0, 5 - lag)`` and ``4,089 - lag``, its reference word has ``on`` set and
``ti^2 + tq^2 >= threshold``. For every used sample:

.. code-block:: text

   m       = min((ya_i^2 + ya_q^2) >> 10, 2^18 - 1)            18 bits unsigned
   a[k]    = (phi[k] m + 2^16) >> 17                            18 bits unsigned
   A[j][k] = A[j][k] + phi[j] a[k]                              j <= k, 64 bits
   d       = (Gt t + 2^17) >>> 18                               per part, 16 bits signed
   v_i     = sat18((ya_i d_i + ya_q d_q + 2^9) >>> 10)
   v_q     = sat18((ya_i d_q - ya_q d_i + 2^9) >>> 10)
   b[j]    = b[j] + phi[j] v                                    per part, 64 bits
   e       = ((c ya + 2^15) >>> 16) - d                         complex product, per part
   E       = E + e_i^2 + e_q^2                                  64 bits
   D       = D + d_i^2 + d_q^2                                  64 bits

``>>>`` is an arithmetic shift (floor). ``Gt`` is the target gain, one value
for all branches, 18 bits unsigned with 20 fraction bits, and ``c`` is the
replayed pre-gain of the sample, so ``E`` is the error of the weights in use
on this capture. With these scales the normal equations are ``sum(k) A[j][k]
w[k] = 2^16 b[j]``.
``A``, ``b``, ``E`` and ``D`` start from zero for every capture.

The target ``d`` is ``t`` scaled by a real gain, so every fit also sets the
branch's transmit phase so that it cancels the phase of the observation path.
The converter board must therefore keep that phase the same for every branch
select and after every retrain of the observation link. The image does not
check it.

Checks
~~~~~~

A capture passes these checks in order. A capture that fails one of them is
not added to the sums, and its status is reported with both banks left alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Status on failure
   * - Every reference word has the same active bank
     - ``bank mixed``
   * - The peak is between lags 1 and 62
     - ``no lag``
   * - At least ``min_samples`` samples were used
     - ``few samples``
   * - ``E`` is at most ``D >> rs``
     - ``poor fit``

Note that the last check also applies to the first capture on a branch. At
the reset value of ``rs`` the bound is -6 dB, so the host must load
cold-start weights whose error is under -6 dB (a phase error of up to 29
degrees alone). The bank check is made from every reference word that the fit
replays, after the alignment replay in a full fit and after the first
accumulation in a tracked one, and gives the same status as checking first.

Fit status
~~~~~~~~~~

Every fit ends with one of these codes, in the order of ``FitStatus`` in
``model/lms/engine.hpp``:

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Ended by
   * - 0
     - ``ok``
     - The new set was written and committed
   * - 1
     - ``bank mixed``
     - The bank check
   * - 2
     - ``no lag``
     - The whole-lag peak
   * - 3
     - ``few samples``
     - The used-sample count, or branch sums that are zero at the solve
   * - 4
     - ``out of range``
     - The weight limits after the solve
   * - 5
     - ``poor fit``
     - The error check
   * - 6
     - ``write refused``
     - The claim, the commit count or a ``clk_bb`` reset (see `Write`_)
   * - 7
     - ``dropped``
     - A clear or an abort (see `Clear and dropped fits`_)

Sums
~~~~

Each branch keeps its own sums, 55 matrix words ``S`` and 10 complex vector
words ``Sb``, 64 bits signed. The eight branches take 600 words, which sit in
four EBR of 1,024 by 18 bits together with the work area of the solve (words
600 to 664). Word ``w`` of branch ``b`` is at ``75 b + w``, in the order of
``acc_address`` (see `Engine front`_). A capture that passed the checks is
added with forgetting, one word a cycle:

.. code-block:: text

   S = S - (S >>> f) + A

for every word, where ``f`` is the forget shift. ``f`` = 0 keeps nothing of the
earlier captures. A matrix entry per sample is below 2^35, so with 4,096
samples and any ``f`` up to 15 the sums stay below 2^62. Every sum is computed
modulo 2^64 in the RTL and in the model. The RTL takes ``S >>> f`` on four
MULT18X18D. Each 18-bit piece of ``S`` is multiplied by ``2^(16 - f)``, the
pieces are joined without an adder, because they cannot overlap, and the
lowest 16 bits are dropped.

A ``clk_lms`` reset and the host's clear of a branch set its sums, count and
position to zero at once. The RTL keeps one cleared flag per branch, and a
cleared branch reads as zero until its next fold has written all 75 words, so
no sweep of the RAM is needed. The host must clear a branch after it changes
the branch's poles, ``q`` or ``ps``.

Solve
~~~~~

The engine then solves the sums, starting from and pulled towards the weights
of the parameter copy ``w0[k]``. Internal weights ``W`` carry 8 bits below the
18-bit weight.

1. Normalise. If ``S[0][0]`` is zero the solve ends without a fit (status
   ``few samples``) and nothing is written. Otherwise ``x =
   bitlength(S[0][0]) - 33``. Every matrix word becomes ``R = S >> x`` (or
   ``S << -x``), so ``R[0][0]`` has 33 bits and every other entry is at most
   ``R[0][0]``. Every vector word becomes ``B = Sb * 2^(24 - x)``, held to 63
   bits signed, or ``Sb >>> (x - 24)`` when ``x`` is above 24.
2. Ridge. ``rho = R[0][0] >> z``, with ``z`` the ridge shift.
   ``R[k][k] = R[k][k] + rho`` and ``B[k] = B[k] + rho W0[k]`` with
   ``W0 = w0 * 2^8``.
3. Eliminate ``w[0]``. With ``p = R[0][0]``, ``g[k] = min(floor(2^32 R[0][k] /
   p), 2^32 - 1)`` for ``k`` = 1 to 9 (32 bits unsigned). For ``1 <= j <= k <=
   9``, ``Q[j][k] = Q[k][j] = R[j][k] - ((g[j] R[0][k] + 2^31) >> 32)``, and
   ``C[j] = B[j] - ((g[j] B[0] + 2^31) >>> 32)`` per part. This removes each
   basis' mean from the others. The full system has a condition number near
   10^5 after diagonal scaling, and the reduced one near 10^2. The divider
   takes ``R[0][k]`` as unsigned, which holds because every basis is
   non-negative, so no matrix sum can be negative.
4. Reciprocals. For ``j`` = 1 to 9, ``h[j] = max(0, bitlength(Q[j][j]) -
   18)`` and ``r[j] = min(floor(2^35 / (Q[j][j] >> h[j])), 2^18 - 1)`` (18 bits
   unsigned), or ``h[j] = r[j] = 0`` if ``Q[j][j]`` is not positive.
5. Sweeps. ``W = W0``. Each sweep updates ``j`` = 1 to 9 in order, per part:

   .. code-block:: text

      e    = C[j] - sum(k = 1..9) Q[j][k] W[k]                64 bits
      g    = sat36(e >>> h[j])
      u    = (g r[j] + 2^34) >>> 35
      W[j] = clamp(W[j] + 2u - (u >>> sr), -2^25, 2^25 - 2^8)

   ``sr`` is the relaxation shift, so the step factor is ``2 - 2^-sr``. The
   clamp keeps every weight inside its 18-bit field, so the sweeps solve the
   problem with that box as a constraint and large alternating weights cannot
   appear on an ill-conditioned branch.
6. Back-substitute. ``W[0] = clamp(round((B[0] - sum(k = 1..9) R[0][k] W[k])
   / p))`` per part, rounding half away from zero, with the same clamp.
7. Round. ``w[k] = sat18((W[k] + 2^7) >>> 8)``.

A fit whose weight part exceeds its limit register (``LIMIT_W0`` for
``w[0]``, ``LIMIT_WK`` for ``w[1]`` to ``w[9]``) ends with status ``out of
range``, and the sums keep the capture. Otherwise the new set is written. Both
limits reset to 98,304 (1.5). A weight held by the clamp of steps 5 and 6
rounds to 131,071 or -131,072, so a fit that leans on the clamp never passes
at the reset limits. The reset value is 1.6 times the largest weight part of
the closed-loop bound fit (61,193) and 3.5 dB of correction on one basis,
which is more than any component size the specification allows.

The RTL works through the steps with one 36 by 36 bit multiplier (four
MULT18X18D), one two-stage shifter, one 64-bit accumulator, one 29-bit weight
adder and one restoring divider. The shifter moves a word by whole 16 bits in
its first cycle and by 0 to 15 bits in its second, where four more MULT18X18D
multiply the pieces of the word by a power of two. Wider products are split
in halves. The accumulator forms the normalised, ridged and reduced words and
the rest of ``W[0]``, and the weight adder forms ``W[j] + 2u - (u >>> sr)``
and the signed ``W[0]`` ahead of the clamp. The two parts of a sweep residual
share one subtractor. The step of each sweep row is
taken while the residual of the next row is formed. That row reads
``Q[j][k]`` from ``k = j`` round to ``k = j - 1``, so the weight that the step
writes is read last, after the write. The sum is exact modulo 2^64, so its
order does not change the result.

Write
~~~~~

The engine writes all 64 words of the writable bank and commits it. The
poles, ``q`` and ``ps`` come from the parameter copy, with the bits above
each field cleared. Words 40 to 59 take the new weights, and the words that
carry no field are written as zero.

The write is refused, and the fit ends with status ``write refused``, in
these cases:

* The host has committed a bank of the branch since the capture was taken.
  The engine compares the commit count of the claim with the one in meta
  word 76 before its first word, and writes nothing when they differ.
* The other bank is ready, or the host owns the writable bank.
* The host writes or commits the branch within the claim wait (see
  `Claim`_).
* A ``clk_bb`` reset ends the transfer. The bank is then left writable with
  the words written so far, and nobody owns it.

A refused fit keeps its capture in the sums.

The words cross from ``clk_lms`` to ``clk_bb`` in a 64-word RAM with a clock
on each side and a toggle pair (``toggle_req`` and ``toggle_ack``) that
carries the branch and the capture's commit count. The ``clk_bb`` side writes
word 0, waits 12 cycles for the claim, then writes words 1 to 63 one every
other cycle and commits. Once ``clk_bb`` has taken the request, a ``clk_lms``
reset does not stop the write, because the words are complete and a write
left without its commit would keep the bank claimed.

Clear and dropped fits
~~~~~~~~~~~~~~~~~~~~~~

A clear of branch ``b`` sets its sums, position and count to zero at once. It
also drops the work of that branch:

* A fit of ``b`` in flight ends with status ``dropped`` in any step before
  the bank write, and nothing is written. A clear during the bank write does
  not stop it, and that write is decided by the commit count.
* A full buffer of ``b`` that waits for the engine is released without a fit
  and reported as a fit with status ``dropped``. The capture shows only one
  buffer at a time, so the engine marks every branch cleared while it is
  busy and drops the next buffer shown if its branch is marked. The marks
  are dropped when the engine finds no buffer waiting.

A capture of ``b`` that fills after the engine has gone idle is fitted
normally. Note that a capture already filling when you clear a branch can
still be fitted, into the cleared sums.

After a ``fit_release`` the engine waits 15 ``clk_lms`` cycles before it looks
at ``fit_ready`` again, so the capture must show its next buffer, or drop
``fit_ready``, within that time.

The front also follows these rules:

* The settings are taken at ``start`` and hold for the whole fit.
* ``abort`` ends the fit with status ``dropped``, and ``done`` pulses three
  cycles after it. An ``abort`` while ``busy`` is low is ignored.
* A ``clear`` of any branch makes that branch unlocated, also when it
  arrives in the cycle that would have written the position, so the next fit
  of the branch takes ``Pc`` alone. The branch position is written only for
  status ``ok``.
* ``peak`` is valid for every status except ``bank mixed`` and ``dropped``.
  ``coarse``, ``capture_position``, ``position``, ``used``, ``error``,
  ``target_energy`` and the sum words are valid for ``ok``, ``few samples``
  and ``poor fit``.

Timing
~~~~~~

The figures below are ``clk_lms`` cycles at the reset values of the settings,
measured in simulation on commit e21e026. The front steps were measured in a
Verilator simulation of ``lms_front`` against the bit-exact model, on a
synthetic capture through a static amplifier (4,075 samples replayed in the
accumulation, 634 of them used). The steps after the front were measured in
an RTL simulation of ``lms_engine`` with a stand-in front (first fit on
branch 2). Both halves were reworked for area after that measurement, with
the same cycle count in every step (``runs/engine_area.rst``).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Count
   * - Load
     - 78
     - 76 meta words, the capture sums cleared meanwhile
   * - Alignment replay
     - 16,146
     - 4,029 samples of 4 cycles
   * - Bank check of the last words
     - 71
     - 67 words
   * - Whole-lag correlation and peak
     - 16,518
     - 16 passes of 1,011 reads, the last four magnitudes, then 64 read in
       lag order
   * - Coarse fraction
     - 13
     - Division with 9 quotient bits
   * - Refinement
     - 12,196
     - 3 positions of 12 taps and 4,028 reads, then the last magnitude
   * - Branch position and snapshot reload
     - 26
     - 11 meta words
   * - Accumulation
     - 23,892
     - 4,075 samples replayed, 634 used
   * - Checks and ``done``
     - 4
     - ``rs`` + 2
   * - Parameter copy and fold
     - 80
     - 75 words each, one a cycle, side by side
   * - Normalise, ridge, pivot and ``B[0]``
     - 34
     - Two of them to start the solve
   * - Elimination
     - 999
     - Nine 33-step divisions, 45 ``Q`` words of 9 cycles, 18 ``C`` words
       of 12 cycles
   * - Reciprocals
     - 270
     - Nine 18-step divisions
   * - Sweeps
     - 7,502
     - 234 cycles a sweep and 14 for the steps of the last row. A row is
       read once for both parts in 26 cycles while the two steps of the row
       before are taken.
   * - Back-substitution and range check
     - 116
     - Two 26-step divisions, 20 weight parts checked
   * - New weights, bank write and report
     - 103
     - 20 weights into the write buffer, 81 cycles through ``clk_bb``
       (1.3 us) and one to report
   * - Total
     - 78,048
     - 1.27 ms at 61.44 MHz, 68,944 in the front and 9,104 after it

``LmsEngine::cycles`` in ``model/lms/engine.cpp`` gives 78,047 cycles for
a full fit at the reset settings, and the closed-loop study times full fits
with it (tracked fits in section `Timing of a tracked fit`_). Its
accumulation term is fitted to the measured counts at ``dec`` = 2, 1 and 0.
In the engine testbench (``make lms_tb`` on commit b23ece2, seed 1) every
fit that ended with ``ok`` took 77,631 to 78,410 cycles, on captures with
604 to 661 used samples.

The replay cannot take a sample faster than one in four cycles, because a
state needs four cycles from its issue to its write-back. The refinement
reads one sample a cycle through the single capture port, so a position
takes at least 4,028 cycles.

The accumulation depends on the capture. With ``N`` samples replayed and
``U`` used, it takes between ``max(4 N, 29 U)`` and ``4 N + 29 U`` cycles: a
replayed sample takes four cycles, a used sample 29 cycles of the products,
and how far the two overlap depends on where the used samples lie. The fit
of the table (``N`` = 4,075, ``U`` = 634) took 23,892, between 18,386 and
34,686. The same capture
takes the front 87,655 cycles with ``dec`` = 1 and 124,081 with ``dec`` = 0,
against 68,944 at the reset value. A fit that ends with ``bank mixed`` takes
the front 16,296 cycles and one with ``no lag`` 32,814. With
``s`` sweeps the sweeps take 234 ``s`` + 14 cycles, and none at all with ``s``
= 0. A division whose result saturates is skipped, which shortens the solve by
up to 34 cycles for each such division. ``FIT_CYCLES`` reports the count of
every fit.

Resources
~~~~~~~~~

The multipliers of the front are described in `Engine front`_. The solve
has eight MULT18X18D (the 36 by 36 multiplier and the second stage of its
shifter) and the branch sums have four (the forgetting shift), so the engine
uses 24. The parameter copy and the model states of the replay, its queue of
reference words, the branch positions and the sum words of the capture are
held in distributed RAM. The front holds five EBR, and the branch sums take
four more:

.. list-table::
   :header-rows: 1

   * - Store
     - Words
     - Kind
   * - Corrector output ``t[n]`` of every fourth sample
     - 1,008 of 32 bits
     - 2 EBR
   * - Interpolator taps
     - 1,536 of 16 bits
     - 2 EBR
   * - Whole-lag magnitudes
     - 64 of 32 bits
     - 1 EBR
   * - Sum words of the capture
     - 4 banks of 19 words of 48 bits
     - Distributed RAM
   * - Parameter copy and reference word queue
     - 64 of 18 bits, 4 of 34 bits
     - Distributed RAM
   * - Replay model states ``S1`` to ``S10``
     - 3 lanes of 4 words of 40 bits
     - Distributed RAM
   * - Branch positions
     - 8 of 14 bits
     - Distributed RAM
   * - Branch sums and solve work area
     - 665 of 64 bits
     - 4 EBR

All nine EBR count against the engine's 12, so the 36 EBR of the capture do
not include the ``t[n]`` store. A sum word of one capture is at most 47 bits
in size, because a term has at most 35 bits and a capture at most 4,096
samples. The banks therefore hold 48 bits, and ``acc_data`` carries the sign
extension. The area of each engine unit, synthesized alone, is in
``runs/engine_area.rst``.

Synthetic amplifier
~~~~~~~~~~~~~~~~~~~

The closed-loop study drives each branch's corrector output through a
synthetic amplifier with complex gain

.. code-block:: text

   G[n] = G0 * exp((ln(10)/20) (a_s s[n] + sum_k a_k h_k[n]) + j (pi/180) (b_s s[n] + sum_k b_k h_k[n]))

and an AM-PM term of 0.1 degree per unit of ``|t|^2`` over the reference input
power. Each heat state ``h_k`` is a first-order lag of the dissipation
``on (0.85 + 0.15 |z|^2 / Pref)``, which is 1 when the amplifier is on all
the time at the reference drive. There are six thermal components from 2 us to
40 ms. The largest is 1 dB and 10 degrees and sits at the geometric mean of
two neighbouring model poles (10.2 us, 47.7 us, 224 us, 1.05 ms, 4.92 ms or
23.1 ms, the gap between 1 us and 4.69 us being left to the settle term). The
other five are 0.16 to 0.40 dB and 1.2 to 3.5 degrees, each at least 5 percent
from every pole. The settle term ``s`` starts at each enable edge at
``1 - exp(-off time / 15 to 29 us)`` and decays with 1.5 to 2.5 us, with a
full size of -0.30 to -0.51 dB and 2.5 to 3 degrees. The observation path adds
a delay of 18 to 33 samples with a 12-tap fractional-delay filter, a gain of
0.072, 3 LSB rms noise per part and 12-bit quantization. The study record
lists every branch's values.

The study sets ``q`` and ``ps`` from the amplifier's mix of quiescent and
output power, ``q = 0.85 / 0.15 * Pin / 2^ps`` with ``Pin`` the reference
input power, and takes the ``ps`` that puts the mean ``u`` nearest 2^16 at the
branch's drive. For drives of 0.85 to 1.1 times 6,000 rms per part this is
``ps`` = 13 and ``q`` = 49,805 on every branch, with ``u`` near 0.86 to 0.92
times 2^16.

The study traffic is limited to 8 dB peak to average, as a baseband's
crest-factor reduction would. Without it the branches driven at 1.1 saturate
the corrector output on 5-sigma peaks.

Fixed latency
-------------

The latency from baseband pin to converter pin is one constant for every
branch, every start, reset, retrain and PLL relock. It is measured from the
start of the first bit of a group on ``bb_frame`` to the ``conv_clk`` edge
that launches the first bit of the same group. ``conv_clk`` and the 16 data
lanes leave through an output delay of 36 taps (0.9 ns at the assumed 25 ps a
tap), while the frame lane leaves at tap 0, so ``conv_frame`` changes 0.9 ns
ahead of that edge. At tap 0 the constant is 1,433.3 ns (176.1 ``clk_bb``
cycles) at the reset value of the stored converter-clock offset (24 steps),
as the full-length run of commit e688be0 measured it before the output delay
was added. Every further step of offset adds 169.5 ps. These figures are for
even frame parity with every bit centred on a ``bb_clk`` edge. How the frame
parity moves the constant is given in `Training`_.

The top-level testbench on commit e4a97ad measured 1,434.0 to 1,434.6 ns to
the ``conv_clk`` edge over every case, start and PLL lock, which is 176.2 to
176.3 cycles. Against the limit of 1.5 us (184.32 cycles) this leaves
8.0 cycles, of which 7 are kept for the speed-grade 7 restructure.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_bb`` cycles
   * - Input gearing, deskew, framing and decode
     - 8 after the IDDRX2F
   * - Lookahead and group assembly
     - 128 plus 4
   * - Branch feed, model and corrector
     - 1 plus 20
   * - Regrouping into cycle words
     - 1
   * - Crossing start delay (``CROSSING_START``)
     - 6
   * - Output stage and gearing
     - 5.5 ``clk_conv`` cycles
   * - Gearing, pins, clock offset and output delay
     - the rest, measured
   * - Measured total at the reset offset
     - 176.3 at most
   * - Kept for the speed-grade 7 restructure
     - 7
   * - Left against 1.5 us (184.32 cycles)
     - 1.0

The crossing start delay is the one setting that moves the whole latency by a
cycle. It is set so that the measured latency stays under 1.44 us (177
cycles).

Converter clock alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The lower-right PLL makes 245.76 MHz from 184.32 MHz (4 to 3), so it locks
on one of three input edges, and the ``clk_conv`` CLKDIVF can start on either
edge of its input. ``clk_conv`` can therefore start in six phases 1.356 ns
apart. After every lock of that PLL and every ``clk_conv`` reset, a
``clk_bb`` marker (a toggle every 8 cycles) is sampled in ``clk_conv`` while
the PLL dynamic phase steps ``clk_conv`` until the marker edge is found, and
``clk_conv`` is then moved to the host-stored offset from that edge. The PLL
feedback comes from an output that is never stepped. The crossing starts its
read a fixed number of ``clk_conv`` cycles after the marker edge, sampled at
that known phase, so the cycle count is the same every time.

The start moves the converter link's group boundary once, so the converter
sees one broken control word and must relock after every crossing start. The
outputs are zero and the enables low at that time, because the start follows
a reset, a relock or a realignment.

Protection
----------

The trip latch is in ``clk_hk``, the board oscillator ``osc_25m``. When any
source fires, the latch sets, clears the ``clk_conv`` PA enable and data
output registers asynchronously, and holds ``armed`` low. Nothing restarts
until the host has cleared the cause and written the arm register. A re-arm
while a source is still active is refused with status 0x82 and the latch
stays set.

The crossing fault source (``TRIP_LIVE`` bit 6) rises only when a running
crossing stops, and stays active until the crossing runs again. After a
``clk_bb`` reset, a realignment or a baseband link loss that stopped the
crossing, an arm is therefore refused until the link is up and the crossing
has started. At power-up and after a ``clk_conv`` reset the source is clear
(``CROSSING`` bit 17 and ``TRIP_LIVE`` 0), so an arm is accepted before the
link is up. No enable rises before the sequencer has seen a woken symbol on
a locked link.

The protection needs ``osc_25m``. If it stops, the host port, the trip latch
and the sources that act only through the latch stop with it: framing loss,
both frequency monitors, the obs clock monitor, the host trip, overdrive and
pre-gain range. The enables then follow the symbol masks and the hold. The
board must keep ``osc_25m`` running, or supervise it and remove the PA supply
when it stops.

After a trip caused by ``clk_bb`` reset or loss of the baseband clock the
model states are lost, so re-arm is refused until the amplifiers have been
off for the cool-down time (register, 200 ms at reset, four times the longest
model time constant).

.. list-table::
   :header-rows: 1

   * - Source
     - Observed signal
   * - Framing loss
     - Two bad control words in a row on ``bb_frame``
   * - Baseband clock stopped
     - Framing loss, with the bb PLL lock flag and a frequency check of
       ``clk_bb`` against ``clk_hk`` as second sources
   * - Observation clock stopped or off frequency
     - ``obs_clk`` divided by 16 in flops clocked by the input itself,
       edge-counted in ``clk_hk``
   * - PLL lock loss
     - LOCK of either PLL
   * - Crossing over- or underflow
     - Crossing fill outside its window, or marker loss
   * - Domain reset
     - ``rst_bb`` or ``rst_conv``
   * - Host trip
     - Register write
   * - Output overdrive
     - Corrector saturation flags of each branch, counted over a window
   * - Pre-gain out of range
     - Range flags of the weight words of every active bank

The time from each source to the kill, with the cycle counts of the RTL and
the assumed device figures marked, is derived in the timing budget guide.
Every total is under the 2 us limit. The asynchronous clear of the output
registers acts without ``clk_conv``, so the kill works with that clock stopped.

Gate bias
~~~~~~~~~

The gate bias of the eight amplifiers is set by an external octal SPI
converter on ``bias_sclk``, ``bias_sdi`` and ``bias_sync_n``. The port runs in
``clk_hk`` and sends one 24-bit frame per channel, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [23:20]
     - Command, 0x3 (write and update the channel)
   * - [19]
     - 0
   * - [18:16]
     - Channel, equal to the branch number
   * - [15:0]
     - Code, from ``BIAS_ON`` or ``BIAS_OFF`` of that branch

``bias_sync_n`` is low for the 48 ``clk_hk`` cycles of a frame (1.92 us) and
high for at least 4 cycles (160 ns) between frames, so a frame takes 2.08 us
and a sequence of eight takes 16.64 us. ``bias_sclk`` runs at 12.5 MHz
(``clk_hk`` / 2) and idles high. ``bias_sdi`` changes on the rising edges of
``bias_sclk``, and the converter must sample it on the falling edges. Every
sequence sends channels 0 to 7 in order, and a frame takes its code from the
register at the start of that frame. The pin timing is derived in the timing
budget guide, section Gate-bias port.

When an arm is accepted, the port sends the eight on codes and then waits
``BIAS_SETTLE`` microseconds from the rise of ``bias_sync_n`` after the last
frame. Only then does the latch release the kill and set ``armed``, so no
enable can rise before every on code is sent and has settled. From the
accepted arm write to ``armed`` there are 415 + 25 ``BIAS_SETTLE`` ``clk_hk``
cycles, which is 16.6 us plus the settle time. The sequencer rules for the arm
apply from the cycle at which ``armed`` is seen in ``clk_bb``.

After every trip while arming or armed, the port sends the eight off codes. A
trip during an on frame lets that frame finish first, because a frame cut
short leaves the converter in a state of its own. A trip at any other time
starts the off codes at once, after the 160 ns gap if a frame has just ended.
An arm is refused while the off codes are being sent. The off codes are
complete at most 9 frames (18.7 us) after the trip.

The port sends nothing after power-up, so the converter keeps its own
power-on output until the first arm, and the board must make that output an
off level. To set the off codes explicitly, for example after power-up, write
``BIAS_SEND_OFF`` while the latch is tripped. With ``BIAS_ENABLE`` at 0 the
port sends nothing and an accepted arm sets ``armed`` on the same ``clk_hk``
edge. Use this only on a board without a bias converter.

Output overdrive
~~~~~~~~~~~~~~~~

Each branch counts its saturated samples (see `Corrector`_) in consecutive
windows of ``OVERDRIVE_WINDOW`` samples. The windows start at a ``clk_bb``
reset or at a write of ``OVERDRIVE_WINDOW`` or ``OVERDRIVE_THRESHOLD``. The
source trips on the sample that brings the count of its window to
``OVERDRIVE_THRESHOLD``, and a threshold of 0 turns the source off. Because the
windows are fixed, a burst that straddles two windows can hold up to twice the
threshold less 2 saturated samples without a trip.

The source is live only while the sequencer is armed. Once it has fired, it
stays live until the sequencer, as seen in ``clk_bb``, is disarmed, which
happens only after the trip latch has taken it. Cause bit 11 therefore stays
set after the trip, while ``TRIP_LIVE`` bit 11 falls a few cycles after it.
``OVERDRIVE_SEEN`` keeps the branches that fired.

Pre-gain range
~~~~~~~~~~~~~~

Every weight word written to a bank (words 40 to 59), by the host or by the
engine, is checked against the limits in force when it is written. The parts
of ``w[0]`` (words 40 and 50) are compared with ``RANGE_W0`` and the parts of
``w[1]`` to ``w[9]`` with ``RANGE_WK``. A word ``v`` is out of range when
``|v|`` is above its limit, so -131,072 is always out of range. The check
keeps one flag per weight word, bank and branch, and a new write of the word
replaces its flag. A write that the branch refuses, because the bank is ready,
leaves the flags alone.

The source is live whenever the active bank of any branch has a flag set,
whether the sequencer is armed or not, so an arm is refused while such a bank
is active. The source rises 2 ``clk_bb`` cycles after the bank with a flag
becomes active. To clear it, load the writable bank with words inside the
limits, commit it and let it swap in.

The flags are not on the ``clk_bb`` reset, because the banks keep their words
through it, and they are all clear at configuration. Note that a change of
``RANGE_W0`` or ``RANGE_WK`` applies only to words written after it, so write
the limits before you load the banks.

Monitors, event log and interrupt
---------------------------------

Output monitors
~~~~~~~~~~~~~~~

For each branch the monitor computes ``|y|^2 = yi^2 + yq^2`` (32 bits
unsigned, at most 2^31) of every corrector output, permitted or not, and keeps
the mean (the sum shifted down by ``n``, rounded down) and the largest value
over windows of 2^n samples, where ``n`` is ``MONITOR_WINDOW``. The windows
run back to back from a ``clk_bb`` reset or a write of ``MONITOR_WINDOW``, and
all branches share them. The results of a window appear one branch per cycle,
from branch 0 in the 12th ``clk_bb`` cycle after the output strobe of the
last sample of the window to branch 7 in the 19th, and ``MONITOR_COUNT`` steps
with branch 7. To read a consistent set, read ``MONITOR_COUNT`` before and
after the results and repeat if it changed. A write of ``MONITOR_WINDOW``
keeps the last results and clears ``MONITOR_COUNT``.

The monitor works in two lanes of two MULT18X18D each. Lane low squares the
I and Q parts of branches 0 to 3, one branch a cycle in cycles 4 to 7 after
the output strobe, and lane high squares branches 4 to 7 in cycles 8 to 11.
Each lane keeps the sums and peaks of its four branches in distributed RAM
and updates one branch a cycle. The results of a window are written to a
second word of each branch and become visible when the branch's select
flips, at the cycles given above. A write of ``MONITOR_WINDOW`` stops the
flips that are still to come, so the visible results stay those of the last
published window.

Event log
~~~~~~~~~

The event log keeps 1,024 entries of 64 bits in four EBR. An entry is written
for each of these events:

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 48

   * - Source
     - Event
     - Code
     - Argument
   * - 1
     - Trip causes set
     - 0
     - [12:0] cause bits that became set
   * - 1
     - Arm accepted
     - 1
     - 0
   * - 1
     - Arm refused
     - 2
     - [3:0] ``ARM`` [7:4] at the write
   * - 1
     - Armed (bias settled, kill released)
     - 3
     - 0
   * - 1
     - Off codes sent
     - 4
     - 0
   * - 2
     - Bank swap
     - Branch
     - [0] new active bank
   * - 3
     - Fit ended
     - Fit status
     - [2:0] branch
   * - 4
     - Capture filled
     - 0
     - [2:0] branch
   * - 5
     - Link lock
     - 1 locked, 0 lost
     - 0
   * - 6
     - Domain reset
     - 0 ``clk_bb``, 1 ``clk_conv``, 2 ``clk_obs``, 3 ``clk_lms``
     - [0] 1 asserted, 0 released

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Content
   * - [63:60]
     - Source
   * - [59:56]
     - Code
   * - [55:40]
     - Argument
   * - [39:0]
     - Time of the write in ``clk_hk`` cycles since power-up (40 ns, wraps
       after 12.2 hours)

Source 0 is never written, so an entry that reads all zero means that the log
is empty. After power-up the log holds a trip entry with cause bit 10 set,
then in the next ``clk_hk`` cycle a trip entry with the causes of the sources
whose synchronizers start at their active level (``TRIP_LIVE`` 0x19FF), then
one domain reset release entry for each of ``clk_bb``, ``clk_conv``,
``clk_obs`` and ``clk_lms`` as its clock starts. No other entry is written
until an event happens. The trip entries set ``IRQ_CAUSE`` bit 2.

Sources in other clock domains reach the log as levels or toggles through
two-stage synchronizers. A domain reset sets a flag asynchronously, so a
reset of any length gives its two entries. Each event has one waiting slot,
and the log writes one slot per ``clk_hk`` cycle in the order of the table.
An entry therefore carries the time at which it was written, which is at most
19 cycles (760 ns) after its event when every source fires at once, and
entries of events that came within a few cycles of each other follow the
table order.

For the levels (bank, link, reset) the log compares the level with the one it
last wrote, so two changes between entries leave none. For the other events a
second event of the same kind that comes while the first still waits is lost
and counted. New trip causes are added to a waiting trip entry.

When the log holds 1,024 entries, every new entry is dropped and counted in
``EVENT_LOST``, which stops at 65,535. The oldest entries are kept, because
they hold the trip that started a fault. The interrupt causes are set by the
events themselves, so they still work while the log is full.

To read the log, read ``EVENT_LOW``, then ``EVENT_HIGH``, then write 1 to
``EVENT_POP``. The read of ``EVENT_LOW`` takes the upper half of the same
entry into ``EVENT_HIGH``, so the two halves always belong together. An entry
can be read from the second ``clk_hk`` cycle after the one in which it was
written, and ``EVENT_FILL`` counts it from then on.

Interrupt
~~~~~~~~~

``host_irq_n`` is low while any bit of ``IRQ_CAUSE`` is set whose bit in
``IRQ_MASK`` is set. It is driven by a ``clk_hk`` flop one cycle after the
cause. Bit 0 follows the fill level of the log, and the other bits stay set
until you write them with 1. An event in the cycle of the clear sets its bit
again.

Resources of the prot slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prot slice keeps its per-branch state in distributed RAM and uses
4 MULT18X18D and no EBR.

.. list-table::
   :header-rows: 1

   * - Store
     - Words
     - TRELLIS_DPR16X4
   * - Window sums, one RAM per lane
     - 2 x 4 of 52 bits
     - 26
   * - Window peaks, one RAM per lane
     - 2 x 4 of 32 bits
     - 16
   * - Visible and next results (``POWER``, ``PEAK``)
     - 16 of 64 bits
     - 16
   * - ``SATURATED`` totals, update copy and read copy
     - 2 x 8 of 32 bits
     - 16
   * - Range flags, update copy and read copy
     - 2 x 16 of 20 bits
     - 10

A window holds at most 2^20 samples of at most 2^31, so a sum stays below
2^51 and 52 bits hold it. The ``SATURATED`` totals are brought up to date one
branch a cycle, so every branch is visited once in 8 ``clk_bb`` cycles.
Samples come at least four cycles apart, so at most two saturated samples of
a branch wait between two visits, and a 2-bit count per branch holds them. A
register read adds the waiting count, so ``SATURATED`` reads the same value
in every cycle as a counter per branch would. The second copy of the totals
and of the range flags answers register reads, so a read never meets an
update on the read port.

The range flags are updated by reading the 20 flags of the written bank,
replacing one and writing them back. This relies on the claim passing one
writer per cycle, so ``param_write`` carries at most one branch. The window
counts, the totals and ``MONITOR_COUNT`` clear on the ``clk_bb`` reset
synchronously. The reset synchronizer holds ``rst_bb`` for two ``clk_bb``
edges after its input is released, so the clear always acts before the
domain leaves reset.

Resets
------

Every flip-flop starts at configuration at its reset value. A flip-flop
without a reset starts at the value declared with it, which is zero except for
a few reset synchronizers and handshake flags that must start asserted.
The image is therefore in its reset state before any clock runs: the PA
enables and the converter data are low, the bias port is idle, no bank holds
a word or a commit that the host did not write, and no log entry or interrupt
cause is pending. Note that the power-on reset is asserted from
configuration, so it has no edge, and a flip-flop on it holds its start value
until its clock first runs. The start value is declared with each register in
the RTL, so a simulation from time 0, four-state or from a random start,
starts every flip-flop where the device does. The lint stage fails on any flip-flop
whose start value is missing or differs from its reset value. Only a net
named ``rst`` or ``rst_<domain>`` counts as a reset there, because a
synchronous load of a constant is otherwise ordinary logic. Memories are not
covered by that check.

A reset of one clock domain alone does this to the others:

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Effect
   * - ``clk_bb``
     - Trips the protection, clears the receiver lock, lookahead, sequencer
       and model states, and starts the re-arm cool-down. The converter
       crossing stops at the next converter group boundary, and the enables
       are low at the pins within 8 ``clk_conv`` cycles (65 ns) of the
       reset, before the kill arrives. Until then the crossing sends words
       that were written before the reset, and after it zeros with the
       enables low. Every capture buffer returns to free, the schedule stops,
       and an engine bank write in progress ends with ``write refused``.
   * - ``clk_conv``
     - Data, enables and the frame lane held at zero, trips the protection.
       ``conv_clk`` keeps running, because the output gearing is started
       only with its PLL. Phase alignment and crossing start run again after
       the reset. The converter side of the observation select shows branch
       0 and takes the current select again in its first cycle after the
       reset.
   * - ``clk_obs``
     - Returns the observation receiver to its eye scan at tap 0, clears its
       counters and drops ``obs_locked``. A capture whose observation window
       is open is cancelled (see `Ownership`_).
   * - ``clk_lms``
     - Abandons a fit in progress, sets the sums of every branch to zero and
       frees the buffer offered to the engine. Both parameter banks are left
       as they were, except that a bank write that ``clk_bb`` has already
       taken goes on to its commit.
   * - ``clk_hk``
     - Is the power-on reset of the image. It resets every other domain
       with it and sets the trip latch, so every enable stays low until the
       host arms. It also empties the event log, clears the interrupt causes
       and leaves the bias port idle without sending a frame.

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset returns status 0x81, at the latest after the
1 us timeout.

Every handshake between domains is a toggle pair, and each pair of domains
also shares one in-reset level in each direction with an echo from the
partner. The level is a four-phase handshake of its own, so a partner never
misses a reset, however short:

1. A side whose reset is asserted raises its level.
2. Once the partner echoes the level, the side drives its toggle to the
   partner's synchronized toggle, or to zero while the partner's own level is
   high.
3. After its reset is released and its toggle equals that target, the side
   drops its level, and it raises it again only after the echo has fallen.

A port is up when its side is out of reset, its level phase is idle and the
partner's level is low. A side starts or serves a transfer only while its port
is up. A requester that sees the acknowledge completes the transfer, and one
that sees the partner's level first ends it with an error, after which the
transfer never takes place. A register access that overlaps a reset of its
slice's domain therefore returns status 0x81 and has no effect.

The register master also ends an access with 0x81 when its timeout runs out,
and a request toggle that had already changed then would still be taken by
the slice once its port came up. The master therefore changes a request
toggle only while the slowest answer still fits before the timeout. It counts
the cycles of an access from 0, in the first ``clk_hk`` cycle after the access
reaches it. An answer that the master takes at the edge that ends cycle 24
still counts, and at that edge an unanswered access ends with 0x81. The
toggle changes at the edge that ends cycle 15 at the latest, and the answer
follows within these ``clk_hk`` edges:

.. list-table::
   :header-rows: 1

   * - Slice
     - Acknowledge after the toggle edge
     - First ``clk_hk`` edge that samples it
     - Edge that takes the answer
   * - hk (same clock)
     - 4 edges
     - 5
     - 8
   * - lms (16.28 ns)
     - 5 cycles, 81.4 ns
     - 3
     - 7
   * - obs (10.85 ns)
     - 5 cycles, 54.3 ns
     - 2
     - 6
   * - bb, conv, cap, prot (8.14 ns)
     - 5 cycles, 40.7 ns
     - 2
     - 6

In the slice the 5 cycles are the first sampling edge, up to one cycle after
the change, one more edge if that stage goes metastable, the second stage,
the strobe and the acknowledge. After its first sampling edge the master
needs up to four more edges: one if that stage goes metastable, the second
stage, the done flag and the state. In the hk slice, which shares the
master's clock, neither stage can go metastable, so it needs one edge less on
each side. The slice's port is never the later term. The master drops its
echo at least one ``clk_hk`` cycle before it changes the toggle, and the
slice's port is up at most 4 slice cycles after that echo, which is no later
than 3 slice cycles after the toggle edge while a slice cycle is no longer
than a ``clk_hk`` cycle.

The table leaves out the routed delay of the two toggle routes. The clock
and reset plan holds each of them below one period of its destination clock
(rule Level), so together they add less than one slice cycle and one
``clk_hk`` cycle, and move the answer by at most one edge. A ``CLKDIVF``
word-alignment slip, which lengthens one ``clk_bb`` or ``clk_conv`` cycle by
4.07 ns, fits in the same edge. Every slice is therefore answered by the edge
that ends cycle 23, one cycle (40 ns) before the last edge that counts. The
hk slice shares the master's clock and has no routed delay in its count. A
request that has been sent is answered before the timeout unless a reset of
the slice's domain withdraws it, and an access that ends with 0x81 at the
timeout was either never sent or withdrawn.

A register write that a slice answers with 0x80 always takes effect. The bb
register file takes five ``clk_bb`` cycles to carry out a write. A ``PARAM``
word or ``BANK`` commit that a ``clk_bb`` reset overtakes on its way to the
bank is kept in flops without a reset and sent to the bank again when the
reset ends, before any strobe can swap a bank. Sending it twice has the same
effect as once. A register that the reset clears reads its reset value
afterwards, as if the write had landed just before the reset.

An access that a slice has committed keeps its own answer through a reset of
the slice's domain. The register files decide and answer it in flops without
a reset, so a refused write still returns 0x82 and a read returns the value
that the file read after the commit (the reset value of a register that the
reset has already cleared). No refusal is forced by the reset itself.

A slice whose clock has stopped never raises its level, so the 1 us access
timeout also returns 0x81. In this image a slice clock stops only together
with a reset of its domain, which withdraws the access, so a write answered
0x81 never takes effect later. Every slice clock other than ``clk_hk`` is a
PLL output or a divided PLL output. A PLL output keeps running when its
reference stops, and the loss of lock resets at once every domain that the
PLL feeds. A divided clock is stopped only by its gearing start, which holds
its domain in reset until the clock runs again. ``clk_hk`` clocks the
register master as well, so an hk access never times out on a stopped
``clk_hk``. The arm, the trip latch, the trip causes and the cool-down are in
``clk_hk``, and the sequencer, capture and protection settings in ``clk_bb``
are cleared by the reset that comes with any loss of ``clk_bb``. If a slice
clock stopped without its lock falling, which no part of this design does, a
pending write would be carried out when the clock returned. The master makes
no further access to that slice until its toggles are equal again or its
level is seen.

The parameter bank states are kept in ``clk_bb`` and are not on the
``clk_bb`` reset, because resetting them could make a partly written bank
active. A ``clk_bb`` reset clears only the claim on the writable bank, and no
writer is granted that bank again until the ports to both writers are up, a
writer held in its own reset counting as up (see `Claim`_). A writer that sees
the ``clk_bb`` level drops its claim and must write the whole set again.

These rules were checked with the Murphi models in ``model/murphi``, which
also show the simpler rule of copying the partner's toggle while in reset
failing with a reset on either side alone. The ownership model holds the two
capture buffers with the ``clk_bb`` capture, the ``clk_obs`` writer and the
engine as three sides, each with its own reset, and the two banks of one
branch with the grant rule above.
