Port table
==========

``tical`` is built for sky130 from the same RTL as its IHP SG13G2 reference.
Both kits read every RTL file alike except the three kit wrappers, which stand
in ``rtl/sky130/`` and ``rtl/ihp/``: ``tical_ram_sp``, ``tical_ram_dp`` and
``tical_clock_gate``. The synchronizers (``tical_sync``, ``tical_reset_sync``)
are kit-neutral and are not remapped. The tables below list every instance
that the wrappers remap and every constraint that differs between
``constraints/`` (sky130) and ``constraints/ihp/``.

Remapped instances
------------------

The instance names are those of the flat netlist. Both synthesized netlists
hold exactly these 99 wrapper cells under the same names.

.. list-table::
   :header-rows: 1
   :widths: 30 6 20 20 24

   * - Instances
     - Count
     - sky130
     - IHP
     - Cause
   * - ``u_interp.gen_tap[0..11].u_tap_ram.gen_256.u_macro``
     - 12
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0, port 1 off
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, read enable low on a write, BIST off
     - Each kit's 256x32 macro. sky130 read data follows the falling edge and
       IHP's the rising edge, so both give one cycle of read latency at the read
       register.
   * - ``u_sel.u_smph_ram.gen_256.u_macro``
     - 1
     - as the tap macros
     - as the tap macros
     - as the tap macros
   * - ``u_reffe.u_refh_ram.u_macro``
     - 1
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 writes, port 1 reads
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A writes, port B reads
     - sky130 has one 1rw1r macro for both uses, and IHP a separate two-port
       macro. The RTL never reads the address that it writes in the same cycle,
       so the kits' orders of a colliding write and read do not arise.
   * - ``u_interp.gen_lane[0..23].u_lane_gate.u_cell``
     - 24
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - Each kit's latch-based clock gate with a test enable. The IHP library
       marks its gate dont_use, so the IHP synthesis releases that one cell.
   * - ``u_interp.gen_tap[0..11].u_tap_gate.u_cell``
     - 12
     - as the lane gates
     - as the lane gates
     - as the lane gates
   * - ``u_interp.u_pipe_gate.u_cell``, ``u_staging_gate``, ``u_tap_gate``
     - 3
     - as the lane gates
     - as the lane gates
     - as the lane gates
   * - ``u_interp.u_tree.gen_level[1..5].gen_node[*].u_gate.u_cell``
     - 24
     - as the lane gates
     - as the lane gates
     - one gate for each adder tree node (12, 6, 3, 2 and 1 nodes by level),
       so that each stands among its own registers
   * - ``u_interp.u_window.gen_group[0..11].u_gate.u_cell``, ``u_interp.u_window.u_control_gate.u_cell``
     - 13
     - as the lane gates
     - as the lane gates
     - one gate for each group of four window positions beside a tap macro's
       lanes, and one for the window's control registers
   * - ``u_lms.gen_term[0..7].u_term_gate.u_cell``
     - 8
     - as the lane gates
     - as the lane gates
     - as the lane gates
   * - ``u_regs.u_cfg_gate.u_cell``
     - 1
     - as the lane gates
     - as the lane gates
     - as the lane gates

Release 1.2 adds delay cells (``sky130_fd_sc_hd__dlygate4sd3_1`` and kin,
named ``hold*``) on the data nets of the crossings into ``clk_core`` in the
sky130 layout alone (``doc/eco1.rst``). They are buffers to both equivalence
proofs, serve hold in ``capture`` against the sky130 layout's clock trees, and
have no part in the IHP reference, which is a synthesis without a layout.

Synthesis maps all other logic to each kit's own cells, so tie cells
(``sky130_fd_sc_hd__conb_1`` against ``sg13g2_tiehi`` and ``sg13g2_tielo``)
and every gate differ by name only. The IHP library has no flip-flop without
a clear, so the registers that the RTL leaves unreset take ``sg13g2_dfrbpq``
with the clear tied inactive. In both netlists every clear pin and every
synchronizer's first register is driven by one cell (a multiplexer, an AND
gate, a register or a tie cell), at most behind inverters, so no reset or
crossing can pulse from a choice built of several gates.

