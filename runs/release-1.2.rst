Release run release-1.2
=======================

``make signoff`` in a fresh clone of commit 41f1d07, the release 1.2 commit, with an empty
``HOME`` and the machine's tools. Release 1.2 is release 1.1 after ECO 1 (``doc/eco1.rst``). The
target rebuilt release 1.1 from the RTL to GDS, applied the patches in ``eco/`` to a copy, ran
sign-off's extraction on release 1.1's layout and the ECO stage on it, then ran
``signoff run signoff/tical.toml --release`` and ``signoff run signoff/tical-eco1.toml
--release`` side by side, wrote the views of the ECO's layout with its sign-off parasitics, and
ran the project's 13 own checks on that layout. It took 57 minutes (3,410 s) and ended with
exit 0::

   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tical-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   make signoff: PASS, both sign-off runs and all 13 own checks

Release 1.1's DEF and GDS came out byte for byte as in runs ``full5``, ``release-1.0`` and
``release-1.1``, and the ECO's DEF as in run ``eco1`` and in the CI runs. The two sign-off runs
together held about 26 GB of the machine's 47 GB. The clone lay outside the project's
workspace, where no locked copy of the limits stands beside it, so ``lock`` reported N/A
(nothing compared); the locked copy was compared in run ``eco1`` and in the base run of the
workspace on the same layout (``lock`` passed).

Sign-off
--------

Both verdicts are **SIGNOFF PASS** at the release bars, with ``record`` and ``goals`` passing.
``tical`` on release 1.1's layout repeats ``full5``::

   setup_slack_ns 0.699143   hold_slack_ns 0.046088   power_mw 149.07   utilisation_pct 60.49
   mutants_percent 90.0   control_mutants_percent 80.0

``tical-eco1`` on the ECO's layout, in ``func``, ``shift`` and ``capture``, repeats ``eco1``::

   setup_slack_ns 0.699143   hold_slack_ns 0.046088   power_mw 149.09   utilisation_pct 60.52
   setup_slack_capture_ss_100C_1v60_ns 14.515   hold_slack_capture_ss_100C_1v60_ns 0.296
   hold_slack_capture_tt_025C_1v80_ns 0.113   hold_slack_capture_ff_n40C_1v95_ns 0.046
   cells_added 198   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 279
   clock_slew_ps 119.5   ir_drop_pct 0.0628   mutants_percent 90.0   control_mutants_percent 85.0

Own checks on the ECO's layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``clock-report``
     - pass: insertion 4.296 ns (at most 4.5), skew 0.436 ns (at most 0.7), no register without a clock
   * - ``reset-paths``
     - pass: tap stage recovery +5.053 ns, from the reset pin +2.919 ns
   * - ``eco1-utilization``
     - pass: 59.7% placed, 60.5% after the ECO, 0 unplaced
   * - ``scan-sim``
     - pass: 16 chains, 1,284 shift cycles
   * - ``xprop``
     - pass on the patched RTL, the synthesized and the ECO's netlist
   * - ``equiv``
     - pass: the ECO's netlist proved equal to the patched RTL directly in 18 s
   * - ``equiv-chain``
     - pass: placed netlist against the patched RTL in 20 s, the ECO's against the placed netlist in 3 s
   * - ``port-compare``
     - pass: IHP synthesized and the ECO's routed netlist identical over 117,583 core cycles and 215 register reads
   * - ``port-isolation``
     - pass: no IHP cell, macro or constraint in the sky130 build, the ECO's included
   * - ``ref-timing``
     - pass: converter outputs may change from 1.595 ns and must be stable by 13.224 ns after the ``clk_ref`` pin edge
   * - ``shift-crossings``
     - pass at every corner: worst crossing setup +14.516 ns, hold through the lockup latches +18.45 ns or more
   * - ``scan-enable``
     - pass at ss_100C_1v60 and ff_n40C_1v95: setup +11.64 ns and hold +7.69 ns or more from ``scan_en``
   * - ``view-checks``
     - pass: 487 abstract pins; 30 timing model figures within 30 ps at each corner; netlist, SPEF and SDC
       within 50 ps of sign-off's worst slack in 9 mode and corner pairs

