Whole sign-off run full5
========================

``signoff run signoff/tical.toml --record`` on the layout of run f5-mend (commit f6d21ba: the
gated clock branches aimed at 0.2 ns, a maxed tree buffer's loads split by a copy beside it, and
the routed mend in up to six passes), both modes (``func``, ``shift``) and the three corners.
Verdict: **SIGNOFF PASS**. 29 checks pass. N/A: frozen, rebuilt, levels and faults (nothing of
theirs is configured), and record (16 figures written to ``runs/signoff.csv``). drc, the longest
check, ended at 1,834 s. The build folder's layout was made from scratch at that commit and its
final DEF is byte for byte that of the trial folder in which the change was first run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, goals
     - pass (16 of 16 runs; lines 99.75%, branches 98.72%; mutants 90.0% and 80.0%; update loop 4 cycles)
   * - gatesim, equiv, rtl
     - pass; rtl rests on 20,000 random cycles for 1 of 31,826 compare points (``u_sel.pk_base[6]``);
       both compare with ``scan_en`` = 0 and leave the 16 ``scan_out`` bits out
   * - crossings, constrained, exceptions, sdc, corners, parasitics
     - pass
   * - clocks
     - pass, 19 items: worst register clock pin slew at tt_025C_1v80 119.5 ps (at most 150), at
       ``u_interp.u_tree.gen_level[1].gen_node[10].value[5]``; against 178.8 ps in ``full4``
   * - slack
     - pass, 42 items
   * - electrical
     - pass, 19 items: no pin over a slew, load or fanout limit in either mode at any corner
   * - placement, macros, grid, antenna, routing
     - pass; 0 router violations
   * - power, ir
     - pass; 149.1 mW, static drop 0.063% (1.13 mV), with ideal supplies on the met5 pin shapes
   * - drc, lvs
     - pass; the SRAM is a black box in both, and density was not checked

Figures (report.json)
---------------------

::

   verdict PASS
   setup_slack_ns 0.699143   hold_slack_ns 0.046088   period_ns 9.523
   setup_slack_func_ss_100C_1v60_ns 0.699143   hold_slack_func_ff_n40C_1v95_ns 0.053935
   setup_slack_shift_ss_100C_1v60_ns 14.515106 hold_slack_shift_ff_n40C_1v95_ns 0.046088
   clock_arrival_clk_core_func_ss_100C_1v60_ns 3.9371   clock_skew_ns 0.6128   clock_slew_ps 119.5
   synth_cells 50662   logic_cells 50245   registers 10253   placed_cells 76026
   cell_area_um2 780472   core_area_um2 5.79034e+06   die_area_um2 5.91476e+06   utilisation_pct 60.49
   wire_length_um 4450310   vias 632349   router_violations 0   drc_violations 0
   power_mw 149.07 (macros 70.89, clock 18.20)   ir_drop_pct 0.0628
   lines_percent 99.75   branches_percent 98.72   mutants_percent 90.0   control_mutants_percent 80.0

Worst paths (slack items)
-------------------------

::

   setup/func/ss_100C_1v60         0.69914 ns  u_corr.gen_channel[2].gain_oper[9]/Q to u_corr.gen_channel[2].u_mult.sum_row[17]/D
   recovery/func/ss_100C_1v60      2.4209 ns   u_rst_core_sync.sync/Q to u_sel.gen_settle[7].settle_count[3]/RESET_B
   removal/func/ss_100C_1v60       0.30934 ns  u_interp.gen_tap[6].u_rst_stage.sync/Q to u_interp.gen_tap[6].write/RESET_B
   output_setup/func/ss_100C_1v60  2.3443 ns   u_corr.gen_channel[6].out_word[11]/Q to cor_data[107]
   hold/func/ff_n40C_1v95          0.053935 ns adc_data[98] to u_corr.cap_x[98]/D
   setup/shift/ss_100C_1v60        14.515 ns   scan_lockup_33/Q to u_regs_port.reg_rdata[0]/SCD
   hold/shift/ff_n40C_1v95         0.046088 ns scan_in[6] to u_regs_port.port_wdata[15]/SCD (worst hold of the run)

Electrical items (worst of each)
--------------------------------

::

   slew/func/ss_100C_1v60         0 pins over; worst u_interp.gen_tap[5].u_tap_ram.gen_256.u_macro/addr0[0]
                                  0.3306 ns (at most 0.5)
   capacitance/func/ss_100C_1v60  0 pins over; worst u_sel.u_smph_ram.gen_256.u_macro/dout0[21] 13.75 fF
                                  (at most 27.56)
   fanout/func/ss_100C_1v60       0 pins over; worst 1 (at most 4)

Against the runs before
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full3`` (f3-route-9)
     - ``full4`` (f4-gates)
     - ``full5`` (f5-mend)
   * - setup, func, ss_100C_1v60 (ns)
     - +0.286
     - +0.473
     - +0.699
   * - hold, worst of both modes (ns)
     - +0.065
     - +0.046
     - +0.046
   * - recovery, func, ss_100C_1v60 (ns)
     - +0.478
     - +1.803
     - +2.421
   * - register clock pin slew, tt_025C_1v80 (ps)
     - under 150 (figure not recorded)
     - 178.8, 51 pins over
     - 119.5
   * - sign-off ``clock_skew_ns``
     - not recorded
     - 0.686
     - 0.613
   * - core insertion and skew, ``make clock-report`` (ns)
     - 3.889, 0.488
     - 4.102, 0.505
     - 4.296, 0.436
   * - power (mW)
     - 147.9
     - 148.7
     - 149.1

The tighter aim adds levels to the gated branches, which moved the core insertion from 4.102 to
4.296 ns (target 4.5 ns): 0.204 ns of margin is left. The recovery item is no longer the tap
stages' path (+5.05 ns in ``make reset-paths``) but the synchronizer's direct loads.

Not checked here
----------------

This run judged the layout only. The project's own checks were run on the same build:
``make clock-report``, ``reset-paths``, ``utilization``, ``scan-sim``, ``xprop``, ``equiv``
(direct proof of the routed netlist against the RTL, 22 s), ``equiv-chain``, ``port-compare``
(117,583 core cycles and 215 register reads identical), ``shift-crossings``, ``view-checks``,
``port-isolation`` and ``ihp-equiv``, each passing. A release is judged by ``make signoff`` in a fresh
clone, which runs this sign-off at its release bars and all of these checks; release 1.0
(``runs/release-1.0.rst``) rebuilt this layout byte for byte and passed both.
