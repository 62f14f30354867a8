Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: rates, buffer depths, clock crossings,
resources and pins. A second review of the plan added cases 9 to 14, and the
closed-loop study added case 15 and reopened case 2. A review of the
capture-to-commit design, made before its RTL, added findings C1 to C5 and
the lesser doubts L1 to L8. A review of the link, output and register work
that had landed added D1 to D8, and defects found in the placed and routed
design and its release checks added E1 to E11. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers
it. A row whose test does not exist yet says so, and the same row is listed
under known issues in the README. Tests are named by their testbench: the
top-level testbench in ``tb/top``, the branch testbench in ``tb/branch``,
``obs_rx_tb`` in ``tb/obs``, ``capture_tb`` in ``tb/capture``, ``front_tb``
and ``engine_tb`` in ``tb/lms``, and the model tests in ``model/tests``. A
case that is listed as a miss fails on the committed RTL and stays in its
testbench's list of known misses.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The converter PLL makes 245.76 MHz from 184.32 MHz (4 to 3), so it
       locks on one of three input edges, and CLKDIVF adds two more choices.
       Six ``clk_conv`` phases 1.356 ns apart move the pin-to-pin latency by
       up to 6.8 ns between starts.
     - High
     - After every lock and ``clk_conv`` reset, ``clk_conv`` is stepped until a
       ``clk_bb`` marker edge is found and then moved to a stored offset. The
       crossing starts its read a fixed count after the marker. The feedback
       output is never stepped.
     - Top-level cases ``conv_phase_00`` to ``conv_phase_21`` (one start in
       each phase) and ``pll_locks`` (six PLL locks on seeded start edges).
       Every start must keep the latency within one phase step and twice
       the wander (680 ps) of the first. Over every case of commit e4a97ad
       the latency was 1,434.0 to 1,434.6 ns.
   * - 2
     - Four thermal poles over 1 us to 50 ms leave up to 29 percent of a
       component that falls between two poles (0.29 dB for a 1 dB component).
     - High
     - Six poles 8.7 times apart were the first fix. The closed-loop study
       then measured 15 to 18 percent left with the best fixed weights, so
       the model now has eight poles 4.69 times apart, with the multipliers
       of the products-per-sample budget (3 for the model, 6 for the
       corrector).
     - Closed-loop study with a component midway between two poles
   * - 3
     - A trip acted only on the output registers, so at re-arm the enable and
       the data were released together with no lead, and the models had not
       seen the amplifier cool.
     - High
     - The trip clears ``armed`` in the sequencer, so enables, permits and
       ``on`` follow it. After an arm an enable rises only for a symbol that
       starts at least ``lead`` cycles later.
     - Model unit test of the re-arm rules and top-level case
       ``framing_rearm``
   * - 4
     - After an odd number of register accesses, a reset of the slice clears
       its acknowledge toggle, so the master sees a completed access with
       stale data or the slice starts a phantom write. The same happens to a
       bank when an ``clk_lms`` reset drops a request during a shadow write.
     - High
     - The plan's fix (a side in reset copies the partner's toggle) still
       failed in the Murphi model with a reset on one side alone: a reset
       shorter than the partner's clock period was missed. The in-reset level
       is now a four-phase handshake with an echo, and a side copies the
       toggle only after the partner has seen its level. Bank states are kept
       in ``clk_bb`` and are not on its reset.
     - Murphi model ``toggle_handshake`` (failing and passing rules),
       top-level cases ``reset_bb``, ``reset_bb_slices``, ``reset_conv``,
       ``reset_obs``, ``reset_lms`` and ``reset_hk``, ``engine_tb`` cases
       ``lms_reset_in_fit`` and ``after_lms_reset``, and ``capture_tb`` case
       ``lms_reset_in_read``. ``lms_reset_in_fit`` first failed, because a
       ``clk_lms`` reset cleared ``fit_toggle`` and made a false fit event
       in the event log; the fit report now stays out of the reset.
   * - 5
     - At 6.25 MHz a falling SCLK edge is seen 40 to 80 ns late, so a MISO
       bit launched from it misses the host's sample, and the status byte came
       before a slow-domain access could finish.
     - Medium
     - MISO bits are launched from the detected rising edge. Reads have eight
       turnaround clocks before the data, and a trailing status byte reports
       the access.
     - Every top-level case drives the host port at 6.25 MHz with the worst
       sampling phase and checks data and status
   * - 6
     - A PLL keeps oscillating when its reference stops, so a monitor of a
       PLL output never sees a stopped ``bb_clk``.
     - Medium
     - The baseband clock loss rests on framing loss, with the lock flag as a
       second source. The observation clock is watched by a divided copy of
       the input clock itself. Each source has its own line in the 2 us
       budget.
     - Top-level case ``clock_stop`` (enables low and outputs zero within
       2 us) and the trip cases ``trip_clocks`` and ``trip_bb_reset``, which
       time each source to the kill at the pins
   * - 7
     - Halving the branch clock for speed grade 7 leaves 12 multiplier cycles
       for about 20 products (50 percent growth), and a PLL-made 61.44 MHz
       clock adds a crossing that the latency cannot take.
     - Medium
     - The specification keeps a products-per-sample budget for both grades.
       The grade-7 restructure keeps the multipliers at 122.88 MHz and gets
       its speed from pipelining. The grade-8 build keeps 7 cycles of latency
       margin.
     - Open: grade-7 closure run
   * - 8
     - A one-symbol gap is thousands of cycles long but the sequencer sees
       only 128 cycles ahead, so a minimum-gap rule could not be decided.
     - Medium
     - The enable is held for ``hold`` cycles after the last woken sample and
       drops when the hold ends, unless the next woken sample is then within
       ``lead``.
     - Model unit test and top-level cases ``gaps_short_hold`` and
       ``gaps_long_hold``
   * - 9
     - Re-arm in the middle of woken symbol N with N+1 also woken. The enable
       rises ``lead`` cycles before N+1, during the tail of N, and the tail's
       live samples leave with no lead.
     - High
     - Each sample carries a permit flag, set only for eligible woken
       symbols, and the corrector zeroes every sample without it.
     - Model unit test and top-level case ``framing_rearm``
   * - 10
     - Loss of ``obs_clk`` resets ``clk_obs`` and ``clk_lms`` together. With a
       request pending, each side copies the other's toggle and the toggles
       chase, and can be left unequal after both resets end: a transfer that
       nobody made.
     - High
     - The suggested rule (drive the toggle to zero while both are in reset)
       also failed in the Murphi model. The four-phase level of case 4 covers
       both resets, because a side drives zero while it sees the partner's
       level and acts only once its port is up.
     - Murphi model ``toggle_handshake`` with two-sided resets and
       top-level case ``reset_obs_lms``
   * - 11
     - Only the frame lane carries a known pattern, so a data lane that
       arrives one bit late is word-aligned wrongly with no error seen.
     - High
     - A training word is sent on all 17 lanes at start-up and at every
       retrain. Each lane finds its offset from it, and the link locks only
       when every lane has.
     - Model unit test of the training word, and every top-level case
       drives one lane a whole bit late
   * - 12
     - A baseband reset or clock loss clears or freezes the model states while
       the amplifier keeps cooling, so after re-arm the prediction is wrong by
       up to 1 dB for tens of milliseconds.
     - High
     - A ``clk_bb`` reset sets the off-time state to full scale and clears
       the others (see C4), and re-arm is refused until the amplifiers have
       been off for the cool-down time.
     - Top-level case ``rearm_refused``
   * - 13
     - A write's status bit is launched on the same SCLK edge on which the
       write can first be issued, so the status byte cannot report it.
     - Medium
     - In a write frame the eight turnaround clocks follow the data, so the
       write has 1.28 us to finish before the status byte.
     - Top-level case ``no_clock``
   * - 14
     - A fit replays a capture with the contents of a bank that the host has
       since rewritten, because the flag names a bank, not its contents.
     - High
     - The capture keeps a copy of the parameter set it was taken under, and
       a swap on that branch waits until the capture has filled. The copy
       stays in the buffer until the engine releases it, so a bank
       overwritten while the capture waits for the engine does not change
       the replay.
     - ``capture_tb`` case ``swap_hold`` (a set committed during the fill
       and swapped in while the full buffer waits), model test
       ``capture_keeps_copy_after_rewrite``, Murphi model
       ``ownership_banks``. Top-level case ``cap_bank_overwrite``: the host
       commits a new set and writes zero weights into the bank that two
       waiting captures copied; both fits end with ``write refused`` where a
       replay of the zero weights would give ``no lag``, and the host's
       words stand
   * - 15
     - The heating input used about a tenth of the basis range at the usual
       drive, so the best weights for the thermal terms needed up to 165,000,
       past the 18-bit weight field.
     - Medium
     - A per-branch power shift ``ps`` joins ``q`` in the bank, so the
       heating input can be scaled to about half of its range.
     - Closed-loop study weight range check
   * - C1
     - A capture on branch 2 is taken under bank A (poles P1) and its fit
       runs for about 1.3 ms. Meanwhile the host writes new poles into bank
       B, commits it and clears the branch. At the end of the fit bank A is
       writable and unowned, so the engine writes P1 and new weights into it,
       and A swaps in with status ``ok``. The host's set is gone, and the
       clear cancelled neither the fit nor the waiting buffer of the branch.
     - High
     - ``bank_claim`` counts the host commits of each branch, and the capture
       stores the count in meta word 76. The engine writes nothing when the
       count has moved (``write refused``). A clear drops the fit in flight
       and the waiting buffers of the branch (``dropped``).
     - Model tests ``lms_write_refused_after_host_commit`` and
       ``lms_clear_drops_fit_in_flight``. ``engine_tb`` cases
       ``refused_host_commit_c1``, ``clear_c1_fit_dropped`` and
       ``clear_c1_waiting_dropped`` (new poles and a clear during the fit
       with a second buffer waiting), ``after_clear_c1`` and
       ``clear_c1_late``. Top-level case ``cap_review_c1``: new poles
       committed by the host while a fit runs and a second capture waits end
       that fit with ``write refused``, a clear during the next fit drops it
       and the capture behind it, and the host's set stays active.
   * - C2
     - The observation window opens from an event that crosses from
       ``clk_bb`` to ``clk_obs``. The two clocks are mesochronous, so when
       their phase drifts across a strobe boundary the window opens one
       sample early or late and ``Pc`` moves by 128. With ``sp`` = 2 the
       capture is interpolated 0.75 sample off, ends as ``poor fit``, never
       updates ``Pb``, and every later capture of the branch fails the same
       way.
     - High
     - The engine carries whole-sample jumps into ``Pb`` before it averages
       (specification, section Alignment), and the lag window keeps one
       sample of margin on either side.
     - Model test ``lms_position_carries_whole_sample_jump``. ``front_tb``
       cases ``ok_window_late`` and ``ok_window_early``. ``capture_tb``
       checks in every case that each capture of a run opens its window
       within one sample of the first. Top-level case ``cap_phase_drift``: a
       ``bb_clk`` wander of 24 ns over 9.6 ms moves the window of the third
       capture by a whole sample (``Pc`` 3,222 against ``Pb`` 3,352), and
       every fit follows the branch-position rule and none ends as ``poor
       fit``. The case needs a baseband start chosen to put a window boundary
       inside the drift, because a larger drift leaves the converter
       crossing's window.
   * - C3
     - The host clears branch ``b`` between the fold and the normalise step
       of its fit. The solve reads ``S[0][0]`` = 0, the divisions return all
       ones, back-substitution clamps ``w[0]`` to 131,071 per part, which
       passed the old limit, and 2 + 2j (+9 dB at 45 degrees) is committed
       with status ``ok``.
     - High
     - A clear drops the fit in progress in any step before the bank write.
       A solve with ``S[0][0]`` = 0 ends without a fit and writes nothing.
       The weight limits reset to 98,304, below the clamp.
     - Model tests ``lms_clear_drops_fit_in_flight``,
       ``lms_empty_sums_end_without_fit`` and
       ``lms_weight_limits_below_full_scale``. ``engine_tb`` cases
       ``clear_c3_at_*`` (20 points of one fit, 60 in the full scope) and
       ``after_clear_c3``, and ``front_tb`` cases ``clear_own_at_*``.
       Top-level case ``cap_review_c3``: a host clear timed from the phases
       of an earlier fit of the same traffic reaches the engine in its copy
       and fold step, and the fit ends with ``dropped`` with no bank
       written.
   * - C4
     - A framing loss of 2 ms on a branch that was on: the models did not
       step during the outage, so the first wakes after re-arm are predicted
       about 1 dB off and get no settle correction. After a ``clk_bb`` reset
       with a late link, the first wake steps the model with ``S9`` = 0
       against 200 ms off.
     - High
     - The sample strobe comes on every group time while ``clk_bb`` runs,
       with zero samples and ``on`` = 0 when there is no group, so the
       models cool with the amplifiers. A ``clk_bb`` reset sets ``S9`` to
       full scale.
     - Model test ``settle_state_at_wake`` and branch testbench case
       ``reset_state`` (reset values). Top-level cases ``link_error``,
       ``relock_mid_symbol`` and ``clock_stop`` compare every converter
       sample after a relock with the model, which steps on the empty group
       times. Top-level cases ``cap_review_c4_framing`` (a framing loss with
       2 ms of training before the re-arm) and ``cap_review_c4_bb_reset`` (a
       ``clk_bb`` reset and 2 ms without a link) compare every converter
       sample of the first bursts with the model. After a ``clk_bb`` reset
       the late-link case cannot arise, because the crossing source stays
       live until the crossing runs again and an arm is refused (0x82),
       which the second case checks. At power-up an arm is accepted before
       the link is up, with every state at its reset value.
   * - C5
     - The host holds ``clk_lms`` in reset, then a ``clk_bb`` reset follows.
       The lms-to-bb port never comes up, so every parameter write returns
       0x82 until ``clk_lms`` is released. The Murphi ownership model
       checked a different grant rule.
     - Medium
     - The engine's bank writer counts as up once ``clk_lms`` has echoed
       the ``clk_bb`` level or its own level is seen high. The Murphi model
       checks this rule.
     - ``engine_tb`` cases ``reset_c5_host_write`` and ``after_reset_c5``.
       Murphi model ``ownership_banks``. Top-level case ``cap_review_c5``:
       ``clk_lms`` held in reset through ``DOMAIN_RESET`` across a ``clk_bb``
       reset; the write issued as the reset ends and every later write and
       commit are accepted, and the committed set reaches the converter
       output.
   * - L1
     - The fit estimate assumed one replayed sample per ``clk_lms`` cycle,
       and the bank write through a toggle pair was not counted.
     - Low
     - Measured. The front takes 68,944 cycles at the reset settings against
       the estimate of 36,780, and a whole fit with its bank write 78,048
       cycles (1.27 ms, specification, section Timing). At that fit time the
       closed-loop study misses the accuracy bar on five of eight seeds
       (closed-loop study over eight seeds, run F). A located branch is
       therefore fitted on 2,048 samples at its position (specification,
       section Tracked fits), which takes about 27,000 cycles (0.44 ms),
       and with it the study meets the bar on 24 of 24 seeds (run H).
     - Measured in ``front_tb`` and ``engine_tb``, whose timing cases hold
       ``FIT_CYCLES`` to ``LmsEngine::cycles`` within 2 percent or 800
       cycles.
   * - L2
     - The Murphi ownership model merged the ``clk_bb`` and ``clk_obs``
       writers of a buffer into one side with one reset.
     - Low
     - Settled. The model holds three sides, each with its own reset, and
       a new fill waits until the observation writer has dropped its window.
     - Murphi models ``ownership_buffers`` (holds) and
       ``ownership_fill_bad`` (fails without the rule). ``capture_tb`` cases
       ``obs_reset_in_window`` and ``restart_in_window``.
       ``restart_in_window`` is a listed miss, because after a restart
       during a stopped window the RTL waits for the window to end, where
       the model schedule goes on and skips its entries.
   * - L3
     - A ``clk_conv`` reset alone returns the converter's observation
       select to branch 0, and no settle time before a trigger was given.
     - Low
     - Settled. ``obs_select_sync`` takes the current select again after
       the reset. The reset trips the protection, the schedule sends the
       select again after the re-arm and waits ``CAPTURE_SETTLE`` samples
       before it counts wakes.
     - Model test ``schedule_trip`` and ``capture_tb`` case
       ``cancel_stop_trip``. Top-level cases ``cap_reset_conv_capture`` and
       ``cap_reset_conv_fit`` reset ``clk_conv`` with the select on branch 2;
       the capture ends with ``trip``, and after the re-arm the next capture
       of branch 2 fills and is fitted.
   * - L4
     - Wake number 0 never triggers, a branch with no wakes holds the
       capture path for ever, and an untrained observation link can hold a
       branch's swaps.
     - Low
     - Settled. Wake number 0 is refused. An entry ends after the trigger
       timeout, and a capture is cancelled after 8,192 samples without
       filling or when the link loses its lock. The schedule waits for a
       locked link before it starts an entry, and a swap is held only from
       the first reference sample to the fill or cancel.
     - ``capture_tb`` cases ``registers``, ``timeout``, ``fill_timeout`` and
       ``observation_lost``, and ``obs_rx_tb``, which checks that
       ``obs_locked`` falls at a retrain and at training while locked.
       Model tests ``schedule_refuses_bad_settings``,
       ``schedule_timeout_moves_on`` and ``schedule_window_failures``.
       Top-level cases ``cap_wake_limits`` (wake 0 and values above their
       fields refused, wake 65,535 ended by the trigger timeout) and
       ``cap_no_wakes`` (a branch that never wakes times out on every turn
       and the next branch fills).
   * - L5
     - A host write and the engine's first word in the same ``clk_bb``
       cycle had no stated winner.
     - Low
     - Settled. The host wins, and so does a host write within the claim
       wait of 6 cycles.
     - ``engine_tb`` case ``refused_host_owns`` covers a bank that the host
       already owns. No test drives the two in the same cycle yet.
   * - L6
     - The lag window of 1 to 62 left no margin for the one-sample window
       jitter of C2.
     - Low
     - Settled. The pre-delay rule keeps one sample of margin on either side
       (specification, section Alignment).
     - ``front_tb`` cases ``ok_window_late``, ``ok_window_early``,
       ``no_lag_at_0``, ``no_lag_at_63`` and ``no_lag_zero_peak``
   * - L7
     - The capture's 36 EBR hold only if the ``t[n]`` store is counted in the
       engine's 12.
     - Low
     - Settled. The ``t[n]`` store is in the engine front and counted there
       (specification, section Resources).
     - Synthesis of ``lms_front`` alone (the first stage of ``make ooc
       UNIT=lms_front``) on commit b23ece2 maps the front to 5 DP16KD
   * - L8
     - The target ``d = Gt t`` is real, so each fit sets the branch's
       transmit phase to cancel the observation path's phase, and its
       repeatability across selects and retrains was assumed.
     - Low
     - Settled as a stated requirement on the converter board
       (specification, section Accumulation). The image does not check it.
     - No test. The closed-loop study uses one fixed path phase per branch.
   * - D1
     - A ``clk_bb`` reset cleared the crossing write side while ``clk_conv``
       still read old entries, so ``pa_en`` fell, rose again for about
       24 ns and fell before the kill landed.
     - High
     - Nothing is written into the crossing while ``rst_bb`` is high, and
       the read stops at the next converter group boundary, within 65 ns.
     - Top-level cases ``reset_bb``, ``clock_stop``, ``trip_bb_reset`` and
       ``trip_bb_reset_sweep``. ``trip_bb_reset_sweep`` is a listed miss,
       because at a reset 4 cycles before an enable rise the enables fall
       66.6 ns after the reset, beyond the 65 ns of the specification.
   * - D2
     - A ``clk_bb`` reset a few cycles after a ``PARAM`` write or ``BANK``
       commit answered 0x80 dropped the write, because the bb register file
       carries it out over five cycles.
     - Medium
     - The write is held in flops without a reset and sent to the bank again
       when the reset ends, before any strobe can swap a bank.
     - No committed test yet
   * - D3
     - The PA enables left from fabric flops. With the largest lead and a
       route of up to 4 ns to the pad, branches 0 and 1 fell 0.72 ns short
       of 1 us at the pins.
     - Medium
     - The enable registers are placed in the output registers of their I/O
       cells (timing budget, section PA enables).
     - ``make pnr`` fails unless all eight enables are in the output
       registers of their I/O cells in the routed design.
       ``make pnr-checks`` shows it failing on an enable left in the fabric.
   * - D4
     - The LVDS25E frame lane leaves about 0.8 ns after the true LVDS lanes,
       so sampled half a bit after the clock edge its margin was -0.15 ns.
     - Medium
     - A 36-tap output delay on the 16 data lanes and ``conv_clk``, tap 0 on
       the frame lane, which leaves 0.622 ns on the assumed figures (timing
       budget, section Converter link output).
     - Run L of the whole-design place-and-route record (delay values in the
       bitstream). The margin rests on assumed figures and was not measured.
   * - D5
     - The output gearing assumed that all 18 ODDRX2F start on the same
       edge-clock cycle. A cell that starts one cycle apart moves its lane
       by two bits, and the latency can change between starts.
     - Medium
     - A start sequence per edge clock releases the divider and gearing
       resets while the edge clock is stopped (clock and reset plan,
       section Gearing start).
     - ``tb/prims/test/tb_start.sv`` (40 locks, which fail with
       ``+legacy``) and top-level case ``pll_locks`` (six PLL locks on
       seeded start edges)
   * - D6
     - While linked, a training word passed as an empty symbol start, and an
       empty symbol right after training lost its start flag, because its
       first control word equals the training word.
     - Medium
     - A training group is told from an empty start by the training nibbles
       on a data lane. The link locks on the first group that is not a
       training group and passes it with its start flag. Training while
       linked is defined as empty symbol starts.
     - Model test ``training_group_told_from_empty_start`` (fails with the
       old rule that took every 0xF400 group as training). Top-level cases
       begin their traffic with empty symbols after training, and
       ``link_error`` and ``relock_mid_symbol`` retrain in traffic, all
       checked against the model's rule. No top-level case checks the start
       flag of an empty symbol right after training on its own.
   * - D7
     - A write that timed out on a stopped clock could land when the clock
       returned without a reset of its domain.
     - Medium
     - No change in the RTL. Every slice clock stops only together with a
       reset of its domain, which withdraws the access, so a write answered
       0x81 never lands (specification, section Resets).
     - Top-level case ``no_clock``
   * - D8
     - The utilization row of the README named no commit or run.
     - Low
     - Every figure in the README names the commit or run that made it.
     - The README's status table names a commit for every figure. No
       automatic check.
   * - E1
     - A frame lane whose nibble starts on the odd edge of the edge clock
       (positions 1 and 3) never locked, and with 128 taps of 25 ps some
       launch phases had no even-parity centre inside the eye margin.
     - High
     - Every lane has a one-bit step, and an odd position takes it before
       the CLKDIVF slip, so either parity locks and keeps one latency per
       board (specification, Training; interface guide, Baseband link
       bring-up).
     - Top-level cases ``link_phase_200``, ``link_phase_600``,
       ``link_phase_1017``, ``link_phase_1400`` and ``link_phase_1800``,
       each with a ``clk_bb`` reset and a retrain at the same latency.
   * - E2
     - A write issued as its slice left reset was answered 0x81 and then
       performed, because the master could start the request in the last
       cycles of its timeout.
     - High
     - The master starts a request only while the slowest slice can still
       answer before the timeout (specification, Resets).
     - Top-level cases ``write_reset_obs``, ``write_reset_bb``,
       ``write_reset_conv``, ``write_reset_lms`` and ``write_reset_hk``
       (a write at every 40 ns across the end of the reset).
   * - E3
     - Converter link training while tripped sent zero on every data lane,
       because the kill held the data registers clear.
     - Medium
     - The training nibble has its own register on ``rst_conv`` alone,
       while data and enables keep their asynchronous clear.
     - Top-level case ``conv_training`` (tripped from power-up, armed, and
       after a host trip).
   * - E4
     - The start state was left to the simulator. From a random start a
       branch read ``BANK`` 0x2 with no write, the event log held events
       that never happened, and ``pa_en`` was random until ``clk_conv``
       ran. A four-state run of the generic netlist showed ``pa_en``, the
       converter data and the bias port unknown after reset.
     - High
     - Every flip-flop is declared with a start value equal to its reset
       value, which configuration gives the device.
     - ``scripts/check_start.py`` in ``make lint`` (a mutation row shows it
       failing), the top-level ``start_*`` cases from random starts, and the
       four-state run ``make icarus_x``.
   * - E5
     - The post-route check bounded only bundle and Gray crossings, so
       synchronized levels, the converter marker and reset crossings passed
       with any routed delay.
     - Medium
     - Each crossing is held to the bound of its rule in the clock and
       reset plan, and the run fails when one is exceeded.
     - ``make pnr``, and ``make pnr-checks`` on planted late crossings.
   * - E6
     - Nothing checked that the PA enable registers sit in their I/O output
       registers (row D3).
     - Medium
     - ``make pnr`` follows each ``pa_en`` pad to its driver in the routed
       design.
     - ``make pnr``, and ``make pnr-checks`` on an enable left in the fabric.
   * - E7
     - The four-state run ended before any register write or arm, so the
       enables, the bias port and the converter data never left the state
       the trip latch holds them in.
     - Medium
     - The run takes the image through bring-up, a bank load and commit, an
       arm, traffic on every branch and a trip.
     - ``make icarus_x``.
   * - E8
     - The listed miss of ``trip_bb_reset_sweep`` waived every check of the
       sweep for one check at one moment.
     - Medium
     - A listed miss names a test, a check and its moment, and any other
       failing check fails the run.
     - ``make top_trips``; a planted failure of ``cause_bits`` at another
       moment (``+plant_check``) fails it.
   * - E9
     - Synthesis merged registers of the protection file and the capture
       into the branch feed copies that have the same inputs, and shared
       one power-limit register among all eight branches, so branch 7's
       bank writes ran through logic placed at the protection file (160 of
       281 late ``clk_bb`` endpoints in run W, seed 4).
     - Medium
     - Those registers are kept apart, and the power-limit bit that is the
       same in every branch has no register.
     - ``make synth`` runs the feed check, which fails on the netlist of
       the old RTL; ``make feed-checks`` shows it failing on a planted
       merge. Run X: the group is gone and ``clk_bb`` reaches 109.05 MHz.
       The branch unit and top-level testbenches pass on the changed RTL.
   * - E10
     - A stop that reached the capture schedule in the strobe cycle of a
       trigger stopped the schedule but still started the capture, so its
       buffer stayed filling until a ``clk_bb`` reset, and a second such
       stop left no free buffer and stalled every later start.
     - High
     - A start or stop in a strobe cycle replaces the step of that strobe,
       so no capture starts and no buffer is taken (specification,
       Schedule).
     - ``capture_tb`` case ``stop_at_trigger`` (fails on the old RTL with a
       buffer left filling and no fill after the second landing).
   * - E11
     - A ``PARAM`` word or ``BANK`` commit that the bb slice committed just
       before a ``clk_bb`` reset was decided during the reset with
       ``param_blocked`` high, because the bank claim set ``host_blocked``
       on the reset. It was answered 0x82 and not sent again after the
       reset. In the capture, protection, obs, conv and lms register files
       the flops between the commit and the slice's answer had a reset, so
       a reset in that window answered a read 0x80 with zero data and a
       refused write 0x80.
     - High
     - ``host_blocked`` is low during the reset and high from the first
       cycle after it while the engine writer is down, and the bus and
       answer flops of every register file have no reset (specification,
       Claim and Resets; interface guide, Outcomes).
     - Top-level cases ``param_reset_bb`` and ``commit_reset_bb`` (0x82 at
       resets in the two cycles after the commit and at ``bb_clk`` stops
       242 to 263 ns after the issue on the old RTL) and the
       ``answer_reset_`` cases (0x80 with zero data and 0x80 for a write to
       an identity in the prot, cap, obs, conv and lms slices on the old
       RTL). All pass on the changed RTL. ``engine_tb``
       ``reset_c5_host_write`` checks the block during and after the reset.
