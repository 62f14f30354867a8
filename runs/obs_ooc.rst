Observation receiver out of context
===================================

``obs_link_rx`` was synthesized alone and placed and routed out of context at
122.88 MHz, a third above the 92.16 MHz of ``clk_obs``, with Yosys 0.69 and
nextpnr-ecp5 0.11.1. The runs used the commands of ``flow/ooc.sh`` with the
input cells mapped as described below, which ``make ooc UNIT=obs_link_rx
FREQ=122.88`` now does by itself. The final row is the RTL of commit 112ff2b
on seeds 1 to 4.

The first run did not reach placement, because nextpnr packs a DELAYF only
next to a pin:

.. code-block:: text

   ERROR: DELAYF 'lane[1].receiver.pad_cell.delay' must be connected directly to top level input or output
   ERROR: Packing design failed.

The runs therefore map the two DELAYF to wires and the two IDDRX2F to four
fabric flops on ``clk_obs`` (``flow/ooc_io_stub.v``, through ``techmap``
before ``synth_ecp5``), and ``flow/ooc.sh`` has done the same since. The paths from the IOLOGIC registers to the fabric
and the edge-clock side of the gearing are not in these runs. They are timed
only in the whole-design place and route.

The next run met the target with the least margin in the eye-scan choice:

.. code-block:: text

   clk_obs -> clk_obs: 7.63 ns, 29 steps, reg_write_LUT4_C_3_Z_TRELLIS_FF_CE_2_Q_TRELLIS_FF_Q -> lane[0].eye.choice_...

The tap choice was computed in the cycle that took the result of the last
tap, from the ``HALF_BIT`` register through the edge adder and the clamp, and
it also missed the result of tap 127. The choice now has a register of its
own and is taken three cycles after the last result. After the edge
registers and the lower-side rule were added, the worst path ran from the tap
registers through the busy compare, the result strobe and the edge and gap
arithmetic into the best-gap register:

.. code-block:: text

   clk_obs -> clk_obs: 7.99 ns, 31 steps, reg_write_LUT4_C_1_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q -> lane[0].eye.have_pass_...

The tap result, its tap and its lateness are now registered at the input of
the scan logic of each lane.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - Choice in the cycle of the last result
     - 131.03 MHz
     -
     -
     -
   * - Choice registered
     - 145.62 MHz
     -
     -
     -
   * - Edge registers and the lower-side rule added
     - 131.39 MHz
     - 125.20 MHz
     - 129.70 MHz
     - 128.53 MHz
   * - Tap result registered (commit 112ff2b)
     - 147.69 MHz
     - 138.97 MHz
     - 139.96 MHz
     - 135.52 MHz

The final RTL uses 1,657 LUT4 and 571 flip-flops in these runs. The worst
paths of seeds 2 to 4 are now the edge and gap arithmetic itself (7.14 to
7.38 ns, 27 to 31 steps), and that of seed 1 the state update into the lane
trackers:

.. code-block:: text

   PASS  clk_obs    target  122.88 MHz  constraint  122.88  achieved  147.69 MHz  (net clk_obs)
   clk_obs -> clk_obs: 6.77 ns, 15 steps, obs_locked_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_D_Z_TRELLIS_FF_CE_1 -> lane[1].receiver.lateness_TRELLIS_FF_Q

Only the final RTL was run on all four seeds, and the earlier rows on seed 1
alone, except the third. Hold was not checked, because nextpnr lists hold
violations only and reports no hold slack. The input cells themselves were
not placed, so the margin of the observation link at the pins is not shown
here (see the timing budget guide, section Observation link input).
