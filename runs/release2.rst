Release run release2
====================

``make signoff`` in a fresh clone of commit 66eabf6, on a machine whose build folder had been
lost, with an empty ``HOME``. The target rebuilt ``tical`` from the RTL to GDS and the hand-off
views, ran ``signoff run signoff/tical.toml --release`` and then the project's own checks. It took
80 minutes (4,780 s) and ended with exit 2, because the direct equivalence proof gave no answer.
Everything else passed.

The rebuilt final DEF and GDS equal those of run ``full3`` and ``release1`` byte for byte (sha256
555fe497... and 503974b4...).

Sign-off
--------

Verdict: **SIGNOFF PASS**, release: true, 29 checks. The clone lay outside the project's workspace,
where no locked copy of the limits stands beside it, so ``lock`` reported N/A (nothing compared).
``record`` passed against ``runs/signoff.csv``. Every figure equals that of ``full3``::

   SIGNOFF PASS tical: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   setup_slack_ns 0.286105   hold_slack_ns 0.064741   period_ns 9.523
   synth_cells 49926   registers 10253   utilisation_pct 60.42   router_violations 0
   drc_violations 0   power_mw 147.87   ir_drop_pct 0.0628
   lines_percent 99.75   branches_percent 98.72   mutants_percent 86.7   control_mutants_percent 75.0

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Result
     - Figures
   * - ``clock-report``
     - pass
     - insertion 3.889 ns (at most 4.5), skew 0.488 ns (at most 0.7)
   * - ``utilization``
     - pass
     - 59.7% placed, 60.4% routed
   * - ``scan-sim``
     - pass
     - 16 chains, 1,284 shift cycles
   * - ``xprop``
     - pass
     - RTL, synthesized and final netlists, no control output unknown after reset
   * - ``equiv``
     - **fail**
     - no answer after 2,766 s (``equiv_final`` in ``signoff/pending``)
   * - ``equiv-chain``
     - pass
     - placed netlist against the RTL in 14 s, final against placed in 2 s
   * - ``port-compare``
     - pass
     - records identical over 116,825 core cycles and 199 register reads
   * - ``ref-timing``
     - pass
     - may change from 1.425 ns, stable by 13.069 ns after the ``clk_ref`` pin edge

The failure is the open item of the README. ``make signoff`` now runs every check even when one
before it fails, so this run is the first in which the port comparison and the reference timing ran
after the failed proof.

The most sensitive path
-----------------------

The shared core reset's recovery path to the reset stage of tap macro 8 met by 0.478 ns, as in
``full3``. Its report at ss_100C_1v60 (func) shows why its slack swings between layouts: from the
synchronizer's output the reset passes the scan-mode multiplexer and then 38 buffers in series,
nearly all driving one load, that the repair steps inserted for slew and timing. They take 7.6 ns of
the 9.5 ns period along the strip::

   4.4618 ^ u_rst_core_sync.sync$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
   4.9817 ^ _1492_/X (sky130_fd_sc_hd__mux2_4)
   5.9764 ^ load_slew42579/X (sky130_fd_sc_hd__buf_16)
   7.2062 ^ rebuffer22390/X (sky130_fd_sc_hd__buf_16)
   9.7363 ^ load_slew42539/X (sky130_fd_sc_hd__buf_16)
   12.5609 ^ load_slew42431/X (sky130_fd_sc_hd__buf_12)
   12.5673 ^ u_interp.gen_tap[8].u_rst_stage.sync$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
   0.4784   slack (MET)

A planned distribution of the core reset, a few strong buffers along the strip placed before the
repair steps, would take the path out of their hands. It has not been tried.
