Release run release-2.0
=======================

``make signoff`` in a fresh clone of commit 172dd07, the release 2.0 commit, with an empty
``HOME`` and the machine's tools. The target rebuilt the 2.0 layout from the RTL to GDS at
``GRADE=920``, ran ``signoff run signoff/tical.toml --release`` and ``signoff run
signoff/tical920.toml --release`` side by side, wrote the hand-off views with the 920 MS/s run's
parasitics, ran the own checks that depend on the period at both grades and the others once. It
took 58 minutes (3,459 s) and ended with exit 0::

   SIGNOFF PASS tical920: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: PASS, both sign-off runs, 6 own checks at both grades and 7 once

The final DEF came out byte for byte as in the workspace's run g12 (sha256 c2b5490f...), which the
sign-off runs of g12 judged, and as in a first clone of commit d9d446f, which was stopped after its
flow when its view check was found to fail on the same layout in the workspace. The clone lay outside the
project's workspace, where no locked copy of the limits stands beside it, so ``lock`` reported N/A
(nothing compared); CI and the workspace runs compared the locked copy (``lock`` passed).

Sign-off
--------

Both verdicts are **SIGNOFF PASS** at the release bars, with ``record`` (18 of 18 against
``runs/signoff.csv``) and ``goals`` passing, in ``func``, ``shift`` and ``capture`` at all three
corners::

   tical920  period_ns 8.695  setup_slack_ns 0.428  hold_slack_ns 0.088  power_mw 162.20  ir_drop_pct 0.066
   tical     period_ns 9.523  setup_slack_ns 1.256  hold_slack_ns 0.088  power_mw 154.45  ir_drop_pct 0.063
   both      hold_slack_capture_ss/tt/ff_ns 0.351 0.179 0.088  setup_slack_capture_ss_ns 15.495
             clock_slew_ps 122.1  clock_skew_ns 0.726 (sign-off's, all pins, both edges)  utilisation_pct 61.13
             cell_area_um2 820,153  synth_cells 51,286
   mutants   920 MS/s 26 of 30, 17 of 20 in control; 840 MS/s 27 of 30, 17 of 20

At 920 MS/s the mutant ``u_interp.u_window.gen_position[15].value[7]`` inverted survives, which the
840 MS/s bench catches (``doc/verification.rst``). The two runs together held about 26 GB of memory.
A first release run of the same commit had stopped when the machine's disk filled during its sign-off
runs (a CI run and scratch folders beside it); the folders were cleared and the run repeated.

Own checks
----------

At both grades::

   clock report      insertion 4.341 ns (at most 4.5), skew 0.628 ns (at most 0.7), at both periods
   reset paths       840: recovery +4.145 ns, +3.117 ns from the pin; 920: +3.317 ns, +2.289 ns
   reference window  840: 2.584 to 13.547 ns, holds the published 2.60 to 13.50 ns
                     920: 2.584 to 12.395 ns, holds the published 2.60 to 12.35 ns
   shift crossings   PASS at every corner
   scan_en timing    PASS at ss_100C_1v60 and ff_n40C_1v95
   view checks       LEF, Liberty within 30 ps at every corner, views' timing within 50 ps of sign-off's
                     in all nine mode and corner pairs, against each grade's run

Once::

   utilization       60.2% placed, 61.1% routed
   scan shift        16 chains, 1,286 shift cycles, every chain as the stitcher listed it
   four-state reset  PASS on the RTL, the synthesized and the final netlist
   equivalence       final netlist against the RTL, and through the placed netlist: PASS
   port checks       records identical (IHP reference against the routed netlist); no IHP file in the build

Before and after
----------------

Release 1.2's layout was signed off at 840 MS/s only; at 8.695 ns its worst path alone would miss
by about 0.13 ns (the plan's estimate), and it was not timed there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run eco1)
     - Release 2.0 at 840 MS/s
     - Release 2.0 at 920 MS/s
   * - Setup at ss_100C_1v60
     - +0.699 ns
     - +1.256 ns
     - +0.428 ns
   * - Hold, worst of all modes and corners
     - +0.046 ns
     - +0.088 ns
     - +0.088 ns
   * - ``capture`` hold at ss, tt, ff
     - +0.296, +0.113, +0.046 ns (by ECO 1's delay cells)
     - +0.351, +0.179, +0.088 ns (by the flow)
     - +0.351, +0.179, +0.088 ns (by the flow)
   * - Core insertion delay, skew (``make clock-report``)
     - 4.296 ns, 0.436 ns
     - 4.341 ns, 0.628 ns
     - 4.341 ns, 0.628 ns
   * - Cells in synthesis
     - 50,662
     - 51,286
     - 51,286
   * - Cell area (sign-off)
     - 782,383 um2
     - 820,153 um2
     - 820,153 um2
   * - Die
     - 5,914,760 um2
     - 5,918,970 um2
     - 5,918,970 um2
   * - Power in the workload
     - 149.1 mW
     - 154.5 mW
     - 162.2 mW (115 MHz)

Hashes
------

A SPEF's hash is taken without its ``*DATE`` line, which changes with every run::

   c2b5490f8e742b30  build/flow/final/tical.def
   bc69593fb89824c8  build/flow/final/tical.gds (and views/tical.gds)
   4328ea66d3bf27e9  views/tical.lef
   905b38ff095543ef  views/tical.v
   5aa8895e1507e032  views/tical_ss_100C_1v60.lib
   e35cdf5b49d503ef  views/tical_tt_025C_1v80.lib
   52ae4993a829479c  views/tical_ff_n40C_1v95.lib
   1451d1035007da0a  views/tical_ss_100C_1v60.spef (without *DATE)
   2e3b8235c71b155a  views/tical_tt_025C_1v80.spef (without *DATE)
   dc843552f6c55dc1  views/tical_ff_n40C_1v95.spef (without *DATE)

The constraints, one for each mode, grade and corner, and the functional constraints of the timing
models::

   49113b6bf4522201  func_views.sdc
   a5b48983c7199165  tical_capture_840_ff_n40C_1v95.sdc
   18038172dae7ee5f  tical_capture_840_ss_100C_1v60.sdc
   6c0192bb8f88bda9  tical_capture_840_tt_025C_1v80.sdc
   1db4ac6225487a65  tical_capture_920_ff_n40C_1v95.sdc
   5285560e79b0b288  tical_capture_920_ss_100C_1v60.sdc
   b06393a9d7ca4e8d  tical_capture_920_tt_025C_1v80.sdc
   b3d615889f11e9a9  tical_func_840_ff_n40C_1v95.sdc
   b414543aa7eeb40a  tical_func_840_ss_100C_1v60.sdc
   bc1dc30cde779fd3  tical_func_840_tt_025C_1v80.sdc
   c7f0b37166a931be  tical_func_920_ff_n40C_1v95.sdc
   712b478092e73cf2  tical_func_920_ss_100C_1v60.sdc
   438f1eb692532ab8  tical_func_920_tt_025C_1v80.sdc
   30a836ad0d4ec4de  tical_shift_840_ff_n40C_1v95.sdc
   6a2ddff4692e1620  tical_shift_840_ss_100C_1v60.sdc
   b2a3d07ce212024e  tical_shift_840_tt_025C_1v80.sdc
   14fe50dbcddb50a7  tical_shift_920_ff_n40C_1v95.sdc
   5e4f3ef301738916  tical_shift_920_ss_100C_1v60.sdc
   73228be0f90af105  tical_shift_920_tt_025C_1v80.sdc

The hashes are sha256, first 16 hex digits; the GDS equals that of the workspace's run g12.
