Release run release-2.2
=======================

Release 2.2 mends one fault of release 2.1's selector at 24 lanes and lays
the mended RTL out again, with the layout mends that release 2.1's failed
own checks called for. ``make signoff`` in a fresh clone of commit 6f41238
with an empty ``HOME`` rebuilt the layout from the RTL to GDS at
``GRADE=920``, ran ``signoff run signoff/tical920.toml --release`` and then
``signoff run signoff/tical.toml --release``, wrote the hand-off views and
ran the own checks. It took 77 minutes (4,644 s) beside a CI run of the
same commit, and both sign-off runs and every own check passed::

   SIGNOFF PASS tical920: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: PASS, both sign-off runs, 6 own checks at both grades and 9 once

The clone lay outside the project's workspace, so ``lock`` reported N/A; CI
and the workspace runs ``full920`` and ``full840`` compared the locked copy
and passed it. A fresh clone of the same commit passed ``.ci/run`` with an
empty ``HOME`` in 1,275 s beside the release run, and its final DEF was the
release run's byte for byte (sha256 c6cd40f0...; GDS c126efe6...).

RTL fault
---------

At 24 lanes an ``adc_frame`` 1 to 7 cycles after the last could leave a pick
waiting at the selector's write stage for good (design review case 46). The
selector wrote a waiting pick only when another pick arrived after a cycle
without a write. At T = 2 every cycle is a slot's write place or follows one,
so the waiting pick took the next slot's place, the next pick waited in turn,
and every later pick was written one slot (2 cycles) late until a later
strobe off the frame end happened to clear it. At ``LAG`` 160 with ``ALIGN``
-8192 and word 0 of the reference 2.7 cycles into its frame the late reads
came 505 or more samples behind the head and were marked, so about a third
of the comparisons were invalid. No comparison used wrong data. At 12 lanes a
free cycle follows every read, and the selector caught up.

``rtl/tical_sel.sv`` now keeps a flag for each waiting pick that a write
place has passed. Such a pick is written in the next cycle that follows no
write, and at T = 2, where no such cycle comes while picks arrive, in the
next cycle without a write of its own, whose read is not made. Regular
strobes write as before. A selector probe of the first version, over strobes
1 to 31 cycles after the last at all eight frame positions, became ``make
selector-strobes``:

.. list-table::
   :header-rows: 1

   * - Selector
     - 24 lanes
     - 12 lanes
   * - release 2.1
     - 2,814 picks taken 32 or more cycles after a strobe written 2 cycles late (FAIL)
     - every pick in its cycle, at most 1 read lost a strobe
   * - release 2.2
     - every pick in its cycle, at most 2 reads lost a strobe
     - every pick in its cycle, at most 1 read lost a strobe

The testbench run ``realign`` now ends with ten early strobes at ``LAG``
160, ``ALIGN`` -8192 and word 0 of the reference 2.7 cycles into its frame.
On release 2.1's RTL it fails at both periods (42 and 43 errors)::

  ERROR 1002838.7 ns: SNAP_COMPARISONS against SNAP_LAST_PICK 25554 after adc_frame 3 cycles after the last: expected 2727 (0000000000000aa7), read 2617 (0000000000000a39)
  ERROR 971548.7 ns: 461 picks not compared after adc_frame 1 cycles after the last

and on release 2.2's it passes, with the other eleven runs. The testbench
keeps twelve runs, the most that sign-off takes, so the strobes joined an
existing run.

Layout
------

The mended RTL synthesizes to 52,372 cells (release 2.1: 52,340) and 10,323
registers. The first layouts also had to mend three own checks that release
2.1's layout had failed: the reference port window's start, one Liberty
figure and the capture check's bad input. Synthesis of the mended selector
split the inverter that drives the tap macros' reset bypass inputs in two, and
placement stopped on the reset trunk's check that all twelve share one net;
the trunk now joins the pins on a copy of the driver to the first one's net.
Figures are sign-off's at 920 MS/s (``--only parasitics,slack,electrical``)
unless the flow is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - n1-window
     - hold of the ``ref_*`` ports timed from the ``clk_ref`` pin edge at 2.5 ns in the flow; ``buffer_ports -outputs -buffer_cell`` buf_4
     - setup +0.058 ns, hold +0.087 ns. Hold repair delayed every port by about 3.5 ns at ss_100C_1v60, so the window ran from 0.485 to 10.639 ns, far past its published end of 12.35 ns; setup repair had sized the 273 output buffers down, 272 of them to clkbuf_1
   * - n2-ends
     - both ends of the window timed from the pin edge (hold from 2.55 ns, setup to 0.30 ns after the next edge); output buffers dont-touch
     - window 2.216 to 12.284 ns: the end missed by 0.066 ns at ``ref_data[9]``, ff_n40C_1v95; setup -0.074 ns at ``u_interp.tap_rdata[1]``, which the flow read at -0.02 ns
   * - n3-targets
     - hold from 2.45 ns, setup to 0.37 ns; the routed repair aims at 0.06 ns for setup and hold
     - stopped in the mend: the hold target of 0.06 ns put more delay on the ports, and the window's setup side fell to -0.080 ns on the flow's timing
   * - n4-split
     - hold from 2.55 ns, setup to 0.37 ns; setup aimed at 0.06 ns and hold at 0.02 ns
     - setup +0.404 ns, hold +0.038 ns; window 2.438 to 12.387 ns (920) and 13.539 ns (840); Liberty figures within 13.4 ps (``trim_skew[55]`` 4.2 ps); whole 920 MS/s run SIGNOFF PASS, and both grades' whole runs then recorded into ``runs/signoff.csv``