Changed constraints
-------------------

Clocks, uncertainties, derates of the cells, port budgets, port loads, case
analysis, the crossing bounds and the false paths are the same in both kits.
In both, the crossing bounds and the reset exceptions apply in ``func`` only,
because in ``shift`` the tester drives all three clocks from one source and
the paths between them are timed as synchronous paths. In ``shift`` a path
from another clock into a D or DE pin has no hold check in either kit, because
every flop then loads its scan input.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Constraint
     - sky130
     - IHP
     - Cause
   * - Input drivers (``func``, ``shift``)
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
     - The kit's buffer of the same drive.
   * - SRAM cell-delay derate
     - 0.90 early, 1.10 late
     - 0.95 early, 1.05 late
     - The sky130 macro has a typical view only. The IHP macros have a view at
       the slow corner and take the 5% of the cells.
   * - Design slew limit
     - ``set_max_transition 0.5``
     - none, the library limits apply
     - No cell meets the sky130 macro's 0.04 ns limit on its address and mask
       pins (see below). The IHP macro inputs take 0.595 ns, which the cells
       meet.
   * - Margin on the adder tree (synthesis script)
     - 1.2 ns on paths to and from ``u_interp/u_tree``
     - none
     - The margin covers wires between macro columns in the sky130 floorplan.
       The reference is a synthesis without a floorplan.
   * - Corner
     - ss_100C_1v60 cells, typical SRAM view
     - slow_1p08V_125C cells and SRAMs
     - The slow corner of each kit.
   * - ``capture`` mode (``constraints/capture.sdc``)
     - timed from release 1.2
     - none
     - The mode times the sky130 layout's crossings for the tester. The IHP
       reference has no scan and no layout, so no constraint of its own
       serves it.

SRAM address and mask slew
--------------------------

The sky130 macro's Liberty limits the slew on ``addr0``, ``addr1`` and
``wmask0`` to 0.04 ns, while each of these pins loads its driver with 6.9 fF.
In the slow Liberty of the kit, ``sky130_fd_sc_hd__buf_16``, which is stronger
into such a load than ``clkbuf_16``, gives 0.0458 ns rising and 0.0405 ns
falling into 6.9 fF with no wire, from an input slew of 0.01 ns (the first row
of its ``rise_transition`` and ``fall_transition`` tables, interpolated in
load between 2.32 and 10.77 fF). ``clkbuf_16`` gives 0.0508 and 0.0455 ns. No
buffer of the kit therefore meets the limit at the slow corner, and a routed
address net adds its wire. These pins are held to the design limit of 0.5 ns
(``[[timing.macro_pin]]`` in the sign-off configuration), which is also the
macro's limit on its other inputs.

The worst slews below were measured by ``make shift-crossings`` on the layout
of run f5-mend, with the parasitics of its sign-off run ``full5``, in ``shift``
and ``func`` alike. On the layout of ``full3`` all 120 driven address pins were
over 0.04 ns at every corner (the best read 0.131, 0.080 and 0.058 ns); the
best pin was not measured on f5-mend. The other 104 address pins
(``addr1`` of the 13 single-port macros) and all 56 ``wmask0`` pins are tied
by ``sky130_fd_sc_hd__conb_1`` cells.

