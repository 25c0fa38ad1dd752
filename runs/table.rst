Runs
====

WNS and TNS are setup at ss_100C_1v60 and hold is the worst of both corners, in ns. Up to global routing
they are the flow's own timing on estimated wires. From f3-route-3 on, the routed figures are the sign-off
command's (``slack`` on the final DEF, extracted with the kit's rules). Overflow is global routing's count
of gcells over capacity. DRC count is the router's checker on the routed design. Area is the design area
of the stage, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - f2-place-1
     - place
     - -0.40
     - -0.63
     - 0.27
     - not run
     - not run
     - 3,488,636
   * - f2-place-2
     - place
     - -1.30
     - -5.22
     - 0.27
     - not run
     - not run
     - not read
   * - f2-place-3
     - place
     - 0.12
     - 0.00
     - 0.22
     - not run
     - not run
     - 3,477,355
   * - f2-place-4
     - place
     - 0.33
     - 0.00
     - 0.22
     - not run
     - not run
     - 3,488,107
   * - f2-cts-1
     - cts
     - 0.02
     - 0.00
     - 0.10
     - not run
     - not run
     - 3,499,857
   * - f2-route-1
     - global route
     - not read
     - not read
     - not read
     - 18,881
     - not run
     - 3,499,857
   * - f2-route-2
     - global route
     - -0.31
     - -0.61
     - 0.04
     - 0 (57,590 after repair)
     - not run
     - 3,483,522
   * - f3-route-1
     - global route
     - -0.37
     - -1.73
     - 0.03
     - 0 (37,913 after repair)
     - not run
     - 3,486,463
   * - f3-route-2
     - global route
     - -0.11
     - -0.11
     - 0.10
     - 0
     - not run
     - not read
   * - f3-route-3
     - GDS
     - -0.019
     - -0.029
     - 0.075
     - 0
     - 0
     - 3,503,475
   * - f3-route-4
     - GDS
     - +0.085
     - 0.00
     - 0.075
     - 0
     - 0
     - not read
   * - f3-route-5
     - GDS, whole sign-off run
     - +0.064
     - 0.00
     - 0.078
     - 0
     - 0
     - 3,511,341
   * - f3-route-6
     - GDS (reverted)
     - +0.34 (flow)
     - 0.00
     - 0.08 (flow)
     - 0
     - 0
     - not read
   * - f3-exp-1
     - GDS (trial, not kept)
     - +0.32 (flow)
     - 0.00
     - -0.031 (flow)
     - 0
     - 0
     - not read
   * - f3-route-7
     - GDS, whole sign-off run full2
     - +0.286
     - 0.00
     - 0.065
     - 0
     - 0
     - 3,497,657
   * - f3-route-8
     - global route (reverted)
     - -1.35
     - -11.75
     - 0.04
     - 0
     - not run
     - not read
   * - f3-route-9
     - GDS, whole sign-off runs full3, release1 and release2 (SIGNOFF PASS)
     - +0.286
     - 0.00
     - 0.065
     - 0
     - 0
     - 3,497,758
   * - f4-gates
     - GDS, whole sign-off run full4 (failed: clocks); RTL clock gates, reset trunks (commit 5dc2856)
     - +0.473
     - 0.00
     - 0.046
     - not read
     - 0
     - 3,500,082
   * - f5-aim
     - GDS (trial): gated branches at 0.2 ns; clocks passed, electrical failed on 12 pins
     - +0.700
     - 0.00
     - 0.046
     - not read
     - not run
     - 3,502,273
   * - f5-buffers
     - ECO (reverted): gated branches of buffers only; insertion 4.665 ns, ECO setup +0.04 ns (flow)
     - +0.04 (flow)
     - 0.00
     - 0.038 (flow)
     - not read
     - not run
     - 3,502,930
   * - f5-mend
     - GDS, whole sign-off runs full5, release-1.0 and release-1.1 (SIGNOFF PASS); mend in up to six passes (commit f6d21ba)
     - +0.699
     - 0.00
     - 0.046
     - not read
     - 0
     - 3,502,315
   * - eco1
     - ECO 1 on f5-mend's routed database, GDS, whole sign-off runs eco1 and release-1.2 of ``signoff/tical-eco1.toml`` (SIGNOFF PASS); 198 cells added, capture timed (commit 41f1d07)
     - +0.699
     - 0.00
     - 0.046
     - not run (incremental routes of the ECO's nets)
     - 0
     - 3,504,226
   * - g1-before
     - eco (stopped in the mend); release 1.2's source at 115 MHz (``runs/g1-before.rst``)
     - +0.244 (flow)
     - 0.00
     - 0.051 (flow)
     - not read
     - not run
     - 3,473,289 (placed)
   * - g2-trees to g5-global
     - global routing to the routed repair (stopped); tree balance, margins, mouths, estimates (``runs/g2-closure.rst``)
     - +0.418 to -2.90
     - not read
     - not read
     - not read
     - not run
     - not read
   * - g6-density
     - GDS, whole sign-off runs at both grades (failed: electrical, 3 pins)
     - +0.457 (920), +1.285 (840)
     - 0.00
     - 0.084
     - not read
     - 0
     - not read
   * - g7 to g9
     - GDS; inner tree branches, OpenROAD's limits in the mend (g9: insertion 4.779 ns, skew 0.703 ns)
     - +0.165 to -0.029 (flow)
     - not read
     - 0.058 (flow)
     - not read
     - not run
     - not read
   * - g10-calls
     - GDS, whole sign-off runs at both grades (failed: clocks, electrical)
     - +0.257 (920), +1.085 (840)
     - 0.00
     - 0.049
     - not read
     - 0
     - not read
   * - g12-release
     - GDS; sign-off's parasitics, slack, power, routing, size, electrical and clocks at both grades (passed); the layout of release 2.0 (commit 172dd07)
     - +0.428 (920), +1.256 (840)
     - 0.00
     - 0.088
     - not read
     - 0
     - not read
   * - release-2.0
     - GDS, views and own checks, whole sign-off runs of both grades at the release bars (SIGNOFF PASS), fresh clone of commit 172dd07 (``runs/release-2.0.rst``)
     - +0.428 (920), +1.256 (840)
     - 0.00
     - 0.088
     - not read
     - 0
     - not read
   * - release-2.0.1
     - GDS, views and own checks with the capture cycle, whole sign-off runs of both grades one after the other at the release bars (SIGNOFF PASS), fresh clone of commit f067632; layout and views byte for byte those of release-2.0 (``runs/release-2.0.1.rst``)
     - +0.428 (920), +1.256 (840)
     - 0.00
     - 0.088
     - not read
     - 0
     - not read
   * - m1-mend
     - the mended RTL (release 2.1) through the release 2.0.1 flow, GDS; ``--only parasitics,slack,electrical`` (``runs/release-2.1.rst``)
     - -0.184
     - -0.18
     - 0.067
     - not read
     - 0
     - not read
   * - m2-copies
     - m1-mend, clock copies halfway to far loads
     - -0.165
     - -0.17
     - 0.067
     - not read
     - 0
     - not read
   * - m3-buffers
     - m1-mend, a clock buffer halfway to far loads and a routed repair round after the mend
     - +0.205
     - 0.00
     - 0.067
     - not read
     - 0
     - not read
   * - m4-chains
     - m3-buffers, hold in the repair round's condition, the FIFO clear's synchronizer kept together; whole run: goals failed on the die area (5,923,200 um2)
     - +0.033
     - 0.00
     - 0.043
     - not read
     - 0
     - 818,540
   * - m5-die
     - m4-chains with the die held within 5,920,000 um2 and clock buffers only beyond 1 mm; whole run (record updated from it)
     - +0.452
     - 0.00
     - 0.084
     - not read
     - 0
     - 826,637
   * - release-2.1
     - GDS, views and own checks, whole sign-off runs of both grades at the release bars (SIGNOFF PASS), fresh clone of commit e9a0937; own checks ref-timing and view-checks failed at both grades (``runs/release-2.1.rst``)
     - +0.452 (920), +1.280 (840)
     - 0.00
     - 0.084
     - not read
     - 0
     - not read
   * - n1-window
     - the release 2.2 RTL; ``ref_*`` hold timed from the ``clk_ref`` pin edge at 2.5 ns; outputs buffered with buf_4; ``--only parasitics,slack,electrical`` (``runs/release-2.2.rst``)
     - +0.058
     - 0.00
     - 0.087
     - not read
     - 0
     - not read
   * - n2-ends
     - both ends of the reference window timed from the pin edge; output buffers dont-touch; ``--only parasitics,slack,electrical``
     - -0.074
     - -0.07
     - 0.033
     - not read
     - 0
     - not read
   * - n3-targets
     - the window asked from 2.45 to 0.37 ns after the next edge; routed repair aimed at 0.06 ns for setup and hold; stopped in the ECO stage (flow: -0.080 ns)
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
   * - n4-split
     - the window asked from 2.55 ns; routed repair aimed at 0.06 ns for setup and 0.02 ns for hold; whole runs ``full920`` and ``full840`` (SIGNOFF PASS, recorded into ``runs/signoff.csv``)
     - +0.404 (920), +1.185 (840)
     - 0.00
     - 0.038
     - not read
     - 0
     - 817,334
   * - release-2.2
     - GDS, views and own checks, whole sign-off runs of both grades at the release bars (SIGNOFF PASS), fresh clone of commit 6f41238; every own check passed (``runs/release-2.2.rst``)
     - +0.404 (920), +1.185 (840)
     - 0.00
     - 0.038
     - not read
     - 0
     - 817,334

From f4-gates on, global routing's overflow count was not read from its log, which prints none; its
congestion report after repair lists 1,310 (f4-gates) and 1,423 (f5-mend) gcell edges over the adjusted
capacity, against 1,236 for f3-route-9, and detailed routing ended with 0 violations in each. The
f5-aim figures are those of a ``--only clocks,electrical,slack`` run, and f5-buffers' those of the
flow's ECO stage and ``make clock-report``. Records: ``runs/full4.rst`` and ``runs/full5.rst``.
The eco1 row's hold is the worst of all three modes at ff_n40C_1v95; its
area adds the 1,911 um2 by which sign-off's cell area grew to f5-mend's. Record: ``runs/eco1.rst``.
From g1 on, the rows are release 2.0's (``runs/g1-before.rst``, ``runs/g2-closure.rst`` and
``runs/release-2.0.rst``), release 2.0.1's (``runs/release-2.0.1.rst``), from m1-mend on release 2.1's (``runs/release-2.1.rst``) and from n1-window on release 2.2's (``runs/release-2.2.rst``); "flow" marks the flow's own timing, the rest is sign-off's at 920 MS/s
unless a grade is named, and hold is the worst of all three modes at ff_n40C_1v95.
