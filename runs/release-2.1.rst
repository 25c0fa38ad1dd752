Release run release-2.1
=======================

Release 2.1 mends three faults of release 2.0.1's RTL and lays the mended
RTL out again. ``make signoff`` in a fresh clone of commit e9a0937 with an
empty ``HOME`` rebuilt the layout from the RTL to GDS at ``GRADE=920``, ran
``signoff run signoff/tical920.toml --release`` and then ``signoff run
signoff/tical.toml --release``, wrote the hand-off views and ran the own
checks. It took 71 minutes (4,280 s). Both sign-off runs passed, and the
target ended with exit 2, since two own checks failed at each grade::

   SIGNOFF PASS tical920: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   make signoff: FAIL in ref-timing-920 view-checks-920 ref-timing-840 view-checks-840

The clone lay outside the project's workspace, so ``lock`` reported N/A; CI
and the workspace runs compared the locked copy (``lock`` passed in run
m5-die). A fresh clone of the same commit passed ``.ci/run`` with an empty
``HOME`` in 1,132 s beside the release run, and its final DEF was the
release run's byte for byte (sha256 07321203...).

RTL faults
----------

Runs of release 2.0.1 from the specification found three faults (design
review cases 42 to 44).

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen on release 2.0.1
     - Mend
   * - A reference word 0 whose frame number is two above the last, after an
       ``adc_frame`` 34 cycles after the last or 8 cycles after it, before the
       reference's word 0 of its frame, did not restart the history.
     - ``FIRST_PICK`` kept its value, and valid comparisons interpolated
       indices that were never written (24 lanes: pick 51284, window 8212 to
       8259 over the missing 8258 to 8303).
     - ``rtl/tical_reffe.sv``: a word 0 whose frame index is not the previous
       frame's plus one breaks continuity, restarts the history and starts
       the new base.
   * - At 12 lanes a ``LAG`` above about 80 gave valid comparisons over
       overwritten reference history.
     - 22 to 24 of 25 snapshots wrong at ``LAG`` 100 to 160 (pick 35938: r
       -20007 where the reference gives 14683).
     - ``rtl/tical_staging.sv`` and ``rtl/tical_interp.sv``: a read requested
       505 or more samples behind the head is marked, and a comparison is
       valid only once its B lies above every marked word. The interface
       description gives ``LAG`` 8 to 76 at 12 lanes.
   * - An ``adc_frame`` 13, 15 or 17 cycles after the last put two picks into
       successive cycles, and the newer took the waiting one's place.
     - The block's pick numbers fell one behind the schedule, and a pick was
       never compared.
     - ``rtl/tical_sel.sv``: a queue of two pick words, written on the time
       base as it stands; a pick that finds another waiting has the older one
       written in the next cycle that follows no write.

The new checks fail on release 2.0.1's RTL. The testbench run ``frames``
fails at both periods with 50 errors in Verilator and the simulator::

  ERROR 893563.7 ns: r of pick 17857 (phase 93, base 134695): expected -14993, read 20030
  ERROR 966948.7 ns: FIRST_PICK 10390 kept after adc_frame 34 cycles after the last, so the history did not restart
  ERROR 976458.7 ns: pick 22205, compared in cycle 44625, has its window at 147360, below F0 147476 of the restart in cycle 44612
  ERROR 978603.7 ns: FIRST_PICK 10390 kept after adc_frame 8 cycles after the last, so the history did not restart

``make lanes12`` fails with 119 errors in its history age, frame number jump
and early strobe steps::

  ERROR 1757718.7 ns: LAG 160, ALIGN 0, arrival 4.0: r of pick 5591 (sub-channel 1, phase 95, base 32129): expected -6525, read -9009
  ERROR 2167883.7 ns: adc_frame at cycle 34 of its frame, ALIGN -3000: pick 16495, compared near cycle 227566, is valid with window 94801 to 94848 below F0 94944
  ERROR 2198920.2 ns: adc_frame at cycle 34 of its frame, ALIGN -3000: FIRST_PICK stays at 16374, so no reload followed the restart
  ERROR 2354468.7 ns: strobe 30 cycles after the last: r of pick 21393 (sub-channel 0, phase 16, base 123139): expected -17193, read 1008, the r of pick 21394

The new check at ``LAG`` 160 in ``realign`` (24 lanes, ``ALIGN`` -8192,
``ref_frame`` 4 cycles into the frame) passes on release 2.0.1, and fails
with ``no valid comparison since RUN rose`` on a copy of the mended RTL whose
mark is set 470 samples behind the head.