.. list-table::
   :header-rows: 1

   * - Pins
     - Corner
     - Worst slew
     - Pin
     - Driver
   * - ``addr0``
     - ss_100C_1v60
     - 0.331 ns
     - ``u_interp.gen_tap[5].u_tap_ram.gen_256.u_macro/addr0[0]``
     - ``rebuffer23146`` (``buf_2``)
   * - ``addr0``
     - tt_025C_1v80
     - 0.198 ns
     - as at ss_100C_1v60
     - as at ss_100C_1v60
   * - ``addr0``
     - ff_n40C_1v95
     - 0.139 ns
     - as at ss_100C_1v60
     - as at ss_100C_1v60
   * - ``addr1``
     - ss_100C_1v60
     - 0.303 ns
     - ``u_reffe.u_refh_ram.u_macro/addr1[0]``
     - ``rebuffer3061`` (``clkbuf_1``)
   * - ``addr1``
     - tt_025C_1v80
     - 0.184 ns
     - as at ss_100C_1v60
     - as at ss_100C_1v60
   * - ``addr1``
     - ff_n40C_1v95
     - 0.131 ns
     - as at ss_100C_1v60
     - as at ss_100C_1v60
   * - ``wmask0``
     - ss_100C_1v60
     - 0.016 ns
     - ``u_interp.gen_tap[5].u_tap_ram.gen_256.u_macro/wmask0[2]``
     - a tie cell (``conb_1``)
   * - ``wmask0``
     - tt_025C_1v80
     - 0.012 ns
     - ``u_interp.gen_tap[10].u_tap_ram.gen_256.u_macro/wmask0[2]``
     - a tie cell (``conb_1``)
   * - ``wmask0``
     - ff_n40C_1v95
     - 0.010 ns
     - as at tt_025C_1v80
     - as at tt_025C_1v80

IHP reference synthesis
-----------------------

The reference is synthesized at slow_1p08V_125C for the cells and both SRAMs,
with ``constraints/ihp/func.sdc``, the same settings as the sky130 synthesis
and no floorplan. The timing is synthesis's own, with wires estimated from
the area.

.. list-table::
   :header-rows: 1

   * - Figure
     - IHP
   * - Cells (all)
     - 64,312
   * - Registers
     - 10,253
   * - Clock gates
     - 85
   * - SRAM macros
     - 14 (13 single-port, 1 two-port)
   * - Area
     - 1.774 mm2, of which SRAMs 0.740 mm2
   * - Core clock slack, layout estimate
     - +0.37 ns
   * - Worst setup slack, longer wires and less repair
     - -1.30 ns (TNS -367.5 ns)
   * - Worst path
     - lane accumulator, ``first_sum`` to ``sum[28]`` of each lane

The equivalence checker proves the netlist equal to the RTL with the IHP
wrappers.

Read data after a cycle without a read
--------------------------------------

The kits' macro models differ after a clocked cycle without a read. The sky130
model drives its read data unknown, while the IHP model keeps the last word
read. The reference history's read register loads only after a read. The
sample history's and the tap macros' read registers load every cycle, but
their words are used only in the cycles that follow a read. No output, trim or
register read depends on the difference. In the sustained workload the sky130
read data are unknown at about 18,500 of 81,500 clock edges of each tap macro
(mostly while the taps are loaded), 85,700 of 117,600 of the sample history
and 72,300 of 117,600 of the reference history (runs ``full4`` and ``full5``). Both netlists still give
identical records, with ``cor_data`` unknown only in the first six cycles.

Checks
------

.. list-table::
   :header-rows: 1

   * - Make target
     - What it checks
   * - ``ihp``
     - Synthesizes the IHP reference into ``build/ihp/tical.v`` at the slow corner.
   * - ``ihp-equiv``
     - Proves the IHP netlist equal to the RTL with the IHP wrappers, with the 14 macros compared at their pins.
   * - ``port-compare``
     - Runs the testbench's workload on both netlists with each kit's cell and
       memory models and compares the records of ``cor_data``, ``trim_skew``,
       ``trim_bw`` (every core cycle) and every register read bit for bit.
       ``PORT_STAGE`` picks the sky130 netlist (``synth`` or ``final``, the
       routed one by default once it exists) and ``PORT_TEST`` the testbench run.
   * - ``port-isolation``
     - Shows that the sky130 file lists, kit views, run logs, netlists, layouts,
       flow scripts, sign-off configuration and every SDC that they source
       name no IHP cell, macro, file or constraint.

The simulations run without timing, so the comparison covers cycle behaviour
and not the kits' delays.
