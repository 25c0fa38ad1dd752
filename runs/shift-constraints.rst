Shift mode crossings
====================

In ``shift`` the tester drives ``clk_core``, ``clk_ref`` and ``clk_reg`` at 40 ns from one source,
so the paths between them are synchronous. The crossing bounds (one core period with
``-ignore_clock_latency``) and the hold cuts between the clocks, which ``common.sdc`` had applied
in both modes, were moved to the end of ``func.sdc``, so that ``shift`` times the chains'
changes of clock through their lockup latches for setup and for hold. The reset exceptions moved
with them, since ``shift`` holds the reset pins at 1. All runs below are on the layout of run
``full3`` (DEF sha256 555fe497...) with the parasitics of its sign-off run.

Cause
-----

With the exceptions moved, ``signoff run signoff/tical.toml --only timing`` failed hold in
``shift`` at every corner::

   fail hold/shift/ss_100C_1v60 | -0.91653 ns (at least 0), u_reffe.u_fifo.wr_gray[2]$_DFFE_PP0P_/Q
        to u_reffe.u_fifo.u_wr_gray_sync.meta[2]$_DFF_PP0_/D; 77 of 21432 endpoints miss, by 41.87 ns in all
   fail hold/shift/tt_025C_1v80 | -0.61355 ns (at least 0), ...; 80 of 21432 endpoints miss
   fail hold/shift/ff_n40C_1v95 | -0.45844 ns (at least 0), ...; 81 of 21432 endpoints miss

Every missing endpoint at ss_100C_1v60 is the D pin of a functional crossing's receiver: the FIFO
read register ``u_reffe.u_fifo.rd_data`` (28), ``u_regs.wdata`` (30), ``u_regs.addr`` (14), the write
pointer's synchronizer ``u_wr_gray_sync.meta`` (4) and ``u_regs.u_req_sync.meta`` (1). At these
registers the core clock arrives about 1.8 ns after the reference and register port clocks at
ss_100C_1v60 (3.65 ns against 1.89 ns at the write pointer), which breaks hold on these paths. The Liberty's D setup and hold checks of ``sdfxtp``, ``sdfrtp`` and ``sedfxtp`` have no
``when`` condition on ``SCE``, so the timer checks them with ``scan_en`` held at 1, although the
flops then load ``SCD`` and the D pins capture nothing.

Fix
---

``shift.sdc`` cuts hold, and keeps setup at the shift period, on paths from another clock into
the D and DE pins of the edge-triggered registers of ``clk_core``, ``clk_ref`` and ``clk_reg``
(four ``set_false_path -hold``, one for each pair of clocks that has such paths). The paths through
the lockup latches end on ``SCD`` and stay timed for setup and hold. ``constraints/ihp/`` takes the
same arrangement.

``make shift-crossings`` (``scripts/shift_crossings.tcl``, one session a corner) reports the worst
path of each kind between every ordered pair of clocks, once over all paths and once through the
lockup latches. It fails on a missing or unparsed report, on negative slack, and where no chain's
change of clock is timed for hold.

Results
-------

Worst crossing between the three clocks in ``shift``, in ns. Before is the SDC of commit 7600241,
moved is that SDC with the exceptions moved to ``func`` alone, and landed adds the hold cut above
(commit 54ca7f3).

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Before
     - Moved
     - Landed
   * - ss_100C_1v60
     - setup
     - 5.920 (against 9.523)
     - 14.415
     - 14.415
   * - ss_100C_1v60
     - hold
     - not timed
     - -0.917
     - 18.739
   * - ff_n40C_1v95
     - setup
     - 8.383 (against 9.523)
     - 17.885
     - 17.885
   * - ff_n40C_1v95
     - hold
     - not timed
     - -0.459
     - 19.461
   * - tt_025C_1v80
     - setup
     - 7.715 (against 9.523)
     - 16.885
     - 16.885
   * - tt_025C_1v80
     - hold
     - not timed
     - -0.614
     - 19.227

.. list-table::
   :header-rows: 1

   * - Figure
     - Start point
     - End point
   * - before, setup, ss
     - ``u_reffe.u_fifo.mem[3][28]`` (``clk_ref``)
     - ``u_reffe.u_fifo.rd_data[28]``/D (``clk_core``)
   * - before, setup, ff
     - ``scan_lockup_31`` (``clk_core``)
     - ``u_regs_port.reg_rdata[2]``/SCD (``clk_reg``)
   * - moved and landed, setup, ss and ff
     - ``scan_lockup_31`` (``clk_core``)
     - ``u_regs_port.reg_rdata[2]``/SCD (``clk_reg``)
   * - moved, hold, ss and ff
     - ``u_reffe.u_fifo.wr_gray[2]`` (``clk_ref``)
     - ``u_reffe.u_fifo.u_wr_gray_sync.meta[2]``/D (``clk_core``)
   * - landed, hold, ss and ff
     - ``scan_lockup_0`` (``clk_reg``)
     - ``u_corr.cap_x[1]``/SCD (``clk_core``)

Through the lockup latches the worst hold is 18.74 ns at ss_100C_1v60 and 19.46 ns at
ff_n40C_1v95, since each latch passes its data half a period after the launching edge.
``clk_ref`` and ``clk_reg`` have no path between them.

The sign-off timing group with the landed constraints passed (``--only timing``, verdict
PARTIAL by design)::

   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   setup_slack_shift_ss_100C_1v60_ns 14.416582   hold_slack_shift_ff_n40C_1v95_ns 0.064741
   exceptions=23 excepted_endpoints=492

The worst hold in ``shift`` is now ``scan_in[0]`` to ``u_regs_port.port_wdata[31]``/SCD, as in
``full3``. The excepted endpoints rise from 372, with the exceptions only moved, to 492.

The check was seen to fail. On the SDC of commit 7600241 it ends with
``shift crossings: FAIL, no scan chain crossing between clocks is timed for hold at
ss_100C_1v60``, and ``make shift-crossings-bad`` gives that line on the working constraints with
hold cut between every pair of clocks. Without parasitics it ends with ``shift crossings: FAIL,
CROSSING_SPEF names no readable file``, and on the moved exceptions alone with ``shift crossings:
FAIL, 2 worst paths between clocks with negative slack`` at each corner.

Not checked
-----------

- The sign-off crossings check was not run in these runs; it passes in the whole run ``full4``.
  The ``[[crossing]]`` entries are unchanged.
- Scan capture (``scan_mode`` 1, ``scan_en`` 0) is no mode of the design. With all three clocks
  from one tester source, the functional crossings above would miss hold by up to 0.92 ns there.
- The skew between the three clock pins at the tester is not modelled. The lockup latches leave
  over 18 ns of hold margin on the chains' changes of clock.
- ``constraints/ihp/shift.sdc`` is read by no tool, because the IHP reference is a synthesis
  without scan.
- Paths that touch the SRAM rest on its typical view and are estimates.
