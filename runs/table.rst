Runs
====

WNS and TNS are setup at ss_100C_1v60 and hold is the worst of both corners, in ns, as the flow's own
timing reads them at the stage reached (estimated wires up to global routing). Overflow is global routing's
count of gcells over capacity. Area is the design area of the stage, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
   * - f2-place-1
     - place
     - -0.40
     - -0.63
     - 0.27
     - not run
     - not run
     - 3,488,636
   * - f2-place-2
     - place
     - -1.30
     - -5.22
     - 0.27
     - not run
     - not run
     - not read
   * - f2-place-3
     - place
     - 0.12
     - 0.00
     - 0.22
     - not run
     - not run
     - 3,477,355
   * - f2-place-4
     - place
     - 0.33
     - 0.00
     - 0.22
     - not run
     - not run
     - 3,488,107
   * - f2-cts-1
     - cts
     - 0.02
     - 0.00
     - 0.10
     - not run
     - not run
     - 3,499,857
   * - f2-route-1
     - global route
     - not read
     - not read
     - not read
     - 18,881
     - not run
     - 3,499,857
   * - f2-route-2
     - global route
     - -0.31
     - -0.61
     - 0.04
     - 0 (57,590 after repair)
     - not run
     - 3,483,522
