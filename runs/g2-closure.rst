Runs g2 to g12: closing 115 MHz on one layout
=============================================

Each run builds the whole flow at ``GRADE=920`` from commit 745ff47's source
with the change named, at 8 threads. Setup is at ss_100C_1v60 on the flow's
own timing (the route stage's extraction, then the routed repair), hold at
ff_n40C_1v95, and "slew pins" counts the pins over the 0.5 ns limit after
detailed routing, before the routed repair. Run g1-before (``runs/g1-before.rst``)
found the cause: the routed design's slew misses at the crowded macro channel
mouths, which the routed repair could mend only by giving up setup.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup (ns)
     - Slew pins
     - Outcome
   * - g2-trees
     - the reference and register port trees balanced to the core tree at their pins
     - +0.418
     - 321
     - the routed repair took 32 rounds, setup fell to +0.082, and the mend was still at 31 pins in its second pass after 35 minutes; stopped
   * - g3-margin
     - g2, and 20% of each slew and load limit kept in hand at placement and after the tree
     - +0.216
     - 296
     - the routed repair kept +0.029 with 136 pins after five rounds; stopped
   * - g4-mouths
     - g3, and the band across each channel mouth closed to placement (a soft blockage; a blockage of 40% maximum density read the same)
     - -2.90 at placement
     - not routed
     - the window positions and tap reads lost their short paths across the mouths (window ``move`` to positions -2.90 ns, tap reads -2.42 ns); given up at placement
   * - g5-wires
     - g3, and the placement estimate's wire capacitance scaled by 1.3, as the extraction read on routed nets of 20 to 2,000 um
     - -2.11 on global routes
     - not routed
     - 15,774 repair buffers (12,658 in g3), and a full adder of the tree driving 0.378 pF round a mouth on global routes; the route stage stopped at its floor
   * - g5-global
     - g3, and slew and load repaired on global routes
     - not reached
     - not routed
     - 2,480 slew misses on global routes took 2,713 buffers, and global routing then failed with congestion (GRT-0116, 553 nets to cross 326 tracks beside the W0 north macro); as a run of release 1.0 found
   * - g3-capture
     - g3, with the capture stage
     - +0.274
     - 115
     - the routed repair's first round ended at -1.879 ns and was taken back, the second kept +0.254 with 77 pins; stopped after 8 minutes for g6
   * - g6-density
     - g3-capture, with the placement density target at 0.5 in place of 0.62
     - +0.318
     - 46
     - the routed repair kept +0.318 and the mend cleared every pin in one pass (+0.287 ns, hold +0.082 ns); the release's flow

The nets over the limit in g3 were detours, not long nets: their routed length
was two to five times their half perimeter (47 um routed as 316, 160 as 754,
227 as 1,119), all near the channel mouths, where the band holds 80 to 85% of
cells after repair against 30 to 40% in the lanes beside them, in release 1.1
as here. Closing the mouths pushed the short paths that must cross them out
of reach (g4). Heavier estimates bought more buffers than room (g5-wires), and
repair on global routes more buffers than tracks (g5-global). A lower density
target for the whole placement spreads the band, and the routed design then
detours little: at 0.5 the mouths still read 60 to 80% at placement, but the
lanes and the tree around them are less packed, and the routed slew misses fell
from 115 to 46.

The capture stage added 72 to 85 hold buffers in these runs and took hold in
``capture`` at ff_n40C_1v95 from -0.21 to -0.24 ns on the placement estimate to
+0.100 ns, with ``func`` setup unchanged. On g6's routed layout with the flow's
extraction, ``capture`` met hold by +0.369 ns at ss_100C_1v60 and +0.018 ns at
ff_n40C_1v95, where the worst ends are the register port's input registers
(``u_regs_port.port_wdata``), as in ``func``.

Run g6-density was repeated in the checkout's own build folder (final DEF
sha256 4ffdb56d..., the same as the trial's) and signed off at both grades
(``signoff run --record``, commit 40a985e with the run's flow). Every check passed
but ``electrical``: 3 pins over the 0.5 ns slew limit at ss_100C_1v60 in every
mode (``load_slew34120/A`` 0.5109 ns, ``load_slew34119/A`` 0.5108 ns,
``rebuffer6606/A``). Setup was +0.457 ns at 920 MS/s and +1.285 ns at 840 MS/s,
hold +0.084 ns, power 162.1 mW at 920 MS/s and 154.4 mW at 840 MS/s, and the
mutants 26 of 30 at 920 MS/s and 27 of 30 at 840 MS/s (17 of 20 in control at
both). The router's own timer read 0.118 ns at ``load_slew34120/A`` on sign-off's
parasitics, where OpenROAD, which sign-off runs, read 0.511 ns: the two tools
reduce the long net's wire differently, and the mend had followed the router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup (ns)
     - Slew pins
     - Outcome
   * - g7-branches
     - g6, with the reviews' cases 34 and 35: only the inner branch of ``clk_ref`` and ``clk_reg`` is delayed, by the worse corner's gap and never past the core tree; the mend takes its pins from an OpenROAD session on the routed DEF and extraction
     - +0.428
     - 129
     - branches of 258 and 53 flip-flops, 9 and 7 buffers, gaps to the core tree 0.065/0.129 ns and 0.123/0.095 ns (ss/ff); the capture stage added 104 hold buffers; the mend passes read 27, 13, 12, 4, 4 and 4 pins over a limit: the last four were on drivers at their largest size (a clkbuf_16 driving 2 mm to one load)
   * - g8-repeaters
     - g7, and a driver at its largest size gets a repeater for its far loads
     - +0.428
     - 129
     - 25, 11, 6, 6, 12 and 1 pins over a limit in six passes (one scan input at 0.509 ns), setup +0.165 ns on the flow's timing
   * - g9-passes
     - g8, with up to ten mend passes
     - +0.428
     - 129
     - 0 pins over after nine passes, setup -0.029 ns on the flow's timing; the core tree's latest clock pin read 4.779 ns and its skew 0.703 ns (``make clock-report``), over the 4.5 and 0.7 ns targets: built in one call with the gated branches, the inner branches had slowed the core tree; sign-off's ``electrical`` and ``slack`` passed on this layout (the run was stopped after them)
   * - g10-calls
     - g9, the inner branches in a tree-building call of their own, and a mend margin of 5% on sign-off's timer
     - +0.333
     - not counted
     - insertion 4.280 ns, skew 0.467 ns; the mend stopped after one pass with no pin over a limit. Whole sign-off runs at both grades (``--record``): every check passed but ``electrical`` (``rebuffer31779/A`` 0.5019 ns, which the flow's extraction read at 0.4735 ns) and ``clocks``: sign-off holds a clock's port registers within 0.5 ns of its mean arrival, and with only the inner branch delayed the ``clk_ref`` port registers stood 1.168 ns before it at ss_100C_1v60 (0.661 ns at tt_025C_1v80). Setup +0.257 ns (920 MS/s) and +1.085 ns (840 MS/s), hold +0.049 ns, power 162.4 and 154.6 mW
   * - g11-margin
     - g10, the mend stopping only with no pin within its margin
     - +0.333
     - not counted
     - sign-off's ``electrical`` (``--only parasitics,electrical,slack``) still read 0.5019 ns at ``rebuffer31779/A``, which lay 0.1 ps under the 5% margin on the flow's extraction
   * - g12-release
     - g11, a mend margin of 10%, and the whole reference and register port trees delayed at their pins again, with the corner-aware count of g7
     - see ``runs/release-2.0.rst``
     -
     - the release's flow
