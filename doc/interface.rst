Interface guide
===============

You reach the image through its LVDS links, the PA enable pins, the gate-bias
port and the host SPI port. The links carry samples only. Everything else
(lane taps, sequencer settings, parameter banks, clock alignment, observation
receiver, capture schedule, LMS engine, protection, event log) is done
through registers that the host reaches over SPI, and each register lives in
the clock domain of the logic it controls. The link formats and the
arithmetic are in the specification, the balls and banks in the pin plan, the
clocks and resets in the clock and reset plan, and the timing at the pins in
the timing budget.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 25 38

   * - Port
     - Direction
     - Width
     - I/O standard
     - Use
   * - ``bb_clk``
     - in
     - 1
     - LVDS, 100 ohm on-chip termination
     - Baseband forwarded clock, 245.76 MHz
   * - ``bb_data``
     - in
     - 16
     - LVDS, 100 ohm on-chip termination
     - Baseband data lanes, 491.52 Mb/s each
   * - ``bb_frame``
     - in
     - 1
     - LVDS, 100 ohm on-chip termination
     - Baseband frame-and-mask lane
   * - ``conv_clk``
     - out
     - 1
     - LVDS
     - Converter forwarded clock, 245.76 MHz, edges aligned with the data
       transitions
   * - ``conv_data``
     - out
     - 16
     - LVDS
     - Converter data lanes
   * - ``conv_frame``
     - out
     - 1
     - LVDS25E with the board's resistor network
     - Converter frame lane
   * - ``obs_clk``
     - in
     - 1
     - LVDS, 100 ohm on-chip termination
     - Observation forwarded clock, 184.32 MHz, and reference of
       ``clk_conv``, ``clk_obs`` and ``clk_lms``
   * - ``obs_data``
     - in
     - 2
     - LVDS, 100 ohm on-chip termination
     - Observation lanes, 368.64 Mb/s each, each through a DELAYF and an
       IDDRX2F
   * - ``osc_25m``
     - in
     - 1
     - LVCMOS33
     - Housekeeping oscillator
   * - ``pa_en``
     - out
     - 8
     - LVCMOS33
     - PA enables, active high
   * - ``bias_sclk``, ``bias_sdi``, ``bias_sync_n``
     - out
     - 1 each
     - LVCMOS33
     - Gate-bias converter port, SPI at 12.5 MHz. Idle levels 1, 0 and 1,
       which are also the levels from configuration.
   * - ``host_sclk``, ``host_cs_n``, ``host_mosi``
     - in
     - 1 each
     - LVCMOS33, pull-up on ``host_cs_n``
     - Host SPI
   * - ``host_miso``
     - out
     - 1
     - LVCMOS33
     - Host SPI
   * - ``host_irq_n``
     - out
     - 1
     - LVCMOS33
     - Interrupt, active low

PA enables at the pins
----------------------

Each PA enable travels with the sample data of its ``clk_bb`` cycle
through the branch pipeline and the converter crossing, so at the pins the
enable keeps its distance to the data in whole cycles after each reset,
retrain and relock. The enable of branch ``b`` follows the sequencer rules of
the specification, section Sequencer, with ``lead`` and ``hold`` taken from the
``LEAD`` and ``HOLD`` registers.

Each enable leaves from the output register of its own I/O cell, clocked by
``clk_conv`` on the edge at which the output gearing loads the cycle word of
the same cycle, so no fabric route lies between the register and the pad.
The first bit of that word leaves half a ``clk_conv`` cycle (4.07 ns) later,
and the converter data lanes and ``conv_clk`` then pass a fixed output delay
of 36 taps. A sample of branch ``b`` is sent in cycle ``b >> 1`` of its
group. At the pins, the enable of branch ``b`` therefore rises ``lead``
cycles plus an offset before the first bit of the group that carries its
first woken sample, and ``lead + (b >> 1)`` cycles plus that offset before
the first bit of that sample. One cycle is 8.138 ns, so the largest ``lead``
of 123 cycles gives 1.001 us. The offset is derived in the timing budget,
section PA enables, and is positive in every assumed case.

When the protection trips, the enable and data output registers are cleared
at once, without waiting for ``clk_conv``. The enables then stay low and the
data lanes carry zero until the host arms again (see `Protection registers`_),
except for the training word while ``CONV_CONTROL`` [4] is set.
The frame lane and ``conv_clk`` keep running so that the converter stays
framed.

From configuration the enables are low and the data lanes carry zero, also
while ``clk_conv`` has not yet started, and they stay so until the host arms.

Converter receiver
------------------

The 16 data lanes, the frame lane and ``conv_clk`` leave the image together.
The data lanes and ``conv_clk`` use true LVDS drivers behind an output delay
of 36 taps, and the frame lane uses an LVDS25E pair with a delay cell at tap
0, because the emulated driver is slower by about as much. Your receiver can
assume these figures at the pins of the image, before board skew:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bit period
     - 2.034 ns (491.52 Mb/s)
   * - Clock
     - ``conv_clk`` at 245.76 MHz, an edge at every bit transition
   * - Sampling point the budget is made for
     - Half a bit (1.017 ns) after each ``conv_clk`` edge

The valid window of each lane around that sampling point, and the margin it
leaves on either side, are derived in the timing budget guide, section
Converter link output. They rest on its assumed figures (the LVDS25E output
delay, the DELAYF tap and the skew between the bank edge clocks). Your
receiver must meet its own setup and hold time and the board skew between
lanes from those margins. If it cannot, it must deskew each lane with the training
word that ``CONV_CONTROL`` [4] puts on every lane.

Host port
---------

The host reaches the registers through an SPI slave on the top-side 3.3 V
bank. The port is sampled by the 25 MHz housekeeping clock (``clk_hk``), so
SCLK is never used as a clock and the port adds no clock domain. A register
master in ``clk_hk`` carries each access to the register slice of the
addressed clock domain and returns the slice's answer in the same frame.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Use
   * - ``host_sclk``
     - in
     - SPI clock, mode 0, 6.25 MHz at most
   * - ``host_cs_n``
     - in
     - Frame select, active low
   * - ``host_mosi``
     - in
     - Host to image, sampled on the rising SCLK edge
   * - ``host_miso``
     - out
     - Image to host, valid for the host's rising SCLK edge

Frames
~~~~~~

Run the port in SPI mode 0 (SCLK idles low, both sides sample on the rising
edge), most significant bit first. Every access is one frame of 64 SCLK
cycles with ``host_cs_n`` held low. The first bit selects a read (1) or a
write (0), and the next 15 bits are the address.

.. list-table::
   :header-rows: 1

   * - SCLK cycles
     - Read
     - Write
   * - 1
     - 1 on MOSI
     - 0 on MOSI
   * - 2 to 16
     - ``address[14:0]`` on MOSI
     - ``address[14:0]`` on MOSI
   * - 17 to 24
     - Turnaround
     - ``data[31:24]`` on MOSI
   * - 25 to 48
     - ``data[31:8]`` on MISO
     - ``data[23:0]`` on MOSI
   * - 49 to 56
     - ``data[7:0]`` on MISO
     - Turnaround
   * - 57 to 64
     - Status on MISO
     - Status on MISO

A read is issued when address bit 0 is sampled (cycle 16), and a write when
data bit 0 is sampled (cycle 48). Each access then has the eight turnaround
cycles, 1.28 us at 6.25 MHz, to finish before the first bit that depends on
it. The trailing status byte therefore always reports the access of its
frame, a write included.