The first queue of the selector wrote only on the slot's write place. An
``adc_frame`` that takes such a place away left one pick more in the queue
for good, and the 12-lane bench overflowed it after a few strobes. The queue
now writes a waiting pick in the next free cycle.

History depth
-------------

A probe of the staging (not kept) gave the gap between the head and the
older sample of each word read, with the mark at 505:

.. list-table::
   :header-rows: 1

   * - Lanes, ``LAG``, ``ALIGN``, arrival (cycles)
     - Gaps of steady reads
     - Valid comparisons
   * - 24, 160, 0, 2.7
     - up to 495
     - all once the window stands
   * - 24, 160, -8192, 1.5 to 4
     - 501 and 503; marked reads only in the catch-up after a reload
     - all once the window stands
   * - 12, 80, -8192, 2
     - over 505
     - 156 in 5,847 cycles
   * - 12, 76, -8192, 2
     - under 505
     - 1,429 in 5,830 cycles

So the range of ``LAG`` that keeps every steady read unmarked over the whole
``ALIGN`` range and arrival window is 16 to 160 at 24 lanes and up to 76 at
12 lanes, as the interface description gives.

Layout
------

The mended RTL synthesizes to 52,340 cells (release 2.0.1: 51,286), 10,321
registers and 522,391 um2 of cells. It went through release 2.0.1's flow,
then through four changes, each from what the run before left. Figures are
sign-off's at 920 MS/s unless the flow is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - m1-mend
     - none
     - the routed repair left +0.106 ns on the flow's timing, and the mend's first pass -0.176 ns. Sign-off: -0.184 ns at ``u_interp.tap_rdata[17]``, and 0.5069 ns of slew at ``clkbuf_2_0_0_u_interp__1766_/A``, the lone far load of a tap clock branch that the mend's copy beside its driver drove over 1.6 mm (the flow's extraction read the wire at 0.340 pF, OpenROAD's at 0.389 pF)
   * - m2-copies
     - the mend's copy of a clock driver halfway to a far half; rounds of the routed repair after the mend
     - the copy lengthened the driver's input net, whose own mend split that net and took 0.25 ns from ``tap_rdata``'s capture clock. Slew passed; setup -0.165 ns. Sizing alone gained nothing, and the routed repair stopped at -0.123 ns, each further step costing more area than its gain allowed
   * - m3-buffers
     - a clock buffer halfway on the net to a far half, which keeps the driver's input net; the repair rounds price 1% of period at 20% of area (``tools/pnr_hooks.tcl``)
     - the mend left -0.048 ns setup and -0.018 ns hold on the flow's timing, one repair round +0.212 and +0.066 ns. Sign-off: electrical and slack pass, setup +0.205 ns
   * - m4-chains
     - hold in the repair rounds' condition; a reset synchronizer whose reset comes from logic kept together on its chain
     - on m3-buffers' stitching ``u_reffe.u_clear_core_sync.meta`` ended a clock run and fed ``scan_lockup_5`` as well as its second stage (``crossings``); the new placement's mend ended at -0.027 ns hold, and one round gave +0.036 and +0.087 ns. Whole run: every check passed but ``goals`` (die 5,923,200 um2, over 5,920,000) and ``record``
   * - m5-die
     - the floorplan narrows the core a site at a time until the die fits; a clock buffer only for far halves beyond 1 mm
     - core 4,504.32 x 1,286.56 um, die 5,919,572 um2. At 400 um the mend put buffers on five gated branches with far halves of about 0.5 mm and hold fell to -0.947 ns; at 1 mm it split them with copies, and the flow ended at +0.314 ns setup and +0.093 ns hold with no repair round. Whole run at 920 MS/s: every check passed but ``record``, which ``runs/signoff.csv`` then took up; ``tical`` (--only parasitics,slack,electrical,power) passed at 840 MS/s

Run m5-die at 920 MS/s::

   setup +0.452 ns, hold +0.084 ns (ff_n40C_1v95), capture hold +0.404, +0.163 and +0.084 ns (ss, tt, ff)
   power 163.13 mW, IR drop 0.066%, clock pin slew 139.6 ps, clock_skew_ns 0.661, port skew 0.096 ns
   cells 826,637 um2, wire 5,009,445 um, 0 DRC, LVS clean, mutants 28 of 30 and 15 of 20
   peak memory 26.6 GiB in the run's process tree, 1,822 s

