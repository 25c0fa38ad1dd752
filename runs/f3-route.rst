Routing to GDS: reset stages, repair order and extraction rules
===============================================================

Each run is ``make gds`` from synthesis on 8 threads. Sign-off figures come from ``signoff run
signoff/tical.toml --only ...`` on the run's final DEF, or from the whole run ``full1``.

f3-route-1: local synchronizers fed from the reset pin
------------------------------------------------------

Per-macro two-stage synchronizers on the free-running clock, with their clear taken from the
``rst_core_n`` pin, replaced the shared synchronizer's reach to the tap access registers. The pin
stands at mid-height of the west edge and the farthest macro 4.3 mm east. On global routes the
pin's path to ``u_interp.gen_tap[10]`` came to 10.28 ns against the pin's 9.523 ns bound (-0.37 ns).

Repair on global routes (slew and load, then timing) put 5,148 buffers into 4,459 nets. Most of them
went into the channel positions W1-W0 and E1-E2. The incremental route after the repair then
overflowed by 37,913 gcells (``congestion_repaired.png`` of the run), and the timing repair that
followed ended worse than it began.

f3-route-2: timing-only repair, reset nets on met3 and met4
-----------------------------------------------------------

The reset nets, and those behind the buffers that repair adds, were kept to met3 and met4. Repair on
global routes was cut to timing alone, followed by a full global route. Global routing then ended
with no overflow (all edges over the adjusted capacity still had free tracks). The pin's path to the
far synchronizers still missed by 0.11 ns, at the scan bypass multiplexer's input, and the route
stage stopped before detailed routing.

f3-route-3: one register stage per macro from the shared synchronizer
---------------------------------------------------------------------

Fix (RTL): each macro's access registers take the shared, already synchronized core reset through
one register stage of their own (``tical_reset_sync`` with ``STAGES = 1``). Only the twelve stages
are far loads of the shared reset. The pin reaches the shared synchronizer alone.

Global routing: no overflow. Detailed routing: 0 violations after 6 passes, and no antenna
violation. The flow's routed timing read +0.36 ns. That figure was wrong: in the flow's session the
extraction never reached timing, so it had timed the routed design without wires. Sign-off on
the final DEF (``r1``, slack, electrical, clocks, sdc, routing, antenna, placement, macros, grid):

- setup -0.019 ns (``u_interp.gen_tap[5].word[6]`` to ``gen_lane[10]...carry_row[15]``), hold +0.075 ns;
- 146 pins over the 0.5 ns slew limit at ss_100C_1v60 (worst 1.37 ns), one SRAM output at 28 fF
  against 27.56 fF;
- placement, macros, grid, antenna, routing, clocks, sdc, constrained and exceptions pass;
- structure and crossings could not read the netlist: the trunk's inverters and the lockup
  latches had nets of their own names.

Sign-off's extraction used the kit's Calibre-derived rules (max at ss, min at ff). The flow had
used the platform's pattern rules, which read less wire capacitance.

f3-route-4: the kit's extraction rules, extraction that reaches timing
----------------------------------------------------------------------

The flow now extracts with the kit's rules for each corner, and its extraction reaches timing. The
ECO stage's repair found 468 slew violations that the earlier extraction had hidden, and mended most.
Sign-off (``r2``): setup +0.085 ns, hold +0.075 ns, structure passes, 49 pins over the slew limit.
The worst of these lay on ``scan_mode``: under case analysis, repair had left the pin's net
unbuffered, and the net runs to the reset bypass multiplexers along the strip (1.31 ns). One SRAM
output was still at 28 fF.

f3-route-5: scan_mode buffered, margins for the routed repair
-------------------------------------------------------------

``scan_mode`` is freed from case analysis for the electrical repair before routing. Timing repair on
global routes aims at +0.3 ns. The routed repair keeps 5% of each slew and load limit in hand. This
is the layout of the whole sign-off run ``full1``:

- setup +0.064 ns, hold +0.078 ns in both modes at all three corners (slack passes, 42 items);
- 25 pins over the slew limit at ss_100C_1v60, worst 0.83 ns, all in the adder tree and the window
  logic at the E1-E2 and W1-W0 channel positions (``u_interp.u_tree._3673_``, a ``nor2_1`` driving
  29 fF; ``u_interp.u_window._3926_``, an ``a221o_1`` driving 51 fF);
- capacitance passes;
- the routed repair took back each round that mended these pins. Its reroutes through the crowded
  channel positions cost 0.3 to 1.0 ns of setup.

