Global routing: channel mouths and detours
==========================================

f2-route-1
----------

Global routing of the clock-tree database failed (GRT-0116) with 18,881 gcells over capacity::

   2909 nets must cross the edge of the area from (807.3, 883.2) to (4519.5, 1308.3) um,
   but at these settings the router counts 2105 tracks across it

The overflow sat in the 60 um channels between macro columns, at their band-side mouths (y 800 to 1000 and
200 to 450 um), where the floorplan left 200 um of each channel open to placement and the lane regions
reached half a channel into each side. Logic there took the channels' few vertical tracks.

Fix: the channels are closed to placement over their whole height, the lane regions end at their macro's
edges, and the layer adjustments came down to 0.4, 0.2, 0.15 and 0.2 on met1 to met4.

f2-route-2
----------

Global routing then finished with no overflow (1,100 gcell edges over the adjusted capacity, all with free
tracks). On global routes, before repair, setup was +0.14 ns on ``clk_core`` and -0.31 ns on the core
reset's recovery to ``u_interp.gen_tap[4].write`` (TNS -0.61), hold +0.04 ns at ff_n40C_1v95. The reset
path is a chain of 40 repeaters from ``u_rst_core_sync`` across the strip.

Repair on global routes then rerouted 189 nets around crowded gcells; the detours put 2.1 ns of slew onto
the tap write-data nets (``u_interp.tap_data[22]`` to ``u_interp.gen_tap[1].data[22]``, -3.5 ns, 0.36 pF on
one ``clkbuf_2``). A second repair round made it worse: its incremental route left an overflow of 57,590
over the W1 and W0 columns (GRT-0232), drawn in ``build/f2/congestion_repaired.png``. The route stage now
keeps one round and stops before detailed routing when setup on global routes misses by more than 0.1 ns.

Open
----

Detailed routing was not started. The vertical stripes of near-full gcells across the band at the channel
positions (``build/flow/tical_congestion.png``) come first: the tap access strips, the tree levels and the
tap write bus all cross there. The recovery path of the core reset needs a buffer tree from a
synchronizer near the centre, or a register stage of the reset for each column, which is an RTL change.
