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