MISO is driven low in all cycles outside the data and status fields, and
from 125 ns after ``host_cs_n`` rises until the next frame. ``host_cs_n``
passes the same two-stage synchronizer as SCLK, so MISO falls 80 to 125 ns
after the rise. The pin is a plain LVCMOS33 output without a
high-impedance state, so no other device can share the MISO line. MOSI is
ignored after the access is issued.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x80
     - Done
   * - 0x81
     - Timeout. The domain was in reset or had no clock, or a reset of the
       domain overlapped the access.
   * - 0x82
     - Refused. The register does not accept the write in the present state.
   * - 0x83
     - No such register, or no such slice

Bit 7 of the status is always set, so a MISO line stuck low never reads as
done. Read data is zero unless the status is 0x80. With SCLK at 6.25 MHz or
below, a write that returns 0x81 has not taken effect and will not take
effect later (see `Resets and stopped clocks`_).

A frame that ends (``host_cs_n`` high) before cycle 64 is abandoned. A write
whose cycle 48 was not sampled is never issued. An access that was issued
before the frame ended runs to completion in its slice, and its status is
lost. SCLK cycles after the 64th are ignored and MISO stays low.

Address map
~~~~~~~~~~~

``address[14:12]`` selects a register slice, and ``address[11:0]`` is the
32-bit word address inside it.

.. list-table::
   :header-rows: 1

   * - ``address[14:12]``
     - Slice
     - Clock
   * - 0
     - hk
     - ``clk_hk``, 25 MHz
   * - 1
     - bb
     - ``clk_bb``, 122.88 MHz
   * - 2
     - conv
     - ``clk_conv``, 122.88 MHz
   * - 3
     - obs
     - ``clk_obs``, 92.16 MHz
   * - 4
     - lms
     - ``clk_lms``, 61.44 MHz
   * - 5
     - cap
     - ``clk_bb``, 122.88 MHz
   * - 6
     - prot
     - ``clk_bb``, 122.88 MHz
   * - 7
     - None. Every access returns 0x83 without reaching a slice.
     -

Port timing
~~~~~~~~~~~

SCLK, ``host_cs_n`` and MOSI each pass a two-stage synchronizer in
``clk_hk`` (period 40 ns). A rising SCLK edge at time 0 is captured by the
first ``clk_hk`` edge after it, which comes 0 to 40 ns later. It leaves the
second stage one period after that, and the edge detector acts on it at the
next edge, where the MISO register loads its next bit. MISO therefore changes
80 to 120 ns after the SCLK edge, and 80 to 125 ns at the pin with the output
delay of the pad (5 ns at most, assumed). Each bit is launched from the
rising edge before the one at which you sample it. MOSI is taken from the
same ``clk_hk`` edge that first saw SCLK high, so it is sampled 0 to 40 ns
after the rising edge.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at 6.25 MHz
     - Derivation
   * - MISO valid after the launching SCLK edge
     - 80 to 125 ns
     - 2 x 40 ns, plus 0 to 40 ns of sampling, plus 0 to 5 ns of pad
       (assumed)
   * - MISO setup margin at the host's next rising edge
     - 35 ns
     - 160 ns less 125 ns, before board delay and host setup time
   * - MISO hold after the host's sampling edge
     - 80 ns
     - The next launch comes at least 160 + 80 ns after the launching edge
   * - MOSI setup before its sampling point
     - 80 ns
     - MOSI changes on the falling edge, 80 ns ahead of the rising edge
   * - MOSI hold after its sampling point
     - 40 ns
     - 80 ns to the next falling edge, less up to 40 ns of sampling delay
   * - Result deadline after issue
     - 31 ``clk_hk`` cycles at least
     - 8 SCLK periods (32 cycles) less 1 cycle of sampling jitter

The board delay there and back plus the MISO setup time of your host must
stay within the 35 ns setup margin. Your host must also meet these limits:

.. list-table::
   :header-rows: 1

   * - Host timing
     - Limit
   * - SCLK frequency
     - 6.25 MHz at most
   * - SCLK high time and low time
     - 60 ns each at least
   * - ``host_cs_n`` falling to the first rising SCLK edge
     - 80 ns at least, with SCLK low
   * - ``host_cs_n`` high between frames
     - 160 ns at least

The SCLK high and low times cover one ``clk_hk`` period, so every level is
sampled at least once, plus 20 ns for the sampling aperture and the skew
between the three inputs.

Access time and timeout
~~~~~~~~~~~~~~~~~~~~~~~

The master handles one access at a time, in frame order. It loads the
request into the request registers of that slice, changes the request
toggle one cycle later and waits for the acknowledge toggle. The slice takes
the request, strobes its local bus and changes its acknowledge toggle on the
same edge, and stores the answer of the register file when it is due (see
`Register slice bus`_). The request registers are held from before the
request toggle changes until the acknowledge, so they cross as a bundle that
the toggle guards. The answer settles one slice cycle after the acknowledge
toggle (six in the bb slice and three in the prot and cap slices), and
the master
reads it at least three ``clk_hk`` cycles (120 ns) after that toggle changed.
This leaves at least 71 ns (bb slice) for the routed delay of the answer.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``clk_hk`` cycles from issue to result
   * - bb, conv, cap, prot (8.14 ns)
     - 7 to 8
   * - obs (10.85 ns)
     - 7 to 8
   * - lms (16.28 ns)
     - 8 to 9
   * - hk (40 ns)
     - 11 to 12

The round trip is 2 ``clk_hk`` cycles in the master, 4 or 5 slice cycles
through the request synchronizer and the slice, and 3 or 4 ``clk_hk`` cycles
back through the acknowledge synchronizer and the result register. An access
that has not been answered 25 ``clk_hk`` cycles (1 us) after it reached the
master ends with 0x81. That result is in the port 28 cycles after the issue,
which leaves 3 cycles against the 31-cycle deadline. If SCLK runs faster than
6.25 MHz, a result can miss its first bit. The frame then reads 0x81 and zero
data, while the access itself still completes.

The master changes the request toggle only in the first 16 of those 25
cycles. An access whose slice port is not up by then is never sent, and it
ends with 0x81 at the timeout. A request that has been sent is therefore
always answered before the timeout unless a reset of its domain withdraws
it. The specification derives this limit in section Resets.

Crossing to the slices
~~~~~~~~~~~~~~~~~~~~~~

Each slice is reached through a toggle pair of its own. Each side sends its
partner three levels: its toggle, its in-reset level and an echo of the
in-reset level of the partner. The receiver passes each of them through a
two-stage synchronizer. A side never changes its toggle and its level on the
same edge, so the partner sees them in the order they were sent.

The in-reset level runs as a four-phase handshake, so the partner cannot
miss a reset, however short:

#. The side sees its reset (through a two-stage sampler, which keeps even
   a one-cycle reset visible), raises its level and waits for the echo.
#. With the echo seen, its toggle follows the synchronized toggle of the
   partner, or is held at 0 while the level of the partner is seen too.
#. Once its reset has ended and its toggle has equalled that value for a
   cycle, it drops the level and waits for the echo to fall. A reset that
   comes back during the wait raises the level again after the fall.

A side makes or accepts a transfer only while it is out of reset, its level
is down with the echo fallen, and it does not see the level of the partner.
The master ends an access on the first cycle that sees the acknowledge, or
else on the first cycle that sees the level of the slice, which gives 0x81.
When both arrive together, the acknowledge wins. A slice commits an access
(strobe and acknowledge on one edge) only while its port is still up, and
drops it otherwise. A write reported 0x81 has therefore not been performed,
and a reset does not create, repeat or lose a transfer.

