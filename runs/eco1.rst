ECO 1 run
=========

Run ``eco1`` is the ECO stage (``make eco1 eco1-gds``, ``flow/eco1.tcl`` of
commit 41f1d07) on release 1.1's routed database, DEF sha256 9d232f7d..., and
the whole sign-off run of the result,
``signoff run signoff/tical-eco1.toml --record``. The ECO's layout has DEF
sha256 b1290288.... The plan and the reasons for the fix are in
``doc/eco1.rst``, the misses before it in ``runs/capture-before.rst``.

A first trial
-------------

The first version of the stage left the place of the delay cells to the hold
repair. It signed off (SIGNOFF PASS on the layout of commit 43fd47a, 190 cells
added), but the repair had put a delay cell on ``u_regs_port.req_level``'s own
net, ahead of the inverter tree that feeds both ``u_regs.u_req_sync.meta`` and
``scan_out[1]``. The scan output then waited 1.23 ns longer, and became the
worst path of ``shift`` and ``capture`` at ss_100C_1v60 (+14.311 ns against
+14.515 ns)::

   capture ss_100C_1v60  setup    14.2416   14.3112  -69.7ps  FAIL
   view timing: FAIL, capture ss_100C_1v60 setup: views 14.2416 ns, sign-off 14.3112 ns

As a port path it is timed from one reference pin for all three corners in
the views' written constraints, which put it 70 ps under sign-off's figure
and failed ``make view-checks``. Written constraints of one corner each were
tried and read up to 146 ps lower, so they were dropped. The cause was the
cell's place, so the stage now puts the cells at the pins of the endpoints
that miss.

The stage
---------

The stage read the release's database with the parasitics of sign-off's
extraction of it and timed four scenes::

   eco1: before, capture_ff_n40C_1v95 setup 17.839 ns, hold -0.653 ns
   eco1: before, capture_ss_100C_1v60 setup 14.516 ns, hold -1.303 ns
   eco1: before, func_ss_100C_1v60    setup 0.698 ns, hold 0.302 ns
   [INFO RSZ-0026] Removed 1 buffers.
   eco1: 83 endpoints miss hold, 185 delay cells at their pins
   eco1: after the pin cells, capture_ff_n40C_1v95 setup 17.839 ns, hold -0.120 ns
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco1: after repair, capture_ff_n40C_1v95 setup 17.839 ns, hold 0.048 ns
   eco1: after repair, func_ss_100C_1v60    setup 0.698 ns, hold 0.302 ns

The 83 endpoints are those of the six classes of the record before. Each got
two or three ``dlygate4sd3_1`` cells at its pin. One third cell, at an
``rd_data`` bit, put ``func`` setup under the 0.75 ns floor and was taken out,
and the repair closed that pin with a ``dlygate4sd1_1`` and a
``dlygate4sd2_1``. Global routing then put 11 ``buf_1`` cells on new nets
against antenna faults, so sign-off counts 198 cells added. The remaining
0.048 ns of capture hold at ff_n40C_1v95 is the path from ``scan_in[0]``, as in
``shift``, which meets hold and was left alone. Legalization moved no new
cell, and no cell of the release moved.

The stage removed the wires of the 83 nets that it cut and routed them with
the 187 new nets; detailed routing ended with 0 violations after two
iterations (13 after the first). The router also moved the wires of 9
release nets where the new wires pass, among them the core clock leaf
``clknet_leaf_144_clk_core_trunk_3_out`` and the ``scan_en`` branch
``net21141``; a comparison of the nets in the two DEFs found them.

Sign-off
--------

``signoff run signoff/tical-eco1.toml --record`` gave::

   PASS  frozen       6 of 6 items passed, 498 s
   PASS  slack        60 of 60 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  goals        14 of 14 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tical-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Worst hold slack between the clocks in ``capture`` (ns), from the project's
capture timing script with sign-off's parasitics, against the record before:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk_ref`` to ``clk_core``, before
     - -1.303
     - -0.839
     - -0.641
   * - ``clk_ref`` to ``clk_core``, after
     - +0.898
     - +0.285
     - +0.116
   * - ``clk_reg`` to ``clk_core``, before
     - -1.219
     - -0.848
     - -0.653
   * - ``clk_reg`` to ``clk_core``, after
     - +0.908
     - +0.267
     - +0.103
   * - ``clk_core`` to ``clk_ref`` and ``clk_reg``, after
     - +2.305
     - +1.131
     - +0.680

No endpoint is under zero at any corner after the ECO; before it 79, 83 and
83 were.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``full5``)
     - ECO (run ``eco1``)
   * - capture hold, worst, ss / tt / ff (ns)
     - -1.303 / -0.848 / -0.653 (not a mode of the release)
     - +0.296 / +0.113 / +0.046
   * - capture and shift setup, worst, ss (ns)
     - +14.515
     - +14.515
   * - func setup, worst, ss (ns)
     - +0.699
     - +0.699
   * - func setup at ``u_reffe.u_fifo.rd_data`` from ``rd_bin``, ss (ns)
     - +3.024
     - +0.852
   * - func crossing bound at the synchronizers, ss (ns)
     - +7.70
     - +4.39
   * - func and shift hold, worst (ns)
     - +0.054 and +0.046
     - +0.054 and +0.046
   * - core insertion and skew (``make clock-report``, ns)
     - 4.296 and 0.436
     - 4.296 and 0.436
   * - reset stage recovery, from the pin (ns)
     - +5.053, +2.934
     - +5.053, +2.919
   * - reference converter window from the ``clk_ref`` pin (ns)
     - 1.594 to 13.224
     - 1.595 to 13.224
   * - power (mW)
     - 149.07
     - 149.09
   * - cells added, removed, resized, moved
     -
     - 198, 0, 0, 0
   * - nets routed again
     -
     - 279 (83 cut, 187 new, 9 moved by the router)
   * - utilization, routed
     - 60.5%
     - 60.5%
   * - mutants, all and control logic
     - 90.0% and 80.0%
     - 90.0% and 85.0%

The ``func`` cost is on ``rd_data``, whose delay cells lengthen the read
pointer's path by 2.17 ns; it keeps 0.153 ns over the release's worst slack,
which the ECO's goal holds. The crossings' bound of one core period keeps at
least 4.39 ns. Insertion, skew and the clock pin slew (119.5 ps) are
unchanged; the moved clock leaf changed no clock arrival at the reports'
precision. The hand-off views of this layout time within 2.4 ps of sign-off
but for ``func`` setup at tt_025C_1v80 (47.9 ps lower) and ff_n40C_1v95
(16.5 ps) and ``shift`` hold at ss_100C_1v60 (12.4 ps higher), as in release
1.1.

Not checked
-----------

- The 100 ps between the clock pins is a requirement on the chip's test
  clock; the block cannot check it.
- ``scan_en`` is timed by the project's own ``make scan-enable``, not by
  sign-off, since every mode holds it by case analysis.
- No gate-level simulation of a capture cycle was run: sign-off's gate-level
  runs and the scan shift simulation run the functional and shift modes.
- Paths that touch the SRAM rest on its typical view and are estimates.
