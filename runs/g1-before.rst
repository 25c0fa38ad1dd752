Run g1-before: release 1.2's source at 115 MHz
==============================================

Release 1.2's source (commit 45bb045, the RTL and flow of release 1.1) was
laid out by the project's flow at the 920 MS/s grade, with the constraints of
commit 745ff47 at ``GRADE=920`` (``clk_core`` 8.695 ns, ``clk_ref`` 12.098 ns),
scan flops, clock gates, OCV and uncertainty in, in ``build/before920``. The
setup classes come from ``make setup-classes`` (``scripts/setup_classes.tcl``)
at ss_100C_1v60, in ``func``, ``shift`` and ``capture``. This is release 2.0's
"before".

Setup by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires, clocks
     - Worst setup (ns)
     - Endpoints under zero
   * - placement, after the flow's repair
     - placement estimate, ideal
     - +0.186 (``func``), +4.870 (``shift``, ``capture``)
     - 0
   * - clock tree, after repair
     - placement estimate, propagated
     - +0.20
     - 0
   * - global routing, before its repair
     - global routes
     - -0.86
     - 30 path groups listed, TNS -7.99
   * - detailed routing
     - the flow's extraction
     - +0.244
     - 0
   * - routed repair and mend
     - the flow's extraction
     - +0.078 after repair, -1.628 in the second mend pass (stopped)
     - not counted

No class misses at placement, and ``shift`` and ``capture`` keep 4.9 ns at
40 ns. The endpoints within 0.4 ns at placement::

   class func clk_core to clk_core u_interp u_interp.gen_lane.u_lane.u_mult.sum_row     5 endpoints, worst 0.186 ns, from u_interp.gen_tap.word
   class func clk_core to clk_core u_interp u_interp.tap_rdata                          1 endpoints, worst 0.320 ns, from u_interp.tap_select
   class func clk_core to clk_core u_interp u_interp.gen_lane.u_lane.u_mult.carry_row   1 endpoints, worst 0.386 ns, from u_interp.gen_tap.word
   class func clk_core to clk_core u_corr   u_corr.gen_channel.u_mult.sum_row           3 endpoints, worst 0.391 ns, from u_corr.gen_channel.gain_oper

On global routes the worst groups were the tap reads into ``tap_rdata``
(-0.858 ns from ``tap_select``, -0.59 ns from the tap words) and the window's
``move`` broadcast into the window positions (-0.697 ns). The route stage's
repair closed both, and the routed design's only endpoints within 0.4 ns were
four adder tree nodes fed by the lane sums (+0.244 to +0.411 ns). The
correction multiplier's class, which binds release 1.2 at sign-off, met with
more than 0.4 ns here.

Cause of the miss
-----------------

The timing closes, but the routed design had 321 pins over the 0.5 ns slew
limit (release 1.1: 121), by up to 0.42 ns, and the routed repair took setup
from +0.244 to +0.078 ns while mending them. Its second mend pass then placed
upsized cells of the adder tree up to 183 um from their aim, since no free
site lay within 60 um, and setup fell to -1.628 ns with 202 pins over a limit.
The run was stopped there.

The misses lie at the macro channel mouths: of the 296 pins of run g3, 52 lie
within x = 1,300 to 1,350 um (the W1 to W0 channel), 31 at 3,400 um (E0 to
E1), 25 at 750 um and 19 at 3,950 um. The band across each mouth is the only
area outside the lane regions near those columns, and placement and repair fill
it to 85% (the lanes beside it hold 30 to 40%) with adder tree nodes (7,540
um2 in the W1 to W0 mouth), window logic (2,575 um2) and repair buffers
(8,531 um2). The router detours round the full vertical tracks there. Of the
117 nets over the limit in run g3, 85 are driven by repair buffers (long nets)
and 23 by small logic cells on short, detoured nets. Release 1.1's placement
shows the same 75 to 85% in the mouths, so the mouths were already the weak
point and the faster clock's extra repair tipped them.

Not checked
-----------

- The before was not signed off: its layout did not reach GDS.
- Capture hold was not timed on this run; release 1.1's record
  (``runs/capture-before.rst``) gives the cause that the flow now fixes.