The pin that stays nearest a limit is the dont-touch scan flop
``u_interp.gen_tap[5].word[13]``, whose Q net the flow reads at 0.4773 ns,
within the mend's 10% margin; sign-off passes it.

Sign-off
--------

Both verdicts are **SIGNOFF PASS** at the release bars, with ``record`` and
``goals`` passing, in ``func``, ``shift`` and ``capture`` at all three
corners::

   tical920  period_ns 8.695  setup_slack_ns 0.452  hold_slack_ns 0.084  power_mw 163.13  ir_drop_pct 0.066
   tical     period_ns 9.523  setup_slack_ns 1.280  hold_slack_ns 0.084  power_mw 155.30  ir_drop_pct 0.063
   both      hold_slack_capture_ss/tt/ff_ns 0.404 0.163 0.084  setup_slack_capture_ss_ns 15.350
             clock_slew_ps 139.6  clock_skew_ns 0.661 (sign-off's, all pins, both edges)  utilisation_pct 61.23
             cell_area_um2 826,637  synth_cells 52,340  die 5,919,572 um2
   mutants   920 MS/s 28 of 30, 15 of 20 in control; 840 MS/s 28 of 30, 15 of 20
   bench     twelve runs 28.7 s together (920 MS/s), 37.5 s (840 MS/s); lines 99.51%, branches 98.45%
   memory    tical920 23.5 GiB, 1,994 s; tical 26.2 GiB, 1,794 s; make signoff after the flow 26.8 GiB

Own checks
----------

At both grades::

   clock report      insertion 4.277 ns (at most 4.5), skew 0.556 ns (at most 0.7)
   reset paths       840: recovery +4.830 ns, +3.106 ns from the pin; 920: +4.002 ns, +2.278 ns
   reference window  FAIL at both grades (below)
   shift crossings   PASS at every corner
   scan_en timing    PASS at ss_100C_1v60 and ff_n40C_1v95, 10,406 SCE and TE pins
   view checks       LEF PASS; Liberty FAIL at ss_100C_1v60 (below), PASS at tt_025C_1v80 and
                     ff_n40C_1v95; the views' timing check did not run, since make stops the target
                     at the Liberty check

Once::

   utilization       60.3% placed, 61.2% routed
   scan shift        16 chains, 1,294 shift cycles
   capture cycle     10,321 flops unloaded, 410 unknown and equal to the mask, 0 differing
   four-state reset  PASS on the RTL, the synthesized and the final netlist
   equivalence       final netlist against the RTL, and through the placed netlist: PASS
   port checks       records identical (IHP reference against the routed netlist); no IHP file in the build

Failed own checks
-----------------

``make ref-timing`` holds the layout's reference port window, timed from the
``clk_ref`` pin with sign-off's parasitics, to the window that the
integration notes publish. The end of the window holds, and its start does
not::

   clk_ref insertion delay to the port registers: 3.275 to 3.631 ns (ss), 1.247 to 1.383 ns (ff)
   920: may change from 2.776 ns (ss, at ref_frame), must be stable by 12.467 ns (ff, at ref_data[16])
   840: may change from 2.776 ns (ss, at ref_frame), must be stable by 13.619 ns (ff, at ref_data[16])
   published for the converter: from 2.600 ns, stable by 12.350 ns (920) and 13.500 ns (840)

The converter's outputs must so hold 0.176 ns longer after its clock edge
than the integration notes publish. Release 2.0's layout gave 2.584 ns, and
the port tree's insertion at ss_100C_1v60 was 3.33 to 3.69 ns, about 0.06 ns
longer. The published window is the interface's promise and stands; the
release does not meet it, and the layout is to be mended, not the promise.

``make view-checks`` compares each Liberty view's figures with the routed
design's timing, within 30 ps. At ss_100C_1v60 one of 30 misses::

   trim_skew[55]  clk_core clock_to_output_max     4.924    4.955  -30.5ps FAIL

The other 29 figures at that corner and all 60 at the other two pass, and
the LEF check passes. The views' timing check (``view-timing``) did not run.

Hashes
------

The hashes are sha256, first 16 hex digits::

   073212034b775e00  build/flow/final/tical.def
   ee418ae1a130d90f  build/flow/final/tical.gds
   38ef7b7723ff401a  views/tical.lef
   dc690ef1af0e7768  views/tical.v
