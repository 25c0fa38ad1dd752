Release run release-1.0
=======================

``make signoff`` in a fresh clone of commit 68c2f31, the release 1.0 commit, with an empty
``HOME`` and the machine's tools, on eight cores beside a CI run on the other seven. The target
rebuilt ``tical`` from the RTL to GDS and the hand-off views, ran ``signoff run
signoff/tical.toml --release`` and then the project's 11 own checks. It took 44 minutes
(2,643 s) and ended with exit 0::

   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: PASS, the sign-off command and all 11 own checks

The rebuilt final DEF, GDS and every hand-off view equal, byte for byte, those of the build
that run ``full5`` judged. The clone lay outside the project's workspace, where no locked
copy of the limits stands beside it, so ``lock`` reported N/A (nothing compared); the
locked copy was compared in ``full5`` (``lock`` passed).

Sign-off
--------

Verdict: **SIGNOFF PASS**, release: true, 29 checks. ``record`` passed against
``runs/signoff.csv`` (every recorded figure measured again within its tolerance) and
``goals`` passed: comparison interval 2 cycles (at most 2), correction latency 6 (at most 6),
die area 5,914,758 um2 (at most 5,920,000), update loop 4 cycles (at most 7). Every figure
equals that of ``full5``::

   setup_slack_ns 0.699143   hold_slack_ns 0.046088   period_ns 9.523
   setup_slack_shift_ss_100C_1v60_ns 14.515106   clock_slew_ps 119.5   clock_skew_ns 0.6128
   synth_cells 50662   registers 10253   utilisation_pct 60.49   router_violations 0
   drc_violations 0   power_mw 149.07   ir_drop_pct 0.0628
   lines_percent 99.75   branches_percent 98.72   mutants_percent 90.0   control_mutants_percent 80.0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``clock-report``
     - pass: insertion 4.296 ns (at most 4.5), skew 0.436 ns (at most 0.7), no register without a clock
   * - ``reset-paths``
     - pass: tap stage recovery +5.053 ns, from the reset pin +2.934 ns
   * - ``utilization``
     - pass: 59.7% placed, 60.5% routed, 0 unplaced
   * - ``scan-sim``
     - pass: every chain matches the stitcher's listing; 16 chains, 1,284 shift cycles
   * - ``xprop``
     - pass on the RTL, the synthesized and the final netlist
   * - ``equiv``
     - pass: the final netlist proved equal to the RTL directly in 18 s
   * - ``equiv-chain``
     - pass: placed netlist against the RTL in 19 s, final against placed netlist in 3 s
   * - ``port-compare``
     - pass: IHP synthesized and sky130 routed netlists identical over 117,583 core cycles and 215 register reads
   * - ``ref-timing``
     - pass: converter outputs may change from 1.594 ns and must be stable by 13.224 ns after the ``clk_ref`` pin edge
   * - ``shift-crossings``
     - pass at every corner: no negative crossing between clocks, worst hold +18.45 ns at ss_100C_1v60
   * - ``view-checks``
     - pass: 487 abstract pins on their sides and layers; 30 timing model figures within 30 ps at each corner;
       netlist, SPEF and SDC within 50 ps of the database in 6 mode and corner pairs

The reference timing and shift crossing checks read the parasitics of this run's own sign-off,
which the guard matched to the final DEF (sha256 9d232f7d...) before each of them.

Hashes (sha256)
---------------

::

   9d232f7d6a997595ad098c856062de96892e2653aed36caefb2f60233863f0f6  final/tical.def
   1150cf48d869ede85167d00a3432ff7f196964e51f43f1894adbf490ec78131f  final/tical.gds
   1150cf48d869ede85167d00a3432ff7f196964e51f43f1894adbf490ec78131f  views/tical.gds
   8bab19d6a80f9efd478a9f6a73dca46b1f239f2434c9c9de23f8d5f3ccfd242d  views/tical.lef
   17568aac5ddab6bb49f6977e0cb33be625951ac91d00123ff390241743a980cc  views/tical.v
   effb2f6d8b4f09372fc273506281554bf79d78540c1edb604ef0da3108501785  views/tical_ff_n40C_1v95.lib
   99324ae7a4725a5e32517dab76310ba5526a717386a589c365565e7651c863c7  views/tical_ss_100C_1v60.lib
   06a0691667a3041488ad144b70ba511d61e0f1fdf677ca3c5bde710393b76d50  views/tical_tt_025C_1v80.lib
   89eea749d5bfd6af15a930a7444d8d4f905f63a6ebd8d3584629592749d3987e  views/tical_ff_n40C_1v95.spef
   d9ff2301edef2b64a0b9960ebfbe1d65de411466a6c5051c940e45de9a4e8319  views/tical_ss_100C_1v60.spef
   04d93222ab2918d9ee3133afb575f22b774798448d1015d97da6f61c7aecc962  views/tical_tt_025C_1v80.spef
   78504138cc0514a169cbf8be5ebc0ca5af0320da220c8841bae72ede00188bc0  views/tical_func.sdc
   beef3d8adbec74993a4fa3eba2e9cabf3012c49ebb0b234b3eccfa44a72d8a29  views/tical_shift.sdc

The final DEF and GDS stand in ``build/flow/final``, the views in ``build/flow/views``.

CI
--

A fresh clone of the same commit passed ``.ci/run`` with an empty ``HOME`` in 1,375 s on seven
cores, at the same time as this run. Its flow rebuilt the same final DEF on four threads.

Not checked
-----------

The SRAM stays a black box in DRC and LVS and density was not checked; SRAM paths, power and IR
drop rest on the typical-only SRAM view and are estimates. The open items of the README stand.