Core clock on the routed design with its extracted parasitics (``make clock-report``): insertion
4.432 ns (target 4.5), skew 0.579 ns (target 0.7). The 4.82 ns of the clock-tree stage had been
read on wires estimated from placement.

f3-route-6: 20% slew and load margin before routing (reverted)
--------------------------------------------------------------

With 20% of each limit kept in hand at placement and after the clock tree, the routed design came to
+0.34 ns setup. After its repair the flow's own count was 46 pins over the slew limit, now with
leaves of a gated clock branch among them (0.69 ns), because the first repair round lost 0.19 ns
of setup and was taken back. The margin was removed again. f3-route-5 stands.

f3-exp-1: estimates that foretell the kit's extraction (not kept)
-----------------------------------------------------------------

A trial in a separate checkout had the estimates before routing use the kit's slow-corner extraction
rules. Placement and the clock tree then read +0.16 and +0.15 ns, but timing repair on global routes
ended at -0.42 ns. With the route stage's floor lowered for the trial, the routed repair left hold at
-0.031 ns and 81 report lines over the slew limit. The setting was dropped.

f3-route-7: and2_0 out, port buffers kept, read registers back at their pins
----------------------------------------------------------------------------

The whole run ``full1`` on f3-route-5 found 15 npc.2 markers in the GDS. Each lay where an
``and2_0`` abutted an ``o21ai_1`` or a ``buf_1``, so ``and2_0`` is now dont_use in synthesis and layout.
A run on that layout (``r4``) passed drc, power (149.2 mW) and ir. It also showed two faults
of the routed repair: it had taken the buffer off ``scan_in[0]`` (port-buffer rule, and shift-mode
hold -0.016 ns at ff), and it left an SRAM read net (``gen_tap[10]`` ``dout0[16]``) at 46 fF.

Fixes: the place stage keeps port buffers, and the place and clock-tree stages end by putting the
SRAM read registers back at their pins. Chains of buffers on those nets are removed one buffer a
pass.

Result (``r5``, then the whole run ``full2``): setup +0.286 ns, hold +0.065 ns. Four pins are
over the slew limit, at 0.554 ns on the antenna diodes of one net. One read net stays at 40.1 fF.
There, repair had put an inverter pair and not a buffer, 244 um from the pin. Core clock on the
routed design: insertion 3.891 ns, skew 0.488 ns.

f3-route-8: inverter pairs removed too (reverted)
-------------------------------------------------

Removing such inverter pairs as well brought seven more read registers to their pins (442 of 448).
The rest of the layout changed with them: the shared reset's recovery path to the far macro stages
got a new buffer tree, and timing after the clock tree read -0.59 ns. Global routes read -1.35 ns
after repair, and the route stage stopped. The change was reverted, and f3-route-7 stands. The
recovery path to the reset stages is the layout's most sensitive path. Its buffering comes from
repair and swings by more than a nanosecond between layouts that differ only a little.

f3-route-9: the last limit misses mended one net at a time
----------------------------------------------------------

The routed repair's rounds had left four pins over the slew limit (0.554 ns) and the read net of
``gen_tap[10]`` ``dout0[16]`` at 40.1 fF. Rounds that repaired them were taken back: each touched
about 200 nets, incremental routing moved some 1,400 wires round the crowded channel mouths, and
setup fell to -1.3 and -2.4 ns. Repair on its own did not buffer the SRAM output at all.

The read net's inverter pair stood at the macro's corner, 244 um from the pin, because every site
near the pin held a read register. The slew misses lay on a 550 um span routed as 1,330 um of
wire, driven by a ``buf_12``, with two antenna diodes at its far end.

Fix (ECO stage, after the routed repair): each pin that the flow's extraction puts within 5% of its
limit is mended on its own net. A macro output gets a ``buf_2`` beside its pin. A far load on a long
net gets a ``buf_8`` halfway. A driver that is itself over the limit takes a size at least twice as
strong. Each new or resized cell goes to the free sites nearest its aim, found by the script. The
legalizer would have moved two of them 260 and 310 um away, off the sites under routed wires. Only
the nets that these cells cut or move are routed again, with antenna repair on the detailed wires.
Ten nets were mended, 20 nets were routed again, and the router ended with 0 violations.

Result (``se-mend2``, then the whole run ``full3``): all electrical items pass in both modes, setup
+0.286 ns, hold +0.065 ns, unchanged. The first try (``se-mend1``) kept 3% in hand and left one pin at
0.505 ns, which the flow had read as 0.484 ns; 5% cleared it. Core clock on the routed design:
insertion 3.889 ns, skew 0.488 ns. Utilization at the route stage 60.4%.
