Whole sign-off run full3
========================

``signoff run signoff/tical.toml --record`` on the layout of run f3-route-9, at commit 8a0e95c
(RTL of the freeze commit 3d3149e, unchanged since e30baf9), both modes (``func``, ``shift``) and
the three corners. Verdict: **SIGNOFF PASS**. 29 checks pass. N/A: frozen, rebuilt, levels and
faults (nothing of theirs is configured), and record (figures written to ``runs/signoff.csv``). The
run took 34 minutes, beside an equivalence run of the project's own on six other cores; drc, the
longest check, ended at 2,008 s.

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
   * - electrical
     - pass, 19 items: no pin over a slew, load or fanout limit in either mode at any corner
   * - placement, macros, grid, antenna, routing
     - pass; 0 router violations
   * - power, ir
     - pass; 147.9 mW, static drop 0.063% (1.13 mV), with ideal supplies on the met5 pin shapes
   * - drc, lvs
     - pass; the SRAM is a black box in both, and density was not checked

Figures (report.json)
---------------------

::

   verdict PASS
   setup_slack_ns 0.286105   hold_slack_ns 0.064741   period_ns 9.523
   setup_slack_func_ss_100C_1v60_ns 0.286105   hold_slack_func_ff_n40C_1v95_ns 0.086667
   setup_slack_shift_ss_100C_1v60_ns 5.919912  hold_slack_shift_ff_n40C_1v95_ns 0.064741
   clock_arrival_clk_core_func_ss_100C_1v60_ns 3.5551
   synth_cells 49926   logic_cells 49760   registers 10253
   cell_area_um2 775915   core_area_um2 5.78916e+06   die_area_um2 5.91355e+06   utilisation_pct 60.42
   wire_length_um 4415219   vias 611974   router_violations 0   drc_violations 0
   power_mw 147.87 (macros 70.79, clock 18.15)   ir_drop_pct 0.0628
   lines_percent 99.75   branches_percent 98.72   mutants_percent 86.67   control_mutants_percent 75.0

Worst paths (slack items)
-------------------------

::

   setup/func/ss_100C_1v60      0.2861 ns   rst_ref_n to u_reffe.u_clear_live_sync.meta/D
   recovery/func/ss_100C_1v60   0.47842 ns  u_rst_core_sync.sync/Q to u_interp.gen_tap[8].u_rst_stage.sync/RESET_B
   removal/func/ss_100C_1v60    0.34731 ns  u_interp.gen_tap[2].u_rst_stage.sync/Q to u_interp.gen_tap[2].enable
   output_setup/func/ss_100C_1v60  2.498 ns  u_corr.gen_channel[3].out_word[7]/Q to cor_data[55]
   hold/func/ff_n40C_1v95       0.08667 ns  u_interp.u_tree.gen_level[1].node[1][24]/Q to u_interp.gen_lane[3].u_lane.sum[24]/SCD
   hold/shift/ff_n40C_1v95      0.06474 ns  scan_in[0] to u_regs_port.port_wdata[31]/SCD (worst hold of the run)

Electrical items (worst of each)
--------------------------------

::

   slew/func/ss_100C_1v60         0 pins over; worst u_interp.gen_tap[9].u_tap_ram.gen_256.u_macro/addr0[3]
                                  0.3156 ns (at most 0.5)
   capacitance/func/ss_100C_1v60  0 pins over; worst u_sel.u_smph_ram.gen_256.u_macro/dout0[17] 12.87 fF
                                  (at most 27.56)
   fanout/func/ss_100C_1v60       0 pins over; worst 1 (at most 4)

The items that were open in ``full2`` (four pins at up to 0.554 ns, and ``gen_tap[10]``
``dout0[16]`` at 40.1 fF) were mended by the ECO stage's last step (run f3-route-9).