Resets and stopped clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - What the host sees
   * - Slice domain in reset when the access is issued
     - 0x81, at the latest after the 1 us timeout. The access is never
       performed.
   * - Reset of the slice domain during an access
     - The status of the access if the slice committed it before the reset,
       otherwise 0x81, and the access is not performed
   * - Access issued as the reset of its slice domain ends
     - The master waits for the pair to come back up and then makes the
       access, which completes. If the pair is not up within the first 16
       cycles of the timeout, 0x81 at the timeout, and the access is never
       performed.
   * - Slice clock stopped
     - 0x81 after the timeout. A slice clock stops only with a loss of lock
       of its PLL or during a gearing start, and both hold the domain in
       reset, which withdraws the access. The write is not performed.
   * - ``clk_bb`` reset after a write to the bb slice was answered 0x80
     - The write is performed. A ``PARAM`` word or ``BANK`` commit reaches
       the bank after the reset ends. A register on the reset reads its
       reset value.
   * - Access to a slice whose earlier access is still pending
     - The new access waits for the earlier one to finish. If it has not
       finished within the first 16 cycles of the timeout, 0x81 at the
       timeout, and the new access is not performed. Accesses to other
       slices go ahead.
   * - Reset of ``clk_hk``
     - The frame in progress is lost. The port ignores SCLK until it has seen
       ``host_cs_n`` high, so you must end the frame and start again. An
       access that was already issued is performed once or not at all.

The master keeps separate request registers for every slice, so an answer
that comes after its timeout always belongs to its request and is not
taken for a later one.

Register slice bus
~~~~~~~~~~~~~~~~~~

Each slice drives a local bus in its clock for the register file of its
domain. The bus is internal, but its rules fix what each register file must
do.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Use
   * - ``reg_read``
     - out
     - 1
     - Read strobe, one cycle
   * - ``reg_write``
     - out
     - 1
     - Write strobe, one cycle
   * - ``reg_address``
     - out
     - 12
     - Word address, valid with the strobe and held until the next strobe or
       reset
   * - ``reg_write_data``
     - out
     - 32
     - Write data, valid with the strobe and held until the next strobe or
       reset
   * - ``reg_read_data``
     - in
     - 32
     - Read data, sampled in the cycle after a read strobe
   * - ``reg_response``
     - in
     - 2
     - 0 done, 1 refused, 2 no such register, sampled in the cycle after
       either strobe

The register file answers in the cycle after the strobe, except the bb
register file (six cycles after the strobe) and the prot and cap register
files (three cycles), whose slices take the answer that much later. A refused
write and a write to a missing word leave all registers unchanged. The
master maps the response to the status byte, and reads the reserved
response 3 as no such register. The strobes come from logic after the flops
of the slice, so the register file must sample them only on its clock edge.
There is at most one strobe per access, and none while the domain is in
reset.

Registers
---------

All registers are 32 bits wide. These rules hold in all slices:

* A read of a listed register returns 0x80 and its value. Bits that are not
  listed read as zero.
* A write to a read-only register returns 0x82 and changes nothing.
* A read or write of an address that is not listed returns 0x83 and changes
  nothing.
* A write-only register reads as zero with status 0x80.
* Bits that are not listed are ignored on a write, except where the table
  says that a value out of range is refused. There the whole 32-bit value is
  compared.
* A register holds its reset value from configuration, before its clock
  first runs, and takes it again on each reset of its domain.

In the Access column, R is read-only, RW read and write, W write-only and
W1 means that a write acts only on the bits written as 1.

Housekeeping registers
~~~~~~~~~~~~~~~~~~~~~~

The hk slice runs in ``clk_hk`` and holds the protection, the gate-bias port,
the clock monitors, the event log, the interrupt and the domain resets. Its
domain is reset only at power-up, so its reset values are the power-up
values. The bias sequence, the event log and the interrupt are described in
the specification, sections Gate bias, Event log and Interrupt.

.. list-table:: hk slice, ``address[14:12]`` = 0, domain ``clk_hk``
   :header-rows: 1
   :widths: 9 18 41 12 20

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x686B0001
     - constant
     - R
   * - 0x001
     - ``BUILD``
     - [31:0] build identifier, set at synthesis (``BUILD_ID``)
     - parameter
     - R
   * - 0x010
     - ``TRIP_CAUSE``
     - [12:0] latched trip causes, see `Trip sources`_
     - 0x1DFF after power-up, see below
     - R, W1 to clear
   * - 0x011
     - ``TRIP_LIVE``
     - [12:0] present level of each trip source, same layout
     - 0x19FF
     - R
   * - 0x012
     - ``ARM``
     - [0] armed, [1] arm allowed, [2] arming (on codes or settle), [7:4]
       what refuses an arm now: [4] a live source, [5] a cause bit, [6] the
       cool-down, [7] the off codes. Write [0] = 1 to arm.
     - 0
     - R, W1
   * - 0x013
     - ``HOST_TRIP``
     - Write [0] = 1 to trip the protection
     - 0
     - W1
   * - 0x014
     - ``COOL_DOWN``
     - [15:0] cool-down time in ms. A value above 0xFFFF is refused.
     - 200
     - RW
   * - 0x015
     - ``COOL_DOWN_LEFT``
     - [15:0] time left before an arm is allowed, in ms
     - 200
     - R
   * - 0x016
     - ``DOMAIN_RESET``
     - [0] ``clk_bb``, [1] ``clk_conv``, [2] ``clk_obs``, [3] ``clk_lms``.
       A set bit holds that domain in reset. A value above 0xF is refused.
     - 0
     - RW
   * - 0x020
     - ``BB_CLOCK_COUNT``
     - [15:0] edges of ``clk_bb`` divided by 32 in the last window of 625
       ``clk_hk`` cycles (25 us), 192 nominal
     - 0
     - R
   * - 0x021
     - ``OBS_CLOCK_COUNT``
     - [15:0] edges of ``obs_clk`` divided by 16 in the same window, 576
       nominal
     - 0
     - R
   * - 0x030
     - ``BIAS_ENABLE``
     - [0] send the bias codes at arm and trip. Refused while armed or
       arming, while the off codes are sent, or when the value is above 1.
     - 1
     - RW
   * - 0x031
     - ``BIAS_SETTLE``
     - [15:0] wait after the last on code, in us
     - 1000
     - RW
   * - 0x032
     - ``BIAS_SEND_OFF``
     - Write [0] = 1 to send the off codes. Refused while armed or arming,
       while the off codes are sent, or with ``BIAS_ENABLE`` at 0.
     - 0
     - W1
   * - 0x033
     - ``BIAS_STATUS``
     - [0] on codes sent and settled, [1] sending on codes, [2] settling, [3]
       sending off codes, [6:4] channel of the last frame started, [31:16]
       frames sent, stopping at 0xFFFF
     - 0
     - R
   * - 0x040 + ``b``
     - ``BIAS_ON``
     - [15:0] on code of branch ``b``
     - 0
     - RW
   * - 0x048 + ``b``
     - ``BIAS_OFF``
     - [15:0] off code of branch ``b``
     - 0
     - RW
   * - 0x050
     - ``EVENT_FILL``
     - [10:0] entries that can be read
     - 0
     - R
   * - 0x051
     - ``EVENT_LOW``
     - [31:0] bits 31 to 0 of the oldest entry, 0 when the log is empty. The
       read also takes bits 63 to 32 into ``EVENT_HIGH``.
     - 0
     - R
   * - 0x052
     - ``EVENT_HIGH``
     - [31:0] bits 63 to 32 of the entry last read through ``EVENT_LOW``
     - 0
     - R
   * - 0x053
     - ``EVENT_POP``
     - Write [0] = 1 to remove the oldest entry. Refused when the log is
       empty.
     - 0
     - W1
   * - 0x054
     - ``EVENT_LOST``
     - [15:0] entries lost, stopping at 65,535
     - 0
     - R
   * - 0x055
     - ``EVENT_CLEAR``
     - [0] empty the log, [1] set ``EVENT_LOST`` to 0
     - 0
     - W1
   * - 0x056
     - ``EVENT_TIME``
     - [31:0] present time in ``clk_hk`` cycles, low 32 bits of the entry
       time
     - 0
     - R
   * - 0x060
     - ``IRQ_CAUSE``
     - [0] ``EVENT_FILL`` at or above ``IRQ_LEVEL``, [1] entry lost, [2]
       trip cause set, [3] armed, [4] fit ended, [5] capture filled, [6]
       link lost
     - 0
     - R, W1 to clear [6:1]
   * - 0x061
     - ``IRQ_MASK``
     - [6:0] causes that drive ``host_irq_n``. A value above 0x7F is
       refused.
     - 0
     - RW
   * - 0x062
     - ``IRQ_LEVEL``
     - [10:0] fill level for ``IRQ_CAUSE`` bit 0, 0 turns the bit off. A
       value above 1,024 is refused.
     - 1
     - RW

