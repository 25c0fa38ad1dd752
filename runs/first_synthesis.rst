First synthesis and placement
=============================

The first full synthesis of the RTL at 9.523 ns with the ss_100C_1v60
Liberty, registers kept, gave 49,775 cells before scan, against the plan's
estimate of about 70,000 and the requirement's 80,000. LANES is at the top of
its range, so the planned size is corrected to the measured one, with no
padding and no change of function, and the outline was derived from it (see
the specification, section Floorplan).

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
     - Flops
   * - correction path (``u_corr``)
     - 16,000
     - 7,727
     - 1,409
   * - interpolator lanes (24)
     - 29,000
     - 21,768
     - 2,784
   * - window, staging and adder tree
     - 7,500
     - 7,529
     - 1,622
   * - tap access and interpolator control
     - (in register port)
     - 2,294
     - 1,174
   * - LMS (``u_lms``)
     - 7,000
     - 4,998
     - 1,403
   * - selector (``u_sel``)
     - 2,500
     - 2,452
     - 828
   * - reference front end (``u_reffe``)
     - 2,500
     - 1,128
     - 526
   * - register port (``u_regs``, ``u_regs_port``)
     - 5,000
     - 1,683
     - 489
   * - top level and reset synchronizers
     -
     - 196
     - 6
   * - total
     - about 70,000
     - 49,775
     - 10,241

The correction path and the lanes came out at about half of their estimates,
because the Booth multipliers with carry-save compression map into fewer and
larger cells than the estimate assumed. The flop count is a third above the
plan's 7,500, mostly in the pick fields delayed alongside the comparison
pipeline and the lane tap registers.

Placement at 55% starting utilization reached 60.3% with taps, and gave at
ss_100C_1v60 with ideal clocks, scan flops, clock gates, 5% derate (10% on
the SRAM, which has only a typical view) and the specification's
uncertainty:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - ``func``
     - -0.40
     - -0.63
     - +0.27
   * - ``shift``
     - +5.99
     - 0
     - +0.57

This meets the bound of 5% of the period (-0.48 ns) that the plan set for
placed timing. The worst path is a 32-bit add of the adder tree between
levels 2 and 3, with 1.2 ns of wire between branches in different columns.
About 40 slew and 6 capacitance misses remained on long nets around the
macros. Figures on the SRAM paths rest on its typical-only view and are
estimates.
