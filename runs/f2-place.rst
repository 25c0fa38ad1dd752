Placement: the adder tree, the read nets and the resets
=======================================================

Four placements from the same floorplan, each run with ``make place`` after the change named.

Start
-----

The placed design missed by 0.40 ns on two endpoints of the adder tree::

   u_interp.u_tree.gen_level[2].node[4][15] -> u_interp.u_tree.gen_level[3].node[2][30]   -0.401
   u_interp.u_tree.gen_level[2].node[4][15] -> u_interp.u_tree.gen_level[3].node[2][31]   -0.227

The path is a 32-bit add that synthesis built as a chain of ``fa_1`` cells (about 7 ns of logic) behind
1.5 ns of wire between the two tree levels, which stand beside macros in different columns. Synthesis
estimated the clock as missed by 0.04 ns at the whole design and had no reason to build a faster add.
The electrical report held about 40 slew misses (0.66 ns on 0.50) and the read pins of the tap macros
missed their 30 fF limit by up to 30 fF.

Changes and results
-------------------

1. Synthesis gives every path into and out of ``u_interp.u_tree`` a margin of 1.2 ns (the wire seen at
   placement). The tree's paths left the top 30, but the core reset's recovery path to
   ``u_interp.gen_tap[2].enable`` became the worst at -1.30 ns: the synchronized reset reaches 1,238 pins
   and repair had built it as a chain of 40 repeaters of fanout 1 to 3.
2. A fanout bound of 24 during placement repair has the resets, ``scan_en`` and the wide enables built as
   trees. WNS +0.12 ns. 95 lines of electrical misses remained: repeaters that timing-driven placement had
   put on the macro read nets, 230 um from the pin, and the read registers pulled 400 um along the macro
   edge by their loads.
3. Each macro output with one register behind it gets that register beside its pin, any buffer that
   timing-driven placement put on the net is removed, and register and net are held from further repair
   (439 registers). WNS +0.33 ns, one capacitance miss left (``u_sel.u_smph_ram`` ``dout0[17]``, 0.00 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Hold
     - Electrical lines
   * - f2-place-1 (start)
     - -0.40
     - -0.63
     - 0.27
     - about 46
   * - f2-place-2 (tree margin)
     - -1.30
     - -5.22
     - 0.27
     - not counted
   * - f2-place-3 (fanout bound)
     - +0.12
     - 0.00
     - 0.22
     - 95
   * - f2-place-4 (read registers at pins)
     - +0.33
     - 0.00
     - 0.22
     - 1

No RTL change was needed for the tree: with the margin, the same RTL meets at placement. Placement with the
channel change of the routing runs read +0.52 ns.