``BIAS_ON``, ``BIAS_OFF`` and ``BIAS_SETTLE`` refuse a value above 0xFFFF.
``TRIP_LIVE`` reads 0x19FF for the first two ``clk_hk`` cycles after
power-up, because the synchronizers of the trip sources start at their
active level. Bits 1 and 3 stay set until the first 25 us window has been
counted. ``TRIP_CAUSE`` holds 0x400 (bit 10, hk reset) at configuration and
takes every source that starts live in the first ``clk_hk`` cycle, so it
reads 0x1DFF after power-up until the host clears it.

Protection registers
~~~~~~~~~~~~~~~~~~~~

The latch is tripped after power-up, with cause bit 10 set and the cool-down
running. To arm, wait until ``TRIP_LIVE`` reads zero and ``COOL_DOWN_LEFT``
reaches zero (or write a shorter ``COOL_DOWN``), clear the causes by writing
0x1FFF to ``TRIP_CAUSE``, write 1 to ``ARM``, and then wait until ``ARM`` bit 0
reads 1. The arm is accepted (0x80) as soon as it is written, and ``armed``
follows once the on codes are sent and have settled (see the specification,
section Gate bias). A trip in that time ends the on codes, and you must arm
again. Bit 1 of ``ARM`` tells you in advance whether the arm will be
accepted, and bits 7:4 what would refuse it. An arm is refused (0x82) while a
source is live, a cause bit is set, the cool-down runs or the off codes are
being sent. Writing 0 to ``ARM`` has no effect.

A source that becomes active sets the latch and its cause bit in the same
``clk_hk`` cycle. While the latch is set, the converter data and PA enable
output registers are held clear and the sequencer sees ``armed`` low.
Writing 1 to a cause bit clears it only if its source is inactive. A bit whose
source is still live stays set, and the write is still answered 0x80.

The cool-down restarts from ``COOL_DOWN`` at each rising edge of the
``clk_bb`` reset and of the bb PLL lock loss, both as seen in ``clk_hk``.
Writing ``COOL_DOWN`` below the time left cuts the time left to the new
value, so you can shorten a running cool-down. Note that the cool-down counts
from the start of the event, not from its end.

Note also that the framing source (bit 0) is inactive while the baseband
link has not locked since the last ``clk_bb`` reset, and that the crossing
fault (bit 6) rises only when a running crossing stops. At power-up and
after a ``clk_conv`` reset the crossing fault is clear, so an arm can be
accepted before the link is up (``CROSSING`` bit 17 and ``TRIP_LIVE`` 0).
After a ``clk_bb`` reset, a realignment or a link loss that stopped the
running crossing, the crossing fault stays live until the crossing runs
again, so an arm is refused until the link is up and the crossing has
started. No enable rises until the sequencer has seen the start of a woken
symbol on a locked link.

Trip sources
~~~~~~~~~~~~

``TRIP_CAUSE`` and ``TRIP_LIVE`` share this layout. The time from each
source to the pins is derived in the timing budget.

.. list-table::
   :header-rows: 1
   :widths: 7 22 71

   * - Bit
     - Source
     - Active when
   * - 0
     - Framing loss
     - The baseband receiver reports framing lost (bit 3 of
       ``LINK_STATUS``)
   * - 1
     - bb clock frequency
     - ``BB_CLOCK_COUNT`` lies outside 188 to 196
   * - 2
     - obs clock stopped
     - No edge of the divided ``obs_clk`` for 4 ``clk_hk`` cycles
   * - 3
     - obs clock frequency
     - ``OBS_CLOCK_COUNT`` lies outside 564 to 588
   * - 4
     - bb PLL lock
     - The upper-left PLL is not locked
   * - 5
     - obs PLL lock
     - The lower-right PLL is not locked
   * - 6
     - Crossing fault
     - The converter crossing fill left its window (bit 17 of
       ``CROSSING``)
   * - 7
     - ``clk_bb`` reset
     - ``rst_bb`` is asserted
   * - 8
     - ``clk_conv`` reset
     - ``rst_conv`` is asserted
   * - 9
     - Host trip
     - ``HOST_TRIP`` is written with 1 (one cycle)
   * - 10
     - hk reset
     - Set at power-up, never live
   * - 11
     - Output overdrive
     - A branch has reached ``OVERDRIVE_THRESHOLD`` saturated samples in one
       window while armed, until the sequencer is disarmed
   * - 12
     - Pre-gain range
     - The active bank of a branch holds a weight word outside
       ``RANGE_W0`` or ``RANGE_WK`` (``RANGE_ACTIVE`` not zero)

Baseband registers
~~~~~~~~~~~~~~~~~~

The bb slice holds the link receiver controls, the lane delay taps, the
sequencer settings and the windows onto the branch parameter banks. The
parameter words themselves are in block RAM and keep their content through a
``clk_bb`` reset.