The flow's timing of the ports differs from ``make ref-timing``'s on
sign-off's parasitics: on n2-ends the flow read the window's start 0.126 ns
earlier and its end 0.067 ns later. Hold repair leaves the start about
0.13 ns earlier than asked, so the flow asks for it at 2.55 ns.

Sign-off
--------

Both verdicts are **SIGNOFF PASS** at the release bars, with ``record`` and
``goals`` passing, in ``func``, ``shift`` and ``capture`` at all three
corners::

   tical920  period_ns 8.695  setup_slack_ns 0.404  hold_slack_ns 0.038  power_mw 162.54  ir_drop_pct 0.066
   tical     period_ns 9.523  setup_slack_ns 1.185  hold_slack_ns 0.038  power_mw 154.76  ir_drop_pct 0.063
   both      hold_slack_capture_ss/tt/ff_ns 0.319 0.109 0.038  setup_slack_capture_ss_ns 15.902
             clock_slew_ps 132.1  clock_skew_ns 0.722 (sign-off's, all pins, both edges)  utilisation_pct 61.07
             cell_area_um2 817,334  synth_cells 52,372  die 5,919,572 um2
   mutants   920 MS/s 28 of 30, 15 of 20 in control; 840 MS/s 28 of 30, 15 of 20
   bench     twelve runs 40.7 s together (920 MS/s), 42.9 s (840 MS/s); lines 99.51%, branches 98.46%
   memory    tical920 25.4 GiB, 1,739 s; tical 23.7 GiB, 1,750 s; make signoff after the flow 25.4 GiB

The 840 MS/s run notes ``the runs took 43 s in all; over 40 s makes gatesim
and mutants slow``; with a CI run on the same machine the bench read 2 to
3 s more than in the workspace's whole runs (39.9 and 40.5 s).

Own checks
----------

At both grades::

   clock report      insertion 4.391 ns (at most 4.5), skew 0.627 ns (at most 0.7)
   reset paths       840: recovery +4.289 ns, +1.276 ns from the pin; 920: +3.461 ns, +0.448 ns
   reference window  920: 2.438 to 12.387 ns, published 2.60 to 12.35 ns; 840: 2.438 to 13.539 ns,
                     published 2.60 to 13.50 ns; insertion 3.530 to 3.913 ns (ss), 1.320 to 1.464 ns (ff)
   shift crossings   PASS at every corner
   scan_en timing    PASS at ss_100C_1v60 and ff_n40C_1v95, 10,408 SCE and TE pins
   view checks       LEF PASS; Liberty PASS at all three corners (within 13.4 ps at ss_100C_1v60,
                     trim_skew[55] 4.2 ps); views' timing within 50 ps in 9 mode and corner pairs

Once::

   utilization       60.3% placed, 61.0% routed
   scan shift        16 chains, 1,292 shift cycles
   capture cycle     10,323 flops unloaded, 403 unknown and equal to the mask, 0 differing
   four-state reset  PASS on the RTL, the synthesized and the final netlist
   selector strobes  PASS at 24 and 12 lanes
   equivalence       final netlist against the RTL, and through the placed netlist: PASS
   port checks       records identical (IHP reference against the routed netlist); no IHP file in the build

The reset stages' recovery from the reset pin fell from +2.278 to +0.448 ns
at 920 MS/s against release 2.1; the check passes, and the cause was not
traced. The core clock's insertion and skew rose from 4.277 and 0.556 ns to
4.391 and 0.627 ns.

``make checks-bad`` in the workspace on the same layout, with the
parasitics of ``full920``, saw all 16 checks fail on their bad inputs.

Not run
-------

No ECO or metal change was needed; the layout is the flow's. The staging
probe behind the mark's margin (505 samples) was not run again on this RTL.
