Clock tree: trunk, gate copies and balance
==========================================

Each try was one session on the placed database (``build/f2/scratch/cts_try.tcl``), read with
``report_clock_latency`` at ss_100C_1v60, derates included. The last one is ``make cts``.

.. list-table::
   :header-rows: 1

   * - Structure
     - Core latency (ns)
     - Spread (ns)
     - Cause found on the paths
   * - six ``clkbuf_16`` on the trunk, every gate a branch
     - 1.40 to 7.09
     - 5.69
     - trunk 2.6 ns (0.4 ns a stage); the tap macros on leaves of their own
   * - tree built from the port, gates copied by the tree builder
     - 4.59 to 6.23
     - 1.64
     - the tree buffered the trunk again; the window and tree gates span the strip
   * - three ``clkbuf_16``, each gate copied once for each 600 um column
     - 3.47 to 6.78
     - 3.31
     - port driver and long segments 0.5 to 0.7 ns each; ``sdlclkp_1`` 0.65 ns; gated branches not balanced
   * - four ``clkinv_16``, ``sdlclkp_4``, strong clock cells only
     - 2.41 to 4.98
     - 2.57
     - gated branches built in the same call are not balanced against the core tree
   * - the same, branches below the gates built first
     - 4.18 to 4.82
     - 0.64
     - (final)

The SRAM clock pins come off before the tree is built and join the leaf net of the nearest register of
their clock afterwards; with them connected the builder gave the 15 pins leaves of their own.

The first three ``make cts`` runs copied the gates without their ``CLK`` pin (the copy loop took signal
pins only), which left 2,235 registers unclocked and untimed. The clock report now counts register clock
pins without a clock and fails on any. After the fix: setup +0.32 ns, hold +0.10 ns (ff_n40C_1v95),
insertion 4.82 ns against 4.5, skew 0.64 ns against 0.7 (``scripts/clock_report.tcl``).

Insertion misses by 0.32 ns. The trunk of four inverters takes about 1.3 ns from the pin to the centre, and
the tree from there about 2.3 ns more to the lanes at the ends of the strip.