.. list-table:: bb slice, ``address[14:12]`` = 1, domain ``clk_bb``
   :header-rows: 1
   :widths: 14 15 43 10 18

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x62620001
     - constant
     - R
   * - 0x001
     - ``LINK_STATUS``
     - [0] frame lock, [1] link lock, [3] framing lost, [19:4] lock of data
       lanes 0 to 15, [20] frame lock again
     - 0
     - R
   * - 0x002
     - ``LINK_CONTROL``
     - [0] retrain, [1] clear ``BAD_WORDS``, ``FRAMING_LOSSES`` and
       ``RETRAINS``
     - 0
     - W1
   * - 0x003
     - ``BAD_WORDS``
     - [15:0] bad control words seen while frame locked, stopping at 65,535
     - 0
     - R
   * - 0x004
     - ``FRAMING_LOSSES``
     - [15:0] framing losses, stopping at 65,535
     - 0
     - R
   * - 0x005
     - ``RETRAINS``
     - [15:0] times the link has locked again since the first lock after
       the ``clk_bb`` reset, stopping at 65,535
     - 0
     - R
   * - 0x010 + ``l``, 0x020
     - ``LANE_TAP``
     - [6:0] DELAYF tap of data lane ``l`` (0 to 15), then of the frame lane
     - 0
     - RW
   * - 0x030 + ``l``, 0x040
     - ``LANE_OFFSET``
     - [7:0] offset of data lane ``l`` from the frame lane in whole bits,
       two's complement, [16] lane locked. The frame lane reads offset 0
       with its frame lock in bit 16.
     - 0
     - R
   * - 0x080
     - ``LEAD``
     - [6:0] enable lead in ``clk_bb`` cycles. Refused while armed or when
       the value is above 123.
     - 0
     - RW
   * - 0x081
     - ``HOLD``
     - [15:0] enable hold in ``clk_bb`` cycles. Refused while armed.
     - 0
     - RW
   * - 0x082
     - ``SEQ_STATUS``
     - [0] armed as seen in ``clk_bb``, [15:8] enable and [23:16] permit of
       each branch at the lookahead output, on the cycle of the read
     - 0
     - R
   * - 0x100 + 0x80 ``b`` + ``w``
     - ``PARAM``
     - [17:0] parameter word, see `Parameter window`_
     - not reset
     - RW or R
   * - 0x500 + ``b``
     - ``BANK``
     - [0] active bank of branch ``b`` (0 for A, 1 for B), [1] ready. Write
       [0] = 1 to commit. Refused while the bank is ready or the LMS engine
       holds it.
     - A active
     - R, W1

Framing lost rises on the second bad control word in a row and stays high
until link lock returns. A lane offset lies between -6 and 6 and is positive
when the lane arrives late. ``RETRAINS`` counts every relock, whether it
follows a framing loss, a host retrain or training from the baseband, but
not the first lock after a ``clk_bb`` reset.

A retrain drops link lock on the next ``clk_bb`` cycle and starts the frame
search again. The group in progress is not passed on. Ask the baseband for
training at the same time. A written ``LANE_TAP`` is reached by one tap step
every four ``clk_bb`` cycles, and each step moves the sampling point, so set
the taps before you retrain.

Baseband link bring-up
~~~~~~~~~~~~~~~~~~~~~~

The taps that centre the lanes depend on the board, and the frame-lane tap
also fixes the frame parity and with it the latency. Centre the lanes once
for a board, keep the taps, and write the same taps after every ``clk_bb``
reset. The bring-up runs as follows:

#. Ask the baseband for training, and keep it training until step 5.
#. Centre the frame lane first, because its tap moves every data-lane offset.
   Sweep its ``LANE_TAP`` from 0 upwards, retrain after each setting and
   read ``LINK_STATUS`` and ``LANE_OFFSET``. Note the taps at which frame
   lock ([0]) is lost or every data-lane offset changes by one bit. The
   middle of two such taps one bit period apart is a centre. Take the lowest
   centre, so that every bring-up of the board picks the same one.
#. Centre each data lane the same way, noting the taps at which
   ``LANE_OFFSET`` [16] is lost or the offset changes by one bit.
#. Write every centre tap, write ``LINK_CONTROL`` [0] and wait until
   ``LINK_STATUS`` [20:0] shows frame lock and every lane locked. Keep the
   taps and the lane offsets for the board.
#. Let the baseband end training. Link lock ([1]) follows with the first
   group that is not a training group.
#. Clear ``TRIP_CAUSE`` and arm.

A tap that moves while the link is up can give bad control words and a
framing loss, which trips the protection, so arm only after the last tap
has been written and the link has locked again. ``LANE_TAP`` returns to 0
with a ``clk_bb`` reset, which also follows a lock loss of the upper-left
PLL. After one, write the kept taps and repeat steps 4 to 6 with training
from the baseband. If an offset then differs from the kept one, a lane has
moved by a bit, so centre the lanes again.

``LEAD`` and ``HOLD`` take effect at once and are common to all branches. The
enable stays high through a run of ``G`` empty cycles between two woken ones
when ``G`` is at most ``hold + lead``. A hold that bridges an empty symbol
therefore keeps the amplifier on through it after every burst.

Parameter window
~~~~~~~~~~~~~~~~

Each branch has two parameter banks (A and B) of 64 words of 18 bits. One bank
is active and the model reads only that one. The other is writable, or ready
once it has been committed. ``PARAM`` reaches word ``w`` of branch ``b`` at
0x100 + 0x80 ``b`` + ``w``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - ``w``
     - Bank
     - Access
   * - 0 to 63
     - The bank that is not active
     - Read, and write while that bank is writable. A write is refused once
       the bank has been committed, and while the LMS engine holds the bank
       (see the specification, section Claim). A ``clk_bb`` reset ends the
       engine's hold, so a write committed by the slice just before the
       reset is refused only by a committed bank.
   * - 64 to 127
     - The active bank, word ``w`` - 64
     - Read only. A write is refused.

The words have this layout. Words that are not listed are stored and read
back but not used. In a word whose field is narrower than 18 bits, the bits
above the field are stored and read back, and the image and the model use
the field bits alone. The meaning and widths of each field are given in the
specification, sections Thermal-memory model and Corrector.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 9
     - ``a[1]`` to ``a[10]``, pole mantissas (17 bits)
   * - 16 to 25
     - ``sh[1]`` to ``sh[10]``, pole shifts (5 bits)
   * - 32
     - ``q``, quiescent term (17 bits)
   * - 33
     - ``ps``, power shift (5 bits)
   * - 40 to 49
     - I part of ``w[0]`` to ``w[9]`` (18 bits)
   * - 50 to 59
     - Q part of ``w[0]`` to ``w[9]`` (18 bits)

Writing 1 to bit 0 of ``BANK`` commits the written bank, which becomes active
at the next symbol start of that branch, and the other bank becomes writable.
The first sample of the new symbol uses the new bank, unless a capture of the
branch holds the swap. A commit is refused while the bank is already ready or
the LMS engine holds it, and a commit with nothing written makes the old
content ready. The writable bank keeps its old content, so write all
the words you need.

At configuration all words of both banks are zero, bank A is active and bank
B writable. A ``clk_bb`` reset keeps the bank states and the words, because
clearing the states could make a partly written bank active.

Converter registers
~~~~~~~~~~~~~~~~~~~

The conv slice aligns ``clk_conv`` to ``clk_bb``, runs the fixed-latency
crossing and sets the payload of the converter control word. The alignment
and the crossing are described in the clock and reset plan.

.. list-table:: conv slice, ``address[14:12]`` = 2, domain ``clk_conv``
   :header-rows: 1
   :widths: 9 18 47 9 17

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x63760001
     - constant
     - R
   * - 0x001
     - ``ALIGN_STATUS``
     - [0] aligned, [1] failed, [2] searching, [3] marker present, [14:8]
       step count at the marker edge, counted from the start of the search
     - 0
     - R
   * - 0x002
     - ``PHASE_OFFSET``
     - [5:0] PLL phase steps after the marker edge. A value above 47 is
       refused.
     - 24
     - RW
   * - 0x003
     - ``CROSSING``
     - [3:0] fill, [7:4] lowest and [11:8] highest fill since the start,
       [16] running, [17] fault, [31:24] ``START`` (6). Running, it reads
       0x06010777 (fill 7, fault outside 5 to 9). Stopped, and before the
       first start, the three fill fields hold the distance of the
       free-running pointers, set by when the two resets ended.
     - 0x06000000
     - R
   * - 0x004
     - ``CONV_CONTROL``
     - [2:0] observation branch select in use, set by the capture schedule
       (read only, a write leaves it unchanged), [3] observation training
       request, [4] link training
     - 0
     - RW
   * - 0x005
     - ``REALIGN``
     - Write [0] = 1 to start a new alignment and restart the crossing
     - 0
     - W1
   * - 0x006
     - ``CONV_COUNTS``
     - [15:0] alignments completed and [31:16] crossing faults since the
       last ``clk_conv`` reset, each stopping at 0xFFFF
     - 0
     - R

