Release run release-1.1
=======================

``make signoff`` in a fresh clone of commit e9d374b, the release 1.1 commit, with an empty
``HOME`` and the machine's tools, on eight cores beside a CI run on the other seven. Release 1.1
differs from release 1.0 (commit 68c2f31, ``runs/release-1.0.rst``) in its hand-off views only:
they now carry sign-off's parasitics, their timing models are written with them, and the view
timing check holds them to sign-off's worst slack. ``make signoff`` therefore runs the sign-off
before the views. The target rebuilt ``tical`` from the RTL to GDS, ran ``signoff run
signoff/tical.toml --release``, wrote the views and ran the project's 11 own checks. It took
44 minutes (2,612 s) and ended with exit 0::

   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: PASS, the sign-off command and all 11 own checks

The final DEF and GDS equal those of runs ``full5`` and ``release-1.0`` byte for byte, and so do
the netlist, abstract and constraint views. The SPEF views are the sign-off run's own and
differ from those of ``full5`` only in their ``*DATE`` line; the timing models written with
them equal those written with ``full5``'s. The clone lay outside the project's workspace, where
no locked copy of the limits stands beside it, so ``lock`` reported N/A (nothing compared); the
locked copy was compared in ``full5`` (``lock`` passed).

Sign-off
--------

Verdict: **SIGNOFF PASS**, release: true, 29 checks. ``record`` and ``goals`` passed. Every
figure equals that of ``full5`` and ``release-1.0``::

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
     - pass: the final netlist proved equal to the RTL directly in 17 s
   * - ``equiv-chain``
     - pass: placed netlist against the RTL in 17 s, final against placed netlist in 2 s
   * - ``port-compare``
     - pass: IHP synthesized and sky130 routed netlists identical over 117,583 core cycles and 215 register reads
   * - ``ref-timing``
     - pass: converter outputs may change from 1.594 ns and must be stable by 13.224 ns after the ``clk_ref`` pin edge
   * - ``shift-crossings``
     - pass at every corner: no negative crossing between clocks
   * - ``view-checks``
     - pass: 487 abstract pins on their sides and layers; 30 timing model figures within 30 ps at each corner;
       netlist, SPEF and SDC within 50 ps of sign-off's worst slack in 6 mode and corner pairs

The view timing against sign-off, from this run (slack in ns)::

   mode   corner        check      views  sign-off     diff
   func   ff_n40C_1v95  setup     3.6919    3.7085  -16.5ps
   func   ff_n40C_1v95  hold      0.0524    0.0539   -1.5ps
   func   ss_100C_1v60  setup     0.6984    0.6991   -0.7ps
   func   ss_100C_1v60  hold      0.3024    0.3021    0.4ps
   func   tt_025C_1v80  setup     3.3288    3.3767  -47.9ps
   func   tt_025C_1v80  hold      0.1352    0.1349    0.3ps
   shift  ff_n40C_1v95  setup    17.8394   17.8404   -1.0ps
   shift  ff_n40C_1v95  hold      0.0485    0.0461    2.4ps
   shift  ss_100C_1v60  setup    14.5158   14.5151    0.7ps
   shift  ss_100C_1v60  hold      0.3088    0.2964   12.4ps
   shift  tt_025C_1v80  setup    16.8631   16.8635   -0.4ps
   shift  tt_025C_1v80  hold      0.1137    0.1128    0.9ps

The functional setup at tt_025C_1v80 is 47.9 ps lower than sign-off's, close to the 50 ps
bound: the written SDC serves all three corners with one reference pin for the port budgets,
and the worst port path at that corner moves with it (``doc/integration.rst``).

Hashes (sha256)
---------------

::

   9d232f7d6a997595ad098c856062de96892e2653aed36caefb2f60233863f0f6  final/tical.def
   1150cf48d869ede85167d00a3432ff7f196964e51f43f1894adbf490ec78131f  final/tical.gds
   1150cf48d869ede85167d00a3432ff7f196964e51f43f1894adbf490ec78131f  views/tical.gds
   8bab19d6a80f9efd478a9f6a73dca46b1f239f2434c9c9de23f8d5f3ccfd242d  views/tical.lef
   17568aac5ddab6bb49f6977e0cb33be625951ac91d00123ff390241743a980cc  views/tical.v
   c15df8be5678405c44ae742fff4e3310a0cd8261186dca17c47930d8e5a5c017  views/tical_ff_n40C_1v95.lib
   f23c587a1d2cebe435ec5fc2cfdcf131ba026b9efb34fba5d4485f4ac141b9cc  views/tical_ss_100C_1v60.lib
   8100c9b7ea53d4b4ae067ac6062cf43b78079f084f5bc968278a8b517f00a92e  views/tical_tt_025C_1v80.lib
   fc6233db7d2ca21b33b358289e35c64f8b2030ee0d5abdb37fbca5fc03667866  views/tical_ff_n40C_1v95.spef
   008a7308ef1924d7a382c2dd10515d986276da7aee2740886393d00d6704819c  views/tical_ss_100C_1v60.spef
   74023c8ea34abe6c42594d242b30cb6cc793b03ed6392cf37829c5e13b540bf9  views/tical_tt_025C_1v80.spef
   79a86edb6fcacdc7bd680c3329718cf14a371f202f5e1d7fe10779f51661cfc7  views/tical_func.sdc
   41688e51ed98d142c9c6029731c5d17e43f51e96c55ba88188ccdc10cb0c4bed  views/tical_shift.sdc

The final DEF and GDS stand in ``build/flow/final``, the views in ``build/flow/views``.

CI
--

A fresh clone of the same commit passed ``.ci/run`` with an empty ``HOME`` in 1,300 s on seven
cores, at the same time as this run.

Not checked
-----------

The SRAM stays a black box in DRC and LVS and density was not checked; SRAM paths, power and IR
drop rest on the typical-only SRAM view and are estimates. The open items of the README stand.
