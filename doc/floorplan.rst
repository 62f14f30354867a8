Floorplan
=========

Samples enter on the left, cross the device once and leave on the right, and
the floorplan follows that flow. The receiver and the lookahead sit at the
left edge next to banks 6 and 7 and the upper-left PLL. The eight branch units
fill the middle of the device in pairs, across the rows of block RAM and
multipliers. The crossing, the converter transmitter, the capture and the LMS
engine sit near banks 2 and 3 and the lower-right PLL on the right edge. The
housekeeping logic sits under the top banks 0 and 1, where the host port, the
oscillator and the PA enables have their pins.

The LFE5U-85F is a grid of 126 by 95 tiles. Its 156 multipliers lie in three
rows and its 208 block RAMs in four, each row spanning the full width except
for the centre clock spine (columns 64 to 68). In nextpnr's coordinates the
multiplier rows are 10, 34 and 58 and the block RAM rows 22, 46, 70 and 82.
Multipliers come in pairs, four in every nine columns, and block RAMs four in
every nine. The flow keeps each branch unit in a region of its own (see
Branch regions below), but only when you ask for it. The rest of the plan is
not constrained, and the placement picture below shows what the placer
chose.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Region
     - Units
     - Anchors
   * - Left edge
     - Baseband link receiver, lookahead, PA sequencer, bb register slice
     - 17 IDDRX2F and DELAYF cells in banks 7 and 6 (column 0, rows 11 to
       86), the upper-left PLL and the ``eclk_bb`` edge clocks
   * - Middle
     - Branch units 0 to 7, as pairs (0, 1), (2, 3), (4, 5) and (6, 7)
     - Block RAM and multiplier rows. Each pair takes one column band.
   * - Right edge
     - Cycle regrouping, converter clock alignment and crossing, converter
       transmitter, conv register slice, observation capture, LMS engine,
       obs and lms register slices
     - 18 ODDRX2F cells in banks 2 and 3 and 2 IDDRX2F cells in bank 3
       (column 126, rows 11 to 92), the lower-right PLL and the
       ``eclk_conv`` and ``eclk_obs`` edge clocks
   * - Top
     - Host SPI, register master, hk slice, trip latch, clock monitors,
       reset synchronizers, event log and gate-bias port when built
     - Host port and ``osc_25m`` in bank 0 (columns 54 to 65), PA enables
       (columns 76 to 83) and gate-bias port (85 to 103) in bank 1

The branches are placed in pairs because both links carry the two samples of
a pair in the same cycle word, so the two units of a pair share one slot of
the bus on the way in and on the way out.

The PA enable registers belong to ``clk_conv`` but must be placed next to their
pins in bank 1, not with the transmitter. The timing budget (section PA
enables) needs their route to the pads to stay under about 3.3 ns for the
1 us lead to hold at the pins. The nets from the crossing to these registers
and the kill net from the trip latch then cross the top of the device. That
is acceptable because the enable path has a whole ``clk_conv`` cycle before
the enable register and the kill is asynchronous.

Branch regions
--------------

Without regions the placer spread each branch unit over the device. In run J
of the whole-design record the cells of one branch spanned 50 to 101 columns
and 32 to 58 rows, and the worst ``clk_bb`` paths were the routes inside a
branch. ``flow/regions.py`` therefore gives every branch a rectangle that
holds its multipliers, its block RAMs and its logic, and ``flow/pnr.sh`` runs
it before placement when ``PNR_REGIONS`` names it. Each pair of branches takes
one column band, the even branch in the upper tier and the odd one in the
lower.

.. list-table::
   :header-rows: 1

   * - Branch
     - Columns
     - Rows
     - Multipliers
     - Block RAMs
     - Logic sites
   * - 0, 1
     - 13 to 33
     - 16 to 45, 46 to 76
     - 10, 10
     - 10, 20
     - 4,704 each
   * - 2, 3
     - 34 to 54
     - 16 to 45, 46 to 76
     - 10, 10
     - 9, 18
     - 4,704 each
   * - 4, 5
     - 55 to 79
     - 16 to 45, 46 to 76
     - 10, 10
     - 10, 20
     - 5,600 each
   * - 6, 7
     - 80 to 101
     - 16 to 45, 46 to 76
     - 10, 10
     - 10, 20
     - 4,928 each

A branch needs 9 multipliers, 5 block RAMs and, in the whole design, about
2,900 LUT sites and 2,700 flip-flops. A band of 21 columns holds ten
multipliers of one row, so every region spans one multiplier row (34 for the
upper tier, 58 for the lower) and at least one block RAM row, and 30 rows
give 4,704 logic sites, of which the branch fills about 62 percent. Band 2 is
four columns wider because the clock spine has no multipliers. The regions
leave the multiplier row 10, the block RAM row 82 and the columns right of
101 free. That is 76 multipliers and more than 60 block RAMs for the capture
and the LMS engine, which need 32 and 48.