``PHASE_OFFSET`` takes effect at the next alignment, so write it and then
``REALIGN``. Keep it between 12 and 36 steps, 2 ns or more from the marker
edge on either side, because the crossing decides its start at this phase.
A realign while the crossing runs stops it, which raises the crossing fault
and trips the protection, so realign only while the amplifiers are off.

The payload in ``CONV_CONTROL`` is taken at cycle 0 of each group, so a change
never splits a control word. In link training every lane, the frame lane
included, carries the training word 0xF400 and the enables are held low. This
holds while the protection is tripped as well, so you can train the converter
link while disarmed.

Observation registers
~~~~~~~~~~~~~~~~~~~~~

The obs slice holds the controls and status of the observation receiver. The
training sequence is described in the specification, section Observation
link.

.. list-table:: obs slice, ``address[14:12]`` = 3, domain ``clk_obs``
   :header-rows: 1
   :widths: 13 17 46 9 15

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x6F620002
     - constant
     - R
   * - 0x001
     - ``OBS_STATUS``
     - [2:0] state (0 scan, 1 centring, 2 word alignment, 3 training,
       4 locked), [3] locked, [5:4] passing taps found by the last scan on
       lanes 0 and 1, [11:8] lateness of lane 0 in bits, [23:16] offset of
       lane 1 from lane 0 in whole bits, two's complement
     - 0
     - R
   * - 0x002
     - ``OBS_CONTROL``
     - [0] retrain, [1] clear ``TRAINING_ERRORS``, ``LOCK_LOSSES`` and
       ``SCANS``
     - 0
     - W1
   * - 0x003
     - ``TAP_OVERRIDE``
     - [0] take the taps from ``LANE_TAP`` and leave out the scan
     - 0
     - RW
   * - 0x004
     - ``HALF_BIT``
     - [6:0] half a bit period in taps, used when a scan finds one edge.
       A value above 127 is refused.
     - 54
     - RW
   * - 0x005
     - ``TRAINING_ERRORS``
     - [15:0] training errors, stopping at 65,535
     - 0
     - R
   * - 0x006
     - ``LOCK_LOSSES``
     - [15:0] moves of the word boundary found, stopping at 65,535
     - 0
     - R
   * - 0x007
     - ``SCANS``
     - [15:0] scans completed, [31:16] scans in which a lane had no passing
       tap, each stopping at 65,535
     - 0
     - R
   * - 0x010 + ``l``
     - ``LANE_TAP``
     - [6:0] DELAYF tap of lane ``l`` (0 or 1) while ``TAP_OVERRIDE`` is set
     - 0
     - RW
   * - 0x020 + ``l``
     - ``LANE_EYE``
     - [6:0] tap in use, [14:8] tap chosen by the last scan, [23:16]
       passing taps in the last scan, [25:24] edges found (3 for three or
       more)
     - 0
     - R
   * - 0x030 + ``l``
     - ``LANE_EDGES``
     - [7:0] first and [15:8] last edge found by the last scan, in half
       taps
     - 0
     - R

``HALF_BIT`` is 54 at reset, half of 2.713 ns at the assumed tap of 25 ps.
When a scan finds two edges on a lane, ``LANE_EDGES`` [15:8] minus [7:0] is
one bit period in half taps. A quarter of it is the half bit in taps, and
you can write that to ``HALF_BIT`` before the next retrain. A ``HALF_BIT``
write is used by the scan in progress if it lands before its last tap.

While ``TAP_OVERRIDE`` is set, a written ``LANE_TAP`` becomes the target of
its lane at once, and the lane steps towards it one tap every four cycles.
Clearing ``TAP_OVERRIDE`` makes the taps of the last scan the targets again,
or tap 0 if no scan has finished since the reset. Each step moves the
sampling point, so set the taps and the override before you retrain.

LMS registers
~~~~~~~~~~~~~

The lms slice holds the engine settings, the clear and the results of the
last fit of each branch. The symbols in the Fields column are those of the
specification, section Observation capture and LMS engine, and the status
codes are listed there under Fit status.

.. list-table:: lms slice, ``address[14:12]`` = 4, domain ``clk_lms``
   :header-rows: 1
   :widths: 14 18 42 12 14

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x6C6D0002
     - constant
     - R
   * - 0x001
     - ``TARGET_GAIN``
     - [17:0] ``Gt``, 20 fraction bits
     - 0
     - RW
   * - 0x002
     - ``POWER_THRESHOLD``
     - [31:0] least ``|t|^2`` of a used sample
     - 0x00400000
     - RW
   * - 0x003
     - ``DECIMATION``
     - [1:0] ``dec``
     - 2
     - RW
   * - 0x004
     - ``FORGET_SHIFT``
     - [3:0] ``f``
     - 4
     - RW
   * - 0x005
     - ``RIDGE_SHIFT``
     - [5:0] ``z``
     - 12
     - RW
   * - 0x006
     - ``SWEEPS``
     - [7:0] sweeps a fit
     - 32
     - RW
   * - 0x007
     - ``RELAXATION_SHIFT``
     - [1:0] ``sr``
     - 0
     - RW
   * - 0x008
     - ``POSITION_SHIFT``
     - [2:0] ``sp``
     - 2
     - RW
   * - 0x009
     - ``MIN_SAMPLES``
     - [11:0] least used samples a capture
     - 128
     - RW
   * - 0x00A
     - ``RESIDUAL_SHIFT``
     - [3:0] ``rs``
     - 2
     - RW
   * - 0x00B
     - ``LIMIT_W0``
     - [16:0] largest part of ``w[0]``
     - 98,304
     - RW
   * - 0x00C
     - ``LIMIT_WK``
     - [16:0] largest part of ``w[1]`` to ``w[9]``
     - 98,304
     - RW
   * - 0x00D
     - ``CLEAR``
     - [7:0] clear branch ``b``
     - 0
     - W1
   * - 0x00E
     - ``ENGINE_STATUS``
     - [0] fitting, [3:1] branch of the fit in flight, [4] bank write in
       progress, [10:8] branch and [14:12] status of the last fit
     - 0
     - R
   * - 0x00F
     - ``FIT_CYCLES``
     - [31:0] ``clk_lms`` cycles of the last fit, from taking the buffer
       to the report
     - 0
     - R
   * - 0x010
     - ``FITS``
     - [15:0] fits ended since the reset, stopping at 65,535
     - 0
     - R
   * - 0x011
     - ``TRACK_LENGTH``
     - [12:0] reference samples that a tracked fit replays, 512 to 4,096,
       or 0 for full fits only
     - 2,048
     - RW
   * - 0x100 + 0x10 ``b``
     - ``FIT_STATUS``
     - [2:0] status of the last fit of branch ``b``
     - 0
     - R
   * - 0x101 + 0x10 ``b``
     - ``FIT_POSITION``
     - [13:0] position ``P`` and [29:16] capture position ``Pc``, 1/128
       sample, two's complement
     - 0
     - R
   * - 0x102 + 0x10 ``b``
     - ``FIT_USED``
     - [12:0] samples used
     - 0
     - R
   * - 0x103, 0x104 + 0x10 ``b``
     - ``FIT_ERROR``
     - ``E``, low and high word
     - 0
     - R
   * - 0x105, 0x106 + 0x10 ``b``
     - ``FIT_TARGET``
     - ``D``, low and high word
     - 0
     - R
   * - 0x107 + 0x10 ``b``
     - ``FIT_BRANCH_CYCLES``
     - [31:0] cycles of the last fit of branch ``b``
     - 0
     - R
   * - 0x108 + 0x10 ``b`` + ``s``
     - ``FIT_COUNT``
     - [15:0] fits of branch ``b`` that ended with status ``s``, stopping at
       65,535
     - 0
     - R

