Whole sign-off run full2
========================

``signoff run signoff/tical.toml --record`` on the layout of run f3-route-7, at commit 50dcbb0 (flow
and constraints; RTL of commit e30baf9), both modes (``func``, ``shift``) and the three corners.
Verdict: **SIGNOFF OPEN** (not signed off). 28 checks pass and ``electrical`` is open, as listed
in ``signoff/pending``. N/A: frozen, rebuilt, levels and faults (nothing of theirs is configured),
and record (figures written to ``runs/signoff.csv``). The run took about 26 minutes; drc took most
of it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants
     - pass (16 of 16 runs; lines 99.75%, branches 98.72%; mutants 86.7% and 75.0%)
   * - gatesim, equiv, rtl
     - pass; rtl rests on 20,000 random cycles for 2 of 31,829 compare points (``u_sel.pk_base[5]``, ``[6]``)
   * - crossings, constrained, exceptions, sdc, clocks, corners, parasitics
     - pass
   * - slack
     - pass, 42 items
   * - placement, macros, grid, antenna, routing
     - pass; 0 router violations
   * - power, ir
     - pass; 147.9 mW, static drop 0.063% (1.13 mV), with ideal supplies on the met5 pin shapes
   * - drc, lvs
     - pass; the SRAM is a black box in both, and density was not checked
   * - electrical
     - open: 11 of 19 items pass

Figures (report.json)
---------------------

::

   verdict OPEN
   setup_slack_ns 0.286045   hold_slack_ns 0.0651   period_ns 9.523
   setup_slack_func_ss_100C_1v60_ns 0.286045   hold_slack_func_ff_n40C_1v95_ns 0.086649
   setup_slack_shift_ss_100C_1v60_ns 5.919911  hold_slack_shift_ff_n40C_1v95_ns 0.0651
   clock_arrival_clk_core_func_ss_100C_1v60_ns 3.5549
   synth_cells 49926   logic_cells 49760   registers 10253
   cell_area_um2 775814   core_area_um2 5.78916e+06   die_area_um2 5.91355e+06
   wire_length_um 4416820   vias 612046   router_violations 0   drc_violations 0
   power_mw 147.87 (macros 70.80, clock 18.15)   ir_drop_pct 0.0628
   lines_percent 99.75   branches_percent 98.72   mutants_percent 86.67   control_mutants_percent 75.0

Worst paths (slack items)
-------------------------

::

   setup/func/ss_100C_1v60      0.28604 ns  rst_ref_n to u_reffe.u_clear_live_sync.meta/D
   recovery/func/ss_100C_1v60   0.47634 ns  u_rst_core_sync.sync/Q to u_interp.gen_tap[8].u_rst_stage.sync/RESET_B
   removal/func/ss_100C_1v60    0.3473 ns   u_interp.gen_tap[2].u_rst_stage.sync/Q to u_interp.gen_tap[2].enable
   output_setup/func/ss_100C_1v60  2.4995 ns  u_corr.gen_channel[3].out_word[7]/Q to cor_data[55]
   hold/shift/ff_n40C_1v95      0.0651 ns (worst hold of the run)

Failing items
-------------

::

   slew/func/ss_100C_1v60         4 pins over; worst ANTENNA_47/DIODE 0.554 ns (at most 0.5),
                                  ANTENNA_46/DIODE 0.5539 ns (at most 0.5)
   capacitance/func/ss_100C_1v60  1 pins over; worst u_interp.gen_tap[10].u_tap_ram.gen_256.u_macro/dout0[16]
                                  40.11 fF (at most 27.56)
   capacitance/func/tt_025C_1v80  the same pin, 37.92 fF
   capacitance/func/ff_n40C_1v95  the same pin, 34.83 fF
   (and the same four items in mode shift)

Cause of the open items: timing repair before the clock tree put an inverter pair on the read net
of ``gen_tap[10]`` ``dout0[16]``. The pair stands 244 um from the pin. The flow returns read registers
to their pins only where the load is a buffer (run f3-route-8 tried removing inverter pairs too, and
was reverted). The slew items sit on two antenna diodes and their net's loads at 0.554 ns. The
routed repair did not mend them within its rounds.