The script takes the multipliers and block RAMs of a branch by their instance
names (``branch[b].unit...``). Synthesis names other cells after any
neighbouring net, and in one netlist the output registers of all eight
branches carried the name of branch 7, so every other cell of a branch file
goes to the branch whose multipliers or block RAMs are nearest through nets
of up to 33 ends. A cell as near to two branches as to one stays free, and
so does a carry chain or wide multiplexer whose cells do not agree. The
script prints the count for each region, and it stops the run if a region
gets no cell. The regions are off by default, and you turn them on like
this:

.. code-block:: sh

   make pnr SEED=1 PNR_REGIONS=flow/regions.py

The first version took every cell by its name alone. On the pipelined
branch its static placement did not finish legalising after 15 minutes on
either seed, which is why the names are no longer trusted.

With the regions every branch stays within its rectangle, give or take the
free cells around its edge (22 by 31 tiles for branch 0, against 59 by 25
without regions, on seed 1 of the final netlist). The whole-design runs on
the final branch RTL, with the snapshot port tied off, came out as follows
(from ``make synth`` and ``make pnr SEED=n NOSYNTH=1``, with and without
``PNR_REGIONS``, seeds 1 to 4):

.. list-table::
   :header-rows: 1

   * - Regions
     - ``clk_bb``, seeds 1 and 2 (MHz)
     - Worst ``clk_bb`` path
   * - None
     - 121.01, 111.19, 127.19, 113.26
     - Clamp of a selected state into the lane error (seed 1), lane shift
       behind its multiplier (seed 2), the branch strobe feed (seed 4, 5.4
       ns of route). Seed 3 meets every clock, hold and crossing check
   * - Nearest multiplier or block RAM
     - 116.13, 118.09, 109.52, 109.87
     - Lane shift behind its multiplier (1.6 and 3.3 ns of route out of the
       DSP), lane state clamp (seed 3), power shift into the heating clip
       (seed 4)

On the committed branch the regions raised ``clk_bb`` on both seeds it was
run on. On the final branch they lowered it on three seeds of four, so the
flow leaves them off. Every run is listed
in the branch record (Branch unit out of context, section In the whole
design). The limit that is left is the route from a lane multiplier to its
shift logic, which the placer puts up to 11 rows away from the multiplier
row even inside the region. Shorter regions around each multiplier row, or a
region for each lane, are the next thing to try.

Resources
---------

The estimates are the customer's unit figures. The synthesis figures come
from one synthesis of the whole design (``make synth``, which writes
``build/synth/utilization.txt``), split by the top-level instance that each
cell belongs to. LUT4 counts each carry cell (CCU2C) as two. The design was
still being finished at that synthesis, and the capture, the LMS engine, the
event log and the gate-bias port were not yet built.

.. list-table::
   :header-rows: 1
   :widths: 13 13 10 13 12 12 10 17

   * - Region
     - Estimate LUT
     - EBR
     - Multipliers
     - Synthesis LUT4
     - FF
     - EBR
     - Multipliers
   * - Left edge
     - 5,700
     - 6
     - 0
     - 3,641
     - 2,276
     - 4
     - 0
   * - Middle
     - 32,000
     - 64
     - 80
     - 23,161
     - 19,945
     - 40
     - 72
   * - Right edge
     - 14,000
     - 52
     - 32
     - 658
     - 769
     - 0
     - 0
   * - Top
     - 2,500
     - 8
     - 0
     - 675
     - 739
     - 0
     - 0
   * - Total
     - 54,200
     - 130
     - 112
     - 28,135
     - 23,729
     - 44
     - 72
   * - Device
     - 83,640
     - 208
     - 156
     - 83,640
     - 83,640
     - 208
     - 156

The left-edge estimate takes the whole PA sequencing and protection unit,
because its block RAM and most of its logic are in the sequencer. The
estimate of the middle is eight correctors and eight models. At synthesis a
branch unit came to 2,831 to 3,100 LUT4, 5 block RAMs and 9 multipliers,
against 4,000 LUTs, 8 block RAMs and 10 multipliers estimated. The crossing
on the right edge also uses 18 distributed RAM cells (TRELLIS_DPR16X4), and
the lookahead control on the left edge 8.

When the capture and the LMS engine are added, the right edge takes 36 and
12 block RAMs and 32 multipliers. Those must come from the parts of the
block RAM and multiplier rows that the branch regions leave free.

Placement picture
-----------------

The picture is made from the routed design of the committed seed by
``make png`` and kept as ``runs/placement.png``.

.. image:: ../runs/placement.png
   :alt: Placement of the routed design on the committed seed
   :width: 100%
