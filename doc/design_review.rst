Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second reading of the plan added cases 11 to 15. The change that
gave the adder tree and the window their own clock gates and the core reset a
planned trunk, and that timed the crossings in shift mode, was reviewed before
it landed from the requirements, the specification and the change; it added
cases 16 to 21. ECO 1 (``doc/eco1.rst``) was reviewed from the requirements,
the specification, the test procedure, the capture constraints and the ECO's
plan and scripts before its layout was signed off; it added cases 22 to 31,
whose status is that of the ECO's sign-off run ``eco1`` (``runs/eco1.rst``).
The plan of release 2.0, the 920 MS/s grade, was reviewed before its layout
was closed: cases 32 and 33 come from the review of the speed grade plan, and
cases 34 to 37 from a reviewer who had no part in the work and was given the
requirements, the specification, the limits and the 2.0 plan as built (the
classes, the clock and flow changes, the assertion). Their status is that of
release 2.0 (``runs/release-2.0.rst``). Cases 38 to 41 come from the test work
of release 2.0.1, from a release run of release 2.0 on a machine of 15 cores
and 47 GB, and from a reading of the README against the run records; their
status is that of release 2.0.1 (``runs/release-2.0.1.rst``). Cases 42 to 45
come from runs of release 2.0.1 from the specification at both lane counts,
and from a reading of the documents as the ground for a testbench; their
status is that of release 2.1 (``runs/release-2.1.rst``).
Each row gives
the failing case, its severity, the fix that the specification now carries,
and the test or run that covers it. The status column gives the result of the testbench runs and of the
layout runs named in it (``runs/``), and of the whole sign-off run ``full5`` on the layout of
run f5-mend (commit f6d21ba), which the release runs of 1.0 and 1.1 rebuilt byte for byte and
signed off again with every own check passing (``runs/release-1.0.rst``, ``runs/release-1.1.rst``);
each status holds on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - After reset ``RUN`` is 0, the tap macros sat behind the ``RUN`` clock gate, so a tap write was lost and a read returned a stale register.
     - serious
     - The tap macros and their access registers have their own gate, enabled by ``RUN`` or a pending tap access.
     - testbench run ``taps``: every tap word loaded and read back with ``RUN`` at 0, then the workload on them
     - passes
   * - 2
     - Both sample counts started at their own reset release, so a release a cycle late moved the reference by 1.44 samples and the terms walked away.
     - serious
     - Frame strobes ``adc_frame`` and ``ref_frame`` restart the counts, and each reference frame is numbered by the core frame in which its first word arrives.
     - testbench run ``resets``: each reset alone in mid-traffic at several phases of the other clocks, r of a snapshot pick against the model
     - passes
   * - 3
     - A stopped ``clk_ref`` left the loop stepping on 512-sample-old history.
     - serious
     - ``TIMEOUT`` sets ``REF_LOST``, stops updates and restarts the history.
     - testbench run ``refstop``
     - passes
   * - 4
     - Setting ``RUN`` resumed a window of power-up values, and after a tap reload the staging address was 410 samples behind.
     - serious
     - The rise of ``RUN`` and every reset reload the staging address from the current pick and refill the window before an update.
     - gate-level runs from random and all-ones starts, and testbench run ``rerun``
     - run ``rerun`` passes; sign-off's gate-level runs of every test pass on the synthesized and routed netlists (runs ``full3`` and ``full5``)
   * - 5
     - With picks of period 8 each sub-channel saw 2 of its 16 phases.
     - serious
     - Blocks of eight picks rotate by one, and blocks 8 to 15 take the odd cycle of each pair.
     - RTL assertions on recurrence and advance, the model's phase check, and the testbench's phase count in the workload
     - assertions and run ``workload`` pass
   * - 6
     - The gap above the reference history could not carry the north nets.
     - serious
     - All north pins stand over the correction slice, and the reference history keeps 60 um to the north edge.
     - floorplan check of pin sides, global routing without overflow
     - pin sides pass; global routing without overflow and detailed routing without violations (runs f3-route-7, f3-route-9 and f5-mend)
   * - 7
     - Skew and bandwidth stepped on samples converted before the last trim change.
     - moderate
     - Picks carry a settled flag, and skew and bandwidth step only on settled picks.
     - the testbench's sub-ADC model applies trims after a latency, and the workload converges
     - passes
   * - 8
     - Below 24 lanes the tap map and the pick rate broke.
     - moderate
     - The pick interval and the tap depth scale with 48/LANES.
     - elaboration and a short simulation at 12 lanes
     - passes: ``make lanes12`` (tap words of the six macros, comparisons every 4.0 cycles, 41 r checks over all eight sub-channels); its first run found the selector left at 24 lanes, and the interface description's twelve macros at 12 lanes, both mended
   * - 9
     - The stage budget left out skew and wire.
     - moderate
     - Six adder levels a stage, five where a stage crosses 280 um or joins distant branches.
     - placed timing at ss_100C_1v60 within 5% of the period
     - met, -0.40 ns at the first placement and +0.52 ns in run f2-place-4; routed setup +0.286 ns at sign-off in run full3 and +0.699 ns in run full5
   * - 10
     - The west pin count and the clock path length were understated.
     - minor
     - 123 west pins, insertion estimated on 5.5 mm of tree.
     - the insertion and skew measurement on the first clock tree
     - on the routed design with its extracted parasitics, 3.89 ns of insertion and 0.49 ns of skew (run f3-route-9), 4.30 ns and 0.44 ns (run f5-mend); 4.82 ns had been read on placement estimates (run f2-cts-1)
   * - 11
     - An input overload clips two thirds of the samples, and the clipped picks walk the offset towards zero.
     - serious
     - A pick whose sample or a neighbour is at an end code, or whose window holds a clipped reference sample, steps no term.
     - testbench run ``overload``
     - passes
   * - 12
     - Curvature signs from raw neighbours carry the neighbours' offsets, and the bandwidth loop stops working.
     - serious
     - Slope and curvature signs come from corrected neighbours at the correction path's output.
     - testbench run ``curvature``
     - passes
   * - 13
     - The offset between the two frame strobes was unbounded, so a reference frame could be numbered one frame off.
     - serious
     - A frame's first reference word must be popped while the time base shows 4 to 27 cycles into the core frame, which needs the ``clk_ref`` edge that captures ``ref_frame`` 2.6 to 26.6 cycles after the start of the core cycle that carries ``adc_frame``; ``FRAME_ERR`` flags a pop outside 2 to 29 (a capturing edge outside 0.6 to 28.6), and ``ALIGN`` covers 64 reference samples of converter latency.
     - testbench run ``frames``
     - passes
   * - 14
     - Reference bus hold was signed off against the mean clock arrival, but ``clk_ref`` has no insertion target.
     - moderate
     - The integration notes give the converter's launch window against the ``clk_ref`` pin, and a timing script checks ``ref_*`` from the pin at both corners.
     - the reference port timing script on the routed design
     - passes: on the routed layout with extracted parasitics, launch window 1.594 to 13.224 ns from the pin (run full5)
   * - 15
     - After a reference reset, updates resumed on history words eleven frames old.
     - serious
     - The front end records the fresh base after every restart, and a comparison counts only when its window lies after it.
     - testbench run ``frames``
     - passes
   * - 16
     - With the exceptions between clocks moved to func, shift mode timed hold on every functional path between clocks into D pins, whose checks the kit's scan flops keep while ``scan_en`` selects the scan input: hold -0.917 ns at ss_100C_1v60 on 77 endpoints, such as ``wr_gray[2]`` to the write pointer synchronizer.
     - serious
     - Shift mode cuts hold only from another clock into D and DE pins, with a 40 ns setup bound left on them; the chains' changes of clock through lockup latches stay timed for setup and hold.
     - sign-off's timing in shift at every corner, ``make shift-crossings`` and ``make shift-crossings-bad``
     - passes (runs ``full4`` and ``full5``)
   * - 17
     - Synthesis joins the two scan-mode multiplexers, so each tap stage's bypass arm takes the reset pin directly, and repair built that path as 34 cells in series (+0.31 ns at placement), the fragile chain that the trunk was meant to remove.
     - moderate
     - A second trunk carries the reset pin from its inverters at the west edge along the band to every stage's bypass arm, and the synchronizer's other loads take their branch in the slice.
     - ``make reset-paths`` (from the reset pin)
     - passes: +2.9 ns or more in six layouts (runs ``full4`` and ``full5``)
   * - 18
     - The trunk's first span from the slice to E0 crossed 1.4 mm with one buffer, 0.51 to 0.55 ns slew, on nets that repair may not touch.
     - moderate
     - Repeaters wherever a span would pass 400 um, the trunks on double-spaced met3 and met4, and the synchronizer's output net left to repair.
     - sign-off's electrical check
     - passes (runs ``full4`` and ``full5``)
   * - 19
     - The column buffers fell inside the lane regions and legalization pushed each about 240 um off its column.
     - minor
     - Each column buffer joins the lane region of its column's north macro; the trunks stand 60 um north of the clock trunk.
     - the placement log lists every trunk cell's place
     - passes
   * - 20
     - The port table still listed the removed gates and 50 clock gate instances, and the IHP shift constraints kept the exceptions between clocks.
     - moderate
     - The port table lists the 85 gate instances by name pattern, and the IHP constraints take the same arrangement by mode.
     - ``make port-isolation``, the IHP equivalence proof and the port comparison
     - passes
   * - 21
     - The targets that merged the clock gate copies, the pending row of the direct proof and the specification still described the copies.
     - minor
     - The copy-merging targets and scripts are gone, the direct proof runs in CI and ``make signoff``, and the specification describes the gates and the trunk.
     - ``make equiv``
     - passes (runs ``full4`` and ``full5``)
   * - 22
     - Capture took the three clock edges as aligned at the pins, and after a first repair the crossings into ``clk_core`` met hold by 0.108 ns at ff_n40C_1v95, which no stated pin skew covered.
     - serious
     - The test clock must bring the three pins within 100 ps of each other; ``capture.sdc`` carries 0.15 ns of hold uncertainty between the clocks, and the repair aims at it.
     - sign-off's ``slack`` in ``capture`` at every corner
     - passes (run ``eco1``)
   * - 23
     - The delay cells of ``u_reffe.u_fifo.rd_data`` stand after the read multiplexer, so they also lengthen the core path from ``rd_bin``; a first repair left it at 0.661 ns, under the release's worst 0.699 ns, and no goal caught it.
     - moderate
     - The repair times ``func`` with ``capture`` and keeps every setup path over 0.75 ns; a goal holds the worst ``func`` setup at ss_100C_1v60 to 0.699 ns or more.
     - sign-off goal ``setup_slack_func_ss_100C_1v60_ns``
     - passes (run ``eco1``)
   * - 24
     - The router moved 11 release nets that the ECO did not list, a core clock leaf and two ``scan_en`` branches among them, and the ``[frozen]`` keys let that and resizing pass.
     - moderate
     - Goals bound ``nets_rerouted`` and hold ``cells_resized`` and ``cells_moved`` at 0; the moved nets are listed in the run record, and sign-off times them with the rest.
     - sign-off goals and ``frozen``, ``clocks`` and ``slack``
     - passes (run ``eco1``); the moved nets stand in the record
   * - 25
     - The ECO's flow script called the router's own options of ``repair_timing``.
     - moderate
     - The repair stands behind a hook (``flow/lib/eco_hooks.tcl`` with OpenROAD's options), and the router's own version is in ``tools/``.
     - reading of ``flow/`` for tool options
     - fixed
   * - 26
     - The widened assertion bound applies to every comparison, so a schedule fault that moves the base by 5 to 132 samples no longer fires it.
     - moderate
     - Release 2.0 folds the assertion into ``rtl/`` and takes the change of ``ALIGN`` into the bound only where it reaches the comparison (case 36), with no new signal.
     - ``make assertion-bad``
     - fixed in release 2.0
   * - 27
     - ``scan_en`` was timed in no mode, so its settling at the 10,338 scan enables before a capture or shift edge was unknown.
     - moderate
     - The test procedure has the tester change ``scan_en`` 10 to 20 ns after a clock edge, and ``make scan-enable`` times that window at both corners.
     - ``make scan-enable`` and ``make scan-enable-bad``
     - passes (run ``eco1``)
   * - 28
     - CI did not apply the patches or run the ECO, so a landing that broke a patch would show only in ``make signoff``.
     - moderate
     - CI applies the patches, runs the patched testbench through sign-off, runs the ECO and proves its netlist equal to the patched RTL.
     - ``.ci/run``
     - passes (``runs/release-1.2.rst``)
   * - 29
     - ``make signoff`` starts both whole sign-off runs at once, against the machine's advice of one at a time.
     - moderate
     - Kept side by side, which the ECO's plan allows: the two runs together took about 26 GB of 47 GB.
     - ``make signoff``
     - passes (``runs/release-1.2.rst``)
   * - 30
     - The capture timing script repeated sign-off's own check of the mode.
     - minor
     - It stays a diagnostic that lists the misses by class for the run records, and is not among ``make signoff``'s checks.
     - none
     - fixed
   * - 31
     - The interface description gave no budget for any port in ``capture``.
     - minor
     - The port table states the ``capture`` budgets and the ``scan_en`` window.
     - none
     - fixed
   * - 32
     - A speed fix in new logic (a recoded gain operand, about 128 register bits) joins the mutant draw, and two survivors there would fail ``mutants`` while the locked testbench can take no new check.
     - serious
     - Release 2.0 changes no logic: the floorplan, the clock trees and the flow close 115 MHz, and the RTL changes only the interpolator's assertion. A survivor in a changed unit is listed in ``signoff/pending`` with the check that would catch it.
     - the mutant run of sign-off on the 2.0 RTL
     - see the README
   * - 33
     - No locked bound holds insertion delay or skew while the tree is used to close timing, and sign-off's own skew figure counts every clock pin and both edges.
     - minor
     - No useful skew is used. The project's clock report measures the core insertion and skew on the 2.0 layout at both periods, against 4.5 and 0.7 ns.
     - ``make clock-report`` at both grades in ``make signoff``
     - see the README
   * - 34
     - The delay chain at the ``clk_ref`` pin took 1.725 ns at ss_100C_1v60 and 0.636 ns at ff_n40C_1v95, so the reference converter's window seen from the pin moved later and narrowed by about 1.26 ns (840 MS/s: 1.961 to 13.490 ns without it, 3.859 to 14.123 ns with it, placement estimate of run g5-wires), while sign-off, counting from the mean arrival, and ``make ref-timing``, which failed only on an empty window, saw nothing.
     - serious
     - Tried in run g10: the port registers kept the tree as built and only an inner branch was delayed, but sign-off holds a clock's port registers within 0.5 ns of its mean arrival, and the ``clk_ref`` port registers then stood 1.168 ns before it. Release 2.0 therefore delays the whole tree at the pin, and the cost is stated: the integration notes publish the converter's window for each grade on the release layout, and ``make ref-timing`` fails where the layout's window is narrower than the published one.
     - ``make ref-timing`` at both grades, ``make ref-timing-bad``
     - open: the window narrows (integration notes, Reference converter window)
   * - 35
     - The balance was tuned at the slow corner alone and stopped at the first buffer within the tolerance, so a tree could end later than the core's (run g3: 3.607 against 3.583 ns) and at ff_n40C_1v95 the gap stayed about 0.2 ns; the chain also took early and late derates on the port paths (``reg_wdata[16]`` hold 0.065 against 0.140 ns without it).
     - minor
     - The chain takes buffers while the worse corner's gap exceeds 0.1 ns, and a buffer that would bring the tree later than the core tree at either corner is taken out again. The capture stage pads what remains. The port paths keep the chain's derates, since the port registers must stay on it (case 34).
     - the cts stage's log, sign-off's ``capture`` and ``func`` hold
     - see the README
   * - 36
     - The narrowed assertion still passes backward schedule faults (-12 and -2 samples from pick 4096) and small forward ones (+3), since a negative advance reloads the window in the same cycle and ``!window_reload`` stands in the antecedent; a 1-LSB ``ALIGN`` write opens the whole 132-sample allowance.
     - minor
     - The assertion bounds each settled comparison at full resolution: the advance with the phase, less the change of ``ALIGN`` between the two picks, lies within 23 times the schedule's 2 to 8 T + 2 samples, and a settled window may reload only on its own advance. The -12, -2 and +3 faults fire it at 24 lanes; at 12 lanes a +3 fault at the period wrap stays inside the wider bound and only the r checks catch it.
     - ``make assertion-bad`` (a fault ahead of the schedule and one behind it), every bench run
     - fixed (see case 38)
   * - 37
     - The integration notes gave the mode table, the reference window and the frame strobe's arrival window in nanoseconds of the 840 MS/s grade only; at 920 MS/s, 250 ns is 28.75 core cycles, outside the 4 to 27 cycles yet inside ``FRAME_ERR``'s 2 to 29, so the lost margin is never flagged.
     - minor
     - The integration notes give the strobe window in cycles with the nanoseconds of each grade, and the reference window and the mode table for each grade.
     - none
     - fixed
   * - 38
     - The interpolator's assertion held every settled comparison to the schedule's step, so a legal ``adc_frame`` strobe that came 12 words early while ``RUN`` was 1 (word 0 of the reference then 19 cycles into its core frame) fired it at 769,566 ns, and so did a ``LAG`` write while running, although the logic met the specification in both.
     - serious
     - The assertion, not the logic, was corrected: it holds a comparison to the step only for successive pick writes on a time base that ran without a jump over the history's depth. The testbench slips ``adc_frame`` while running inside and outside the arrival window (``realign``), moves the reference frames (``frames``) and takes ``ALIGN`` over its whole span and back.
     - ``frames``, ``realign`` at both periods, ``make assertion-bad``
     - fixed
   * - 39
     - No capture cycle had been simulated at gate level, and the mask that the integration notes asked of the patterns (the SRAM read-data registers) came from reasoning.
     - minor
     - ``make capture-sim`` loads all 16 chains of the final netlist, pulses the three clocks once and compares the unload with a second instance written directly; the flops that capture an unknown are the mask, generated into the integration notes.
     - ``make capture-sim``, ``make capture-sim-bad``
     - fixed: 416 flops, the tap and sample-history read registers
   * - 40
     - ``make signoff`` ran both grades' sign-off runs side by side at their default core counts; on a machine of 15 cores and 47 GB the kernel killed a routing tile of the 840 MS/s run (9.5 GB resident) and the target failed, although the layout was sound.
     - serious
     - The sign-off runs go one after the other; the own checks that need little memory run beside them. Each run's peak memory and time are recorded, and the README states the machine that the target needs.
     - the release run ``release-2.0.1``
     - fixed
   * - 41
     - The README said that the reference and register port trees delay only their inner branches, which failed sign-off's port skew bound in run g10; the release layout delays the whole trees at their pins.
     - minor
     - The README was read against the run records and corrected.
     - none
     - fixed
   * - 42
     - A reference word 0 whose frame number was two above the last, after an ``adc_frame`` 34 cycles after the last or one that came before the reference's word 0 of its frame, did not restart the history: the front end compared only word numbers, and valid comparisons interpolated indices that were never written.
     - serious
     - A word 0 whose frame index is not the previous frame's plus one restarts the history and starts the new base.
     - testbench run ``frames``, ``make lanes12`` (frame number jump)
     - fixed
   * - 43
     - At 12 lanes a ``LAG`` above about 80 read a pick back 4 ``LAG`` cycles after its write, later than the 512-sample history holds its window's words, and the comparisons over overwritten words counted as valid; F0 trailed the head by up to 1024 samples, so the validity test could not see it.
     - serious
     - A history read requested 505 or more samples behind the head is marked, and a comparison is valid only once its B lies above every marked word. The interface description gives ``LAG`` per lane count (16 to 160 and 8 to 76) and its least value, T ``LAG`` at least D + A / 184 + 13 cycles.
     - ``make lanes12`` (history age, ``LAG`` 8 to 160), testbench run ``realign`` (``LAG`` 160 with ``ALIGN`` -8192 and ``ref_frame`` 4 cycles into the frame)
     - fixed
   * - 44
     - An ``adc_frame`` 13, 15 or 17 cycles after the last put two picks into successive cycles, and the newer pick took the place of the older one waiting for its write, so the pick numbers fell one behind the schedule and a pick was never compared.
     - serious
     - The selector writes from a queue of two on the time base as it stands (case 46 gives the rule for a waiting pick).
     - testbench run ``frames``, ``make lanes12`` (early strobes)
     - fixed
   * - 45
     - The integration notes gave the ``ref_frame`` arrival window as 4 to 27 cycles, as if the crossing and the time base's lag cancelled; they add, and ``FRAME_ERR`` was set for arrivals inside the stated 2 to 29 and clear for some outside it. Several rules that a testbench needs were missing (pick 0, the write and read-back cycles and tap layout at 12 lanes, validity at R + 16, the counting cycle, colliding writes of ``ALIGN``, ``LAG``, ``STEP`` and the EN bits, the least ``LAG``).
     - moderate
     - The specification gives the pop time and the capturing edge's window (2.6 to 26.6 cycles, ``FRAME_ERR`` outside 0.6 to 28.6), and the specification and interface description give the missing rules.
     - none: documents only
     - fixed
   * - 46
     - At 24 lanes an ``adc_frame`` 1 to 7 cycles after the last could leave a pick waiting for good. A waiting pick was written only when another arrived after a cycle without a write, which at T = 2 never comes while picks arrive, so every later pick was written one slot late until a later strobe. At ``LAG`` 160 with ``ALIGN`` -8192 and word 0 of the reference 2.7 cycles into its frame, its reads came 505 or more samples behind the head and about a third of the comparisons were invalid.
     - serious
     - A pick still waiting after a write cycle has passed is written in the next cycle that follows no write, at T = 2 in the next cycle without a write of its own, whose read is not made. The specification gives what a strobe off the frame end costs: at most two reads at 24 lanes and one at 12.
     - testbench run ``realign`` (ten early strobes at ``LAG`` 160), ``make selector-strobes`` (248 strobes a lane count), ``make lanes12`` (early strobes at ``LAG`` 76)
     - fixed
   * - 47
     - The layout of release 2.1 failed three own checks that release 2.0.1's had passed: the reference port window started 2.776 ns after the ``clk_ref`` pin edge, after the published 2.60 ns; one Liberty clock-to-output figure (``trim_skew[55]``, ss_100C_1v60) lay 30.5 ps from the routed timing, over 30 ps; and the capture cycle check's pattern no longer changed ``req_level`` on the new chain order, so a ``clk_reg`` edge half a period early passed it.
     - moderate
     - The flow times the reference ports from the pin edge on both sides of the published window, the outputs keep a buf_4 whose delay the model's straight-line reading follows, and the capture pattern loads the register port's request as set and its acknowledge as seen.
     - ``make ref-timing``, ``make view-checks`` and ``make capture-sim-bad`` in ``make signoff`` and ``make checks-bad``
     - fixed
   * - 48
     - The interface description said that a ``LAG`` outside its range shows as ``WINDOW_VALID`` at 0; some settings outside the range leave every comparison valid.
     - minor
     - The sentence says that some or all comparisons can be invalid outside the range.
     - none: documents only
     - fixed

Cases of the change review that hold: the gates are latch-based and open only
while the clock is low, so an enable that changes with the reset gives no
pulse; every new gate takes the enable and test enable of the gate it
replaces, so no cycle changes (all testbench runs pass); the window groups
match the lane regions at 24 and at 12 lanes (``make lanes12``); every gated
clock passes one gate model, so simulation has no new race; scan traces its
domains through the gates and adds no lockup latch (36, as before); the IHP
wrapper is unchanged; the trunk adds no register, so each tap stage still
releases one cycle after the core, as the specification gives, and the runs
``resets`` and ``reset_min`` pass.

Cases of the ECO review that hold: the explicit list of the release's
constraints gives its stages the same keys, so make rebuilds release 1.1 byte
for byte; the chain table adds up to 10,253 flops and 36 lockup latches, whose
half period of hold margin covers the 1.8 ns between the trees in ``shift``;
``ALIGN_SPAN`` of 128 is the largest change of the reference index for a change
of ``ALIGN``, and the widened bound of 132 stays under the window's reload
limit of 256 and within the 10-bit advance; the assertion patch changes no
logic, so the netlist and the IHP reference stand; the ``realign`` run's two
writes fit its 40-cycle window at the register port's 25 MHz.