The view timing against sign-off, from this run (slack in ns)::

   mode    corner        check      views  sign-off     diff
   capture ss_100C_1v60  setup    14.5158   14.5151    0.7ps
   capture ff_n40C_1v95  hold      0.0485    0.0461    2.4ps
   func    ss_100C_1v60  setup     0.6984    0.6991   -0.7ps
   func    tt_025C_1v80  setup     3.3288    3.3767  -47.9ps
   func    ff_n40C_1v95  setup     3.6919    3.7085  -16.5ps
   shift   ss_100C_1v60  hold      0.3088    0.2964   12.4ps

The other twelve pairs lie within 6 ps. The functional setup at tt_025C_1v80 stays 47.9 ps
under sign-off's, as in release 1.1.

Hashes (sha256)
---------------

::

   9d232f7d6a997595ad098c856062de96892e2653aed36caefb2f60233863f0f6  flow/final/tical.def (release 1.1)
   1150cf48d869ede85167d00a3432ff7f196964e51f43f1894adbf490ec78131f  flow/final/tical.gds (release 1.1)
   b1290288c92a8bfb03fd6dd2d8c0751265bdfda239309f2c4c988a6639f37ad4  eco1/final/tical.def
   c5c66dd430b40cdef2968a5be667ed1c0b20c9811e40cdbd0bde4d2e5ec35dd7  eco1/final/tical.gds
   c5c66dd430b40cdef2968a5be667ed1c0b20c9811e40cdbd0bde4d2e5ec35dd7  eco1/views/tical.gds
   8bab19d6a80f9efd478a9f6a73dca46b1f239f2434c9c9de23f8d5f3ccfd242d  eco1/views/tical.lef
   10e5937ab355e75b489d41bec1c5b6498f4d7a3ffcc2c4afb6e45fcfcc1fad80  eco1/views/tical.v
   961680f556819313d55b819f6d9c5620c3d96cbb22fac6761bdb35d4802ca50f  eco1/views/tical_ss_100C_1v60.lib
   54250fa19a8f810cf8f8c819189e319c1ab27ed420a6bf286c052347b7619986  eco1/views/tical_tt_025C_1v80.lib
   e3e5bf2ab5a3e1577e838c1f8bf4b058c76acbd436b7c7df821fba4e1ea259e3  eco1/views/tical_ff_n40C_1v95.lib
   ea06bbea4934e2266d0cd329503839880a9a7c240fe784f191ff5443e1f28300  eco1/views/tical_ss_100C_1v60.spef
   78218301cc158ccb752c82e6c2d9635f4c4701098196fdb9c1f77b34c5cf6651  eco1/views/tical_tt_025C_1v80.spef
   32e468fdf8fbb8e38e073299c565252302d0a37bf3442924f5cebf9e0b37179d  eco1/views/tical_ff_n40C_1v95.spef
   79a86edb6fcacdc7bd680c3329718cf14a371f202f5e1d7fe10779f51661cfc7  eco1/views/tical_func.sdc
   41688e51ed98d142c9c6029731c5d17e43f51e96c55ba88188ccdc10cb0c4bed  eco1/views/tical_shift.sdc
   bf574985930bb3fd4bfc3b6b1b61a011a2c72b701c59bec0ac2fcd28eeb7ab69  eco1/views/tical_capture.sdc

The paths are under ``build/``. The ``func`` and ``shift`` constraint views and the abstract equal
those of release 1.1.

CI
--

A fresh clone of the same commit passed ``.ci/run`` with an empty ``HOME`` in 1,591 s (26.5
minutes), beside the ECO's whole sign-off run ``eco1``; CI now applies the patches, runs the
patched testbench through sign-off, runs sign-off's extraction and the ECO, and proves the ECO's
netlist equal to the patched RTL.

Not checked
-----------

The SRAM stays a black box in DRC and LVS and density was not checked; SRAM paths, power and IR
drop rest on the typical-only SRAM view and are estimates. The pin skew of the chip's test clock
and a gate-level capture cycle are not checked. The open items of the README stand.
