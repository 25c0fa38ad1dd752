Release run release-2.0.1
=========================

Release 2.0.1 keeps release 2.0's layout and strengthens its tests. Its
source differs from release 2.0's in the testbench, the interpolator's
assertion (no logic), the capture cycle check, the ``make signoff`` target
and the documents. ``make signoff`` in a fresh clone of commit f067632 with an
empty ``HOME`` rebuilt the layout from the RTL to GDS at ``GRADE=920``, ran
``signoff run signoff/tical920.toml --release`` and then ``signoff run
signoff/tical.toml --release``, wrote the hand-off views and ran the own
checks. It took 72 minutes (4,341 s) and ended with exit 0::

   SIGNOFF PASS tical920: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: PASS, both sign-off runs, 6 own checks at both grades and 8 once

The final DEF (sha256 c2b5490f...), the GDS (bc69593f...), and every view
came out byte for byte as in release 2.0 (SPEF without ``*DATE``; Hashes
below). The clone lay outside the project's workspace, where no locked copy
of the limits stands beside it, so ``lock`` reported N/A; CI and the
workspace runs compared the locked copy (``lock`` passed).

Memory
------

A fresh clone of commit 3c60b99 (release 2.0's records) ran ``make signoff``
on a machine of 15 cores and 47 GB and ended ``make signoff: FAIL in
signoff-840``. Every figure, own check and hash equalled release 2.0's and
``tical920`` passed, but the ``routing`` check of ``tical`` ended as an
error, ``openroad exited with -9`` on one routing tile after 849 s: the
kernel had killed it for memory, at 9.5 GB resident, while both sign-off runs
checked tiles and DRC side by side at their default core counts. Release
2.0's record gave about 26 GB for the two runs together, which the measured
peaks below exceed.

``scripts/peak_memory.py`` sums the resident memory of a command's process
tree once a second and keeps the peak. Measured on the 2.0 layout, with the
other work of the machine beside it:

.. list-table::
   :header-rows: 1

   * - Run
     - Peak resident memory
     - When
     - Wall time
   * - ``signoff run signoff/tical.toml`` alone, default cores (run mem-840)
     - 20.8 GiB (the command's own process 7.9 GiB)
     - 554 s, in the routing check
     - 2,163 s
   * - the own checks that run once (utilization, scan shift, four-state reset, both equivalence proofs, both port checks)
     - 1.3 GiB
     - 119 s
     - 206 s
   * - ``make capture-sim``
     - about 2.0 GiB
     -
     - 58 s

Two runs side by side can thus reach about 42 GiB with the machine's other
needs on top, which left no room on 47 GB. ``make signoff`` now runs the
two sign-off runs one after the other, each at its default core count, with
the own checks that need little memory beside them. In the release run:

.. list-table::
   :header-rows: 1

   * - Step
     - Peak resident memory
     - When
     - Wall time
   * - ``signoff run signoff/tical920.toml --release``, with the once-only own checks beside it
     - 21.8 GiB (largest process 9.2 GiB, a routing tile)
     - 509 s
     - 1,564 s
   * - ``signoff run signoff/tical.toml --release``, with the views and the 920 MS/s own checks beside it
     - 22.6 GiB (largest process 9.2 GiB)
     - 551 s
     - 1,739 s
   * - ``make signoff`` after the GDS, whole process tree
     - 23.1 GiB; at least 22.4 of 47.2 GiB stayed available
     - 2,115 s
     - 3,623 s

The flow to GDS ran first, for 718 s, and was not measured; its stages run
one session of the layout tool at a time on 8 threads. The rows of the
sign-off runs count that run's process tree alone, without the checks beside
it.

Sign-off
--------

Both verdicts are **SIGNOFF PASS** at the release bars, with ``record`` and
``goals`` passing, in ``func``, ``shift`` and ``capture`` at all three
corners. The layout's figures are release 2.0's::

   tical920  period_ns 8.695  setup_slack_ns 0.428  hold_slack_ns 0.088  power_mw 162.20  ir_drop_pct 0.066
   tical     period_ns 9.523  setup_slack_ns 1.256  hold_slack_ns 0.088  power_mw 154.45  ir_drop_pct 0.063
   both      hold_slack_capture_ss/tt/ff_ns 0.351 0.179 0.088  setup_slack_capture_ss_ns 15.495
             clock_slew_ps 122.1  clock_skew_ns 0.726 (sign-off's, all pins, both edges)  utilisation_pct 61.13
             cell_area_um2 820,153  synth_cells 51,286
   mutants   920 MS/s 27 of 30, 17 of 20 in control; 840 MS/s 27 of 30, 17 of 20
   bench     twelve runs 35.4 s together (920 MS/s), 37.5 s (840 MS/s); lines 99.75%, branches 98.72%

The mutant draws are release 2.0's. At 920 MS/s the window mutant
``u_interp.u_window.gen_position[15].value[7]`` inverted, which survived
release 2.0, is caught by the refill snapshots of ``rerun`` (``mutants.csv``:
``10,all,caught,test=rerun``), and six
survivors remain at both grades (``doc/verification.rst``, Mutants).

Own checks
----------

At both grades::

   clock report      insertion 4.341 ns (at most 4.5), skew 0.628 ns (at most 0.7), at both periods
   reset paths       840: recovery +4.145 ns, +3.117 ns from the pin; 920: +3.317 ns, +2.289 ns
   reference window  840: 2.584 to 13.547 ns, holds the published 2.60 to 13.50 ns
                     920: 2.584 to 12.395 ns, holds the published 2.60 to 12.35 ns
   shift crossings   PASS at every corner
   scan_en timing    PASS at ss_100C_1v60 and ff_n40C_1v95, 10,338 SCE and TE pins
   view checks       LEF, Liberty within 30 ps at every corner, views' timing within 50 ps of sign-off's
                     in all nine mode and corner pairs, against each grade's run

Once::

   utilization       60.2% placed, 61.1% routed
   scan shift        16 chains, 1,286 shift cycles
   capture cycle     10,253 flops unloaded, 416 unknown and equal to the mask, 0 differing from the
                     directly written instance, 0 loaded or unloaded other than the pattern
   four-state reset  PASS on the RTL, the synthesized and the final netlist
   equivalence       final netlist against the RTL, and through the placed netlist: PASS
   port checks       records identical (IHP reference against the routed netlist); no IHP file in the build

Test work
---------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - m840, m920
     - ``--only mutants`` of both configurations with the refill snapshots in ``rerun``
     - 27 of 30 and 17 of 20 at both grades; the window mutant fails ``rerun`` at 920 MS/s (``ERROR 632108.7 ns: r of pick 8568 (phase 89, base 104284): expected 675, read 681``)
   * - f920, f840
     - ``--only design,bench,coverage`` of the merged testbench with the corrected assertion
     - all 12 runs pass at both periods; lines 99.75%, branches 98.72%
   * - simulator
     - all 12 runs at 8.695 and 9.523 ns in the four-state simulator
     - all pass, ``reset_min`` from a random two-state start
   * - assertion-bad
     - ``make assertion-bad`` on the corrected assertion
     - both faults stop on ``settled_window_advance`` at 590,943 ns
   * - synthesis
     - synthesis of the corrected RTL
     - netlist byte-identical to release 2.0's (sha256 74f8c8a7...)
   * - capture-sim, capture-sim-bad
     - the capture cycle on the final netlist, and on two bad inputs
     - 416 unknown flops equal to the mask, none differing; the swapped scan inputs and the early ``clk_reg`` both fail it
   * - m10check
     - the whole bench on a copy of the RTL with the window mutant put in by hand, at 8.695 ns
     - ``rerun`` fails (``r of pick 8568 ... expected 675, read 681``)

The first trial of the ``adc_frame`` slips fired the interpolator's
assertion on a legal input (review case 38); on a copy of the RTL without the
assertion every check of the bench passed, so the assertion, not the logic,
was corrected.

Hashes
------

A SPEF's hash is taken without its ``*DATE`` line. Each is equal to release
2.0's::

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
   49113b6bf4522201  views/func_views.sdc

The 18 constraint files of the modes, grades and corners differ from release
2.0's hashes, since OpenROAD writes the time of writing into their third
line. Their inputs (the constraints, the views script and the database) are
unchanged since release 2.0, and release 2.0's files were not kept, so no
hash without that line can be compared with them. Without that line they
read::

   e54347523a9626c7  tical_capture_840_ff_n40C_1v95.sdc
   6c756e51c00ae568  tical_capture_840_ss_100C_1v60.sdc
   efc7c2a951b9eab1  tical_capture_840_tt_025C_1v80.sdc
   e54347523a9626c7  tical_capture_920_ff_n40C_1v95.sdc
   6c756e51c00ae568  tical_capture_920_ss_100C_1v60.sdc
   efc7c2a951b9eab1  tical_capture_920_tt_025C_1v80.sdc
   14b57d4b4e7f325d  tical_func_840_ff_n40C_1v95.sdc
   41c0e620729f1b1e  tical_func_840_ss_100C_1v60.sdc
   c66dd02f2ff170f1  tical_func_840_tt_025C_1v80.sdc
   3401ab299788356c  tical_func_920_ff_n40C_1v95.sdc
   b3f2ac0b04ffa819  tical_func_920_ss_100C_1v60.sdc
   c01916b6d421a872  tical_func_920_tt_025C_1v80.sdc
   66bcd661cea57637  tical_shift_840_ff_n40C_1v95.sdc
   1ecefb209cc57d9c  tical_shift_840_ss_100C_1v60.sdc
   fc6fa432cfc42f69  tical_shift_840_tt_025C_1v80.sdc
   66bcd661cea57637  tical_shift_920_ff_n40C_1v95.sdc
   1ecefb209cc57d9c  tical_shift_920_ss_100C_1v60.sdc
   fc6fa432cfc42f69  tical_shift_920_tt_025C_1v80.sdc

The hashes are sha256, first 16 hex digits.
