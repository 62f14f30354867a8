Out-of-context timing of the new units
======================================

Each unit was placed and routed alone with ``flow/ooc.sh`` (``make ooc
UNIT=<module> FREQ=<MHz>``) on the RTL that the named commit holds, with the
target a third above its clock. The observation receiver ran with its input
cells mapped to fabric stand-ins (``flow/ooc_io_stub.v``, see
``runs/obs_ooc.rst``). The capture's units were run with the same yosys and
nextpnr commands on the capture files alone, because another unit did not
elaborate at the time, and the whole capture with the HeAP placer, because
the static placer had not finished after two hours.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock and target (MHz)
     - Fmax (MHz)
     - Size
     - RTL of commit
   * - ``branch_unit``
     - ``clk_bb``, 163.84
     - 178.9, 184.8, 182.7, 178.7 (seeds 1 to 4)
     - 3,157 LUT4, 3,052 FF
     - a203ba4
   * - ``capture_bb``
     - ``clk_bb``, 163.84
     - 166.83
     - 2,391 LUT, 927 FF
     - 3bddf76
   * - ``capture_obs``
     - ``clk_obs``, 122.88
     - 295.5
     -
     - 3bddf76
   * - ``capture`` (whole)
     - ``clk_bb``, 163.84
     - 159.1 (missed, schedule state machine); ``clk_obs`` 203.7,
       ``clk_lms`` 124.0
     - 2,545 LUT, 1,119 FF, 30 DP16KD
     - 3bddf76
   * - ``obs_link_rx``
     - ``clk_obs``, 122.88
     - 147.69, 138.97, 139.96, 135.52 (seeds 1 to 4)
     - 1,657 LUT4, 571 FF
     - 112ff2b
   * - ``lms_front``
     - ``clk_lms``, 81.92
     - 94.14 and 96.70 (seeds 1 and 2)
     - 10,412 LUT4, 1,756 CCU2C, 7,875 FF, 5 DP16KD, 12 MULT18X18D
     - e21e026
   * - ``lms_engine`` (with the earlier front)
     - ``clk_lms``, 81.92; ``clk_bb``, 163.84
     - 85.66; 199.72
     - 17,788 COMB, 7,458 FF, 11 DP16KD, 11 MULT18X18D
     - eff88ec
   * - ``lms_solve``, ``lms_sums``, ``lms_regs``
     - ``clk_lms``, 81.92
     - 86.94, 125.5, 185.5
     - 6,055, 977 and 816 COMB
     - eff88ec
   * - ``bank_claim``
     - ``clk_bb``, 163.84
     - 225.7, 217.6, 215.8 (seeds 1 to 3)
     - 369 COMB, 216 FF
     - eff88ec
   * - ``protect_regs``
     - ``clk_bb``, 163.84
     - 171.91 and 171.20 (seeds 1 and 2)
     - 4,436 LUT4, 967 CCU2C, 4,306 FF, 4 MULT18X18D
     - 8b815aa

``protect_regs`` reached that figure after seven runs, each of which removed
the worst path it reported (the read multiplexer, the publish shifter, the
range compare into 320 flags, the window compare into the clear of 672
flops). It has since gained a register stage on its bus (commit cd5e486),
which was not timed alone again. The engine with the faster front of
e21e026 was not timed as a whole out of context, and the capture after the
crossing fix of 89380ca was not timed again. The whole-design runs are in
``runs/full_pnr.rst``.