Settings are taken when the engine takes a buffer, so a write during a fit
applies from the next fit. Every field of a fit is written when the fit
ends, also for a fit that ended early. ``CLEAR`` does not reset the results
or the counts. The committed weights are read in the bb slice, ``PARAM``
words 40 to 59 of the branch while ``BANK`` shows the bank ready, and words
104 to 123 once it is active.

Capture registers
~~~~~~~~~~~~~~~~~

The cap slice runs in ``clk_bb`` and holds the capture schedule (see the
specification, section Schedule). Schedule registers can be written only
while the schedule is stopped, and a write while it runs is refused (0x82). A
start clears the four counts and the sequence number. The register file
registers the bus and its read decode and answers three ``clk_bb`` cycles
after the strobe. An accepted write to a schedule register takes effect on
the edge that forms its answer.

.. list-table:: cap slice, ``address[14:12]`` = 5, domain ``clk_bb``
   :header-rows: 1
   :widths: 9 16 47 10 18

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x63610001
     - constant
     - R
   * - 0x001
     - ``CAPTURE_CONTROL``
     - [0] start the schedule, [1] stop it. A start while running, or a
       write with both bits set, is refused.
     - 0
     - W1
   * - 0x002
     - ``CAPTURE_STATUS``
     - [0] running, [3:1] step (0 stopped, 1 select, 2 settle, 3 wake, 4
       offset, 5 fill), [6:4] branch of the entry, [8] select acknowledged,
       [9] observation link locked, [13:12] and [15:14] state of buffers 0
       and 1 (0 free, 1 filling, 2 full, 3 with the engine), [18:16] last
       filled branch, [22:20] branch and [26:24] status of the last entry
       that ended without filling (0 none, 1 trigger timeout, 2 stop, 3 trip,
       4 fill timeout, 5 observation lost, 6 observation port down)
     - 0
     - R
   * - 0x003
     - ``CAPTURE_COUNTS``
     - [15:0] captures started, [31:16] captures filled
     - 0
     - R
   * - 0x004
     - ``CAPTURE_ENDS``
     - [15:0] captures cancelled after they started, [31:16] entries that
       ended without a trigger
     - 0
     - R
   * - 0x008
     - ``CAPTURE_BRANCHES``
     - [7:0] branches taken in turn. Zero is refused.
     - 0xFF
     - RW
   * - 0x009
     - ``CAPTURE_WAKE``
     - [15:0] wake number, 1 to 65,535. Zero is refused.
     - 1
     - RW
   * - 0x00A
     - ``CAPTURE_PRE_DELAY``
     - [7:0] samples from the reference to the observation window
     - 8
     - RW
   * - 0x00B
     - ``CAPTURE_SETTLE``
     - [15:0] samples after the select is acknowledged, before wakes count
     - 128
     - RW
   * - 0x00C
     - ``CAPTURE_TIMEOUT``
     - [15:0] trigger timeout in units of 1,024 samples, 0 waits for ever
     - 256
     - RW
   * - 0x00D
     - ``CAPTURE_OFFSETS``
     - [3:0] entries of the offset table in use, 1 to 8
     - 1
     - RW
   * - 0x010 + ``k``
     - ``CAPTURE_OFFSET``
     - [15:0] offset ``k`` (0 to 7) in samples
     - 0
     - RW

The settle reset value of 128 samples (4.2 us) is an assumed figure for the
converter board's observation switch and path. Set it from the board's data.
A value above a register's field is refused, and the whole 32-bit value is
compared.

Output protection registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prot slice runs in ``clk_bb`` and holds the overdrive and range checks
and the output monitors (see the specification, sections Output overdrive,
Pre-gain range and Output monitors). Its register file registers the bus
before the decode and answers three ``clk_bb`` cycles after the strobe. An
accepted write to a writable register takes effect on the edge that forms
its answer, and its windows restart in the next cycle.

.. list-table:: prot slice, ``address[14:12]`` = 6, domain ``clk_bb``
   :header-rows: 1
   :widths: 14 20 42 10 14

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x000
     - ``ID``
     - [31:0] 0x70720001
     - constant
     - R
   * - 0x001
     - ``PROTECT_STATUS``
     - [7:0] branches whose overdrive source is live. A bit clears when
       the sequencer, as seen in ``clk_bb``, is disarmed, and
       ``OVERDRIVE_SEEN`` keeps it. [15:8] active bank out of range,
       [23:16] other bank out of range, [24] overdrive source, [25] range
       source, [26] armed as seen in ``clk_bb``
     - 0
     - R
   * - 0x002
     - ``OVERDRIVE_SEEN``
     - [7:0] branch has fired since the last clear
     - 0
     - R, W1 to clear
   * - 0x003
     - ``SATURATED_CLEAR``
     - Write [b] = 1 to set ``SATURATED`` of branch ``b`` to 0
     - 0
     - W1
   * - 0x010
     - ``OVERDRIVE_WINDOW``
     - [15:0] window in samples. 0 or a value above 0xFFFF is refused.
     - 4096
     - RW
   * - 0x011
     - ``OVERDRIVE_THRESHOLD``
     - [15:0] saturated samples in one window that trip, 0 turns the source
       off. A value above 0xFFFF is refused.
     - 64
     - RW
   * - 0x018
     - ``RANGE_W0``
     - [16:0] largest part of ``w[0]``. A value above 0x1FFFF is refused.
     - 131,071
     - RW
   * - 0x019
     - ``RANGE_WK``
     - [16:0] largest part of ``w[1]`` to ``w[9]``, refused as above
     - 131,071
     - RW
   * - 0x020
     - ``MONITOR_WINDOW``
     - [4:0] ``n``, window of 2^n samples. A value below 4 or above 20 is
       refused.
     - 12
     - RW
   * - 0x021
     - ``MONITOR_COUNT``
     - [31:0] windows finished since the reset or the last write of
       ``MONITOR_WINDOW``
     - 0
     - R
   * - 0x100 + 0x10 ``b``
     - ``POWER``
     - [31:0] mean ``|y|^2`` of branch ``b`` in the last window
     - 0
     - R
   * - 0x101 + 0x10 ``b``
     - ``PEAK``
     - [31:0] largest ``|y|^2`` of branch ``b`` in the last window
     - 0
     - R
   * - 0x102 + 0x10 ``b``
     - ``SATURATED``
     - [31:0] saturated samples of branch ``b`` since the reset or clear,
       stopping at 0xFFFFFFFF
     - 0
     - R
   * - 0x103 + 0x10 ``b``
     - ``SATURATED_WINDOW``
     - [15:0] saturated samples of branch ``b`` in the last finished
       overdrive window
     - 0
     - R
   * - 0x104 + 0x10 ``b``
     - ``RANGE_ACTIVE``
     - [19:0] flags of the active bank of branch ``b``, bit ``k`` for word
       40 + ``k``
     - not reset
     - R
   * - 0x105 + 0x10 ``b``
     - ``RANGE_OTHER``
     - [19:0] flags of the other bank, same layout
     - not reset
     - R

