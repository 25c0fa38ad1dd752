Release sign-off run release1
=============================

``signoff run signoff/tical.toml --release`` at commit 5c849e6, on the same final DEF as run
``full3`` (layout of run f3-route-9, sha256 555fe497...) and its GDS, now written without time
stamps in its header (sha256 503974b4...). Both modes (``func``, ``shift``), the three corners.
The release bars allow nothing to stay open. Verdict: **SIGNOFF PASS**, release: true. 30 checks
pass, ``record`` among them: the run's main figures lie within 2% of ``runs/signoff.csv``, written by
``full3``. N/A: frozen, rebuilt, levels and faults (nothing of theirs is configured). The run took
30 minutes; drc, the longest check, ended at 1,770 s.

Every figure equals that of ``full3`` (``runs/full3.rst``)::

   verdict PASS   release true
   setup_slack_ns 0.2861   hold_slack_ns 0.064741   period_ns 9.523
   synth_cells 49926   cell_area_um2 7.7592e+05   core_area_um2 5.7892e+06   die_area_um2 5.9136e+06
   wire_length_um 4.4152e+06   power_mw 147.87
   timed_endpoints 44935   exceptions 19   excepted_endpoints 684   max_delays_ns 9.523

An earlier run at the release bars, on the GDS of commit c7832f4 (whose header held write times),
passed with 30 checks as well.