The bad-word counts, framing losses and retrains of the link stay in the bb
slice, the clock counts in the hk slice, and the capture and fit counts in
their own slices.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Host write or commit and the engine's first word to the same bank in
       the same ``clk_bb`` cycle
     - The host wins and owns the bank. The engine's write is refused and
       its fit ends with status ``write refused``.
   * - Host write or commit to a bank within 6 ``clk_bb`` cycles after the
       engine's first word
     - The host wins as above, because the bb register file may have
       accepted it before ``host_blocked`` rose.
   * - Host write or commit to a bank the engine owns
     - Refused (0x82) until the engine has committed and the bank has
       swapped in.
   * - Host commit of a branch while a fit of that branch is in flight
     - The write of the fit is refused (status ``write refused``), because
       the commit count no longer matches the capture.
   * - Commit against the symbol start of the branch in the same ``clk_bb``
       cycle
     - The commit makes the bank ready in that cycle and the swap waits for
       the next symbol start. A swap never happens in the cycle of its
       commit.
   * - Write or commit to a ready bank
     - Refused (0x82). The bank stays ready and swaps at the next symbol
       start.
   * - Clear of a branch while its fit is in flight
     - The fit ends with status ``dropped`` and writes nothing, unless its
       bank write has started. The sums are zero after the clear.
   * - Clear of a branch against a capture of that branch
     - The capture does not see the clear. A buffer of that branch that is
       full or with the engine is released without a fit and reported with
       status ``dropped``. A capture that is still filling is offered when it
       fills and fitted into the cleared sums, and its write is refused if
       the host has committed the branch since its first reference sample.
   * - Clear and a register read of that branch's results
     - The read returns the results, which a clear does not change.
   * - ``clk_bb`` reset while ``clk_lms`` is held in reset
     - The host can write the banks as soon as the ``clk_bb`` in-reset level
       has been through its handshake.
   * - Capture start against a trip
     - The trip wins. The start is accepted, and the schedule waits at its
       first step until the sequencer is armed again. A capture that was
       filling when the trip came is cancelled (status trip), and the select
       is sent again after the re-arm.
   * - Schedule register write while the schedule runs
     - Refused (0x82). Stop the schedule, write the registers and start it
       again. A stop takes effect in the cycle after the write and cancels a
       filling capture (status stop), whose buffer returns to free once its
       observation window has ended.
   * - Observation select change against a ``clk_conv`` reset
     - The converter side shows branch 0 while in reset and takes the
       current select in its first cycle after it. A select that changes in
       that cycle can be taken wrongly for two ``clk_conv`` cycles and is then
       taken again from its toggle. The reset trips the protection, so the
       schedule sends the select again after the re-arm and waits ``settle``
       samples before it counts wakes.
   * - Observation retrain (``OBS_CONTROL`` [0]) while a capture window
       fills
     - ``obs_locked`` falls and ``obs_valid`` stops in the second
       ``clk_obs`` cycle after the write strobe, and neither returns before
       the link has trained again and left training. The capture is
       cancelled (status observation lost).
   * - Observation training request set while a capture window fills
     - The first seven training samples are stored as samples. The eighth
       drops ``obs_locked``, and the capture is cancelled (status
       observation lost).
   * - Observation retrain during a scan
     - The scan starts again at tap 0.
   * - ``OBS_CONTROL`` clear against a counted event in the same cycle
     - The clear wins and the event is not counted.
   * - Observation ``LANE_TAP`` write while ``TAP_OVERRIDE`` is set and the
       link is locked
     - The lane steps to the new tap under traffic. The lock is kept,
       because a moved sampling point is found only at the next training.
   * - ``TAP_OVERRIDE`` set during a scan
     - The scan stops, the lanes step to their ``LANE_TAP`` and word
       alignment follows.
   * - Arm against a trip source in the same ``clk_hk`` cycle
     - The source wins. The arm is refused (0x82) and the latch stays set.
   * - Re-arm while a trip source is still active, a cause bit is set, or
       during the cool-down
     - Refused (0x82). The latch stays set and the cause bits are kept.
   * - Cause clear against a live source
     - The bit stays set and the write is answered 0x80.
   * - Trip during the on codes
     - The frame in progress is finished, and the eight off codes follow
       from channel 0. The on codes not yet sent are never sent, and
       ``armed`` stays low. Arm again once the off codes are sent and the
       causes are cleared.
   * - Arm during the off codes
     - Refused (0x82), with ``ARM`` bit 7 set. The log records the refusal
       with argument 8.
   * - Arm while arming or armed
     - Answered 0x80 with no effect. The on codes are not sent again.
   * - Log read against a new entry
     - The oldest entry does not change when an entry is added, so a read of
       ``EVENT_LOW`` and ``EVENT_HIGH`` is never split. On an empty log an
       entry written in the cycle of the ``EVENT_LOW`` read, or in the cycle
       before, is not returned. The read gives 0 and the entry is there for
       the next read.
   * - New entry against a full log
     - With 1,024 entries stored, every new entry is dropped and counted in
       ``EVENT_LOST``, and ``IRQ_CAUSE`` bit 1 is set. An entry in the cycle
       of a pop is also dropped, because the space is checked before the
       pop.
   * - ``EVENT_CLEAR`` against a new entry
     - The entry written in the cycle of the clear is removed with the
       others.
   * - ``RANGE_W0`` or ``RANGE_WK`` write against a loaded bank
     - The stored flags keep the result of the limits at the time of each
       word's write. Load the bank again to check it against new limits.
   * - ``OVERDRIVE_WINDOW`` or ``OVERDRIVE_THRESHOLD`` write during a window
     - The window and its count restart from the next sample.
   * - Register access against a reset of its domain
     - An access issued while the domain is in reset is sent only once the
       port is up again (next row). Otherwise it returns 0x81 at the 1 us
       timeout and has no effect. An access that has been sent when the
       reset comes returns 0x81 as soon as the master sees the in-reset level
       of the slice, and has no effect, unless the slice committed it before
       its reset, in which case it returns its status. A write is either
       fully done (0x80) or not done at all. A committed write is refused
       only for what refuses it without the reset, and a committed read
       returns the register as the file read it, which can be its reset
       value. A domain without a clock answers
       0x81 after the 1 us timeout, and the write is withdrawn by the reset
       that comes with the stopped clock.
   * - Access in the first cycle after a reset ends
     - Accepted once the port is up again, which takes the level handshake
       and a few cycles of each clock after the release. Until then the
       master waits. If the port is not up within the first 16 cycles of the
       timeout, the access is not sent and returns 0x81 at the timeout.
   * - ``LEAD`` or ``HOLD`` write while armed
     - Refused (0x82).
   * - Baseband ``LANE_TAP`` write while the delay line is still stepping
     - The step in progress is finished, and the delay line then turns
       towards the new value.
   * - ``REALIGN`` while the crossing runs
     - The crossing stops, the crossing fault trips the protection, and a
       new alignment starts.
