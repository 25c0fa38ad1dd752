ECO 1
=====

ECO 1 made release 1.2 and is retired in release 2.0, which folds its assertion and testbench run into
the source and fixes the capture hold in the flow (``doc/plan.rst``, Floorplan); commit 41f1d07
holds its stage, configuration and patches.

ECO 1 takes release 1.1 of ``tical`` to release 1.2. It times scan capture as a
mode of its own and fixes the hold misses there on the routed database, and it
corrects the interpolator's assertion on an ``ALIGN`` rise while ``RUN`` is 1.
Release 1.1 stays frozen: its RTL, constraints and flow scripts are unchanged,
and make rebuilds its routed database byte for byte before the ECO runs on it.

Scan capture
------------

In ``capture`` (``scan_mode`` 1, ``scan_en`` 0) every flop takes its functional
input, the reset synchronizers are bypassed, and the tester pulses all three
clocks once from its one 25 MHz source (Integration notes, Test). The crossings
between the clocks are then single-cycle paths, timed for setup and hold like
any other. ``constraints/capture.sdc`` carries no exception: the crossing
bounds and hold cuts of ``func`` hold only because the clocks are asynchronous
there, and the hold cuts of ``shift`` only because the D pins capture nothing
while ``scan_en`` is 1. Every port has half of the tester's 40 ns each way.
The three clock pins may be up to 100 ps apart, so hold between the clocks
carries 0.15 ns of uncertainty, the specification's 50 ps and that skew.

Release 1.1's routed database, timed in ``capture`` with its sign-off run's
parasitics, misses hold on the paths from ``clk_ref`` and ``clk_reg`` into
``clk_core`` alone (``runs/capture-before.rst``). The core clock reaches these
receivers about 1.8 ns after the other two at ss_100C_1v60, because its tree
is built to the 4.5 ns insertion target across the whole strip while the
reference and register port trees are local.

Fix
---

The fix adds delay cells on the data nets of the failing endpoints, and only
there. The alternative, a delay at the roots of the ``clk_ref`` and ``clk_reg``
trees, would move the reference and register port clocks by about 1.3 ns at
their registers, and with them the reference converter's window from the
``clk_ref`` pin and the port timing of the hand-off views, which a chip built
around release 1.1 would have to follow. The skew between the domains is
harmless in ``func``, where the clocks are asynchronous, so the fix belongs on
the paths that only ``capture`` times.

Most of these paths end on synchronizers or on held request fields, whose data
nets serve the crossing alone. The 29 bits of ``u_reffe.u_fifo.rd_data`` are
different: their delay cells stand after the FIFO's read multiplexer, so they
also lengthen the core path from the read pointer ``rd_bin``, which has one
core period. The repair is therefore held to a setup floor in ``func``: no
setup path may end below 0.75 ns, against the release's worst of 0.699 ns, and
the ECO's sign-off configuration has a goal that the worst setup slack in
``func`` at ss_100C_1v60 stays at 0.699 ns or more. The crossings' own bound
of one core period keeps over 4 ns of slack.

The ECO stage (``flow/eco1.tcl``, ``make eco1``) reads the release's final
database with the parasitics of a sign-off run of the release's layout
(``make eco-parasitics`` runs sign-off's extraction alone, which gives the
same files as its whole run), and times ``capture`` and ``func`` at
ss_100C_1v60 and ff_n40C_1v95 together, one scene each. Every endpoint that
misses hold in ``capture`` gets ``dlygate4sd3_1`` cells right before its pin,
one at a time, until its hold slack reaches 0.1 ns, and a cell that would put
``func`` setup at that pin under the floor is taken out again. The cells stand
on the pin's own net, so no other load of the launching net waits for them. A
first trial left the placement to the repair, which put a delay cell on
``u_regs_port.req_level`` ahead of its inverter tree, so that ``scan_out[1]``
waited for it too. The repair then pads whatever still misses, and no
endpoint that meets hold. Every cell of the release is locked, fill is taken
out and laid again, the new cells are legalized on free sites, and the nets of
the new cells and the nets that they cut are routed again. The stage fails on
any violation of the router's rule check, and writes the database, the DEF,
the netlist, its own extraction for the clock and reset reports, and the GDS
(``make eco1-gds``). The router moves a few release nets where the new wires
pass, and sign-off's ``[frozen]`` check counts them (``nets_rerouted``).

Assertion on ``ALIGN``
----------------------

The interface description lets ``ALIGN`` be written while ``RUN`` is 1, and the
write takes effect at once. The window base then moves by the change of
``ALIGN``, up to 128 reference samples, on top of the schedule's 0 to 4. The
window catches a rise up at four samples a cycle without a reload and reloads
on a fall, so the RTL handles the write. The interpolator's assertion held the
schedule's bound alone and failed on the rise. The patch
``eco/rtl-align-assertion.patch`` widens the bound by the span of ``ALIGN``.
No logic changes, so synthesis gives the release's netlist and the IHP
reference keeps its netlist. The assertion no longer sees a schedule fault
that moves the base by 5 to 132 samples; the testbench's checks of r, which
compare every interpolated reference with the model's, stand for it.

The testbench run ``realign`` (``eco/tb-realign.patch``) raises ``ALIGN`` by
64 samples while running and lowers it by 8 during the catch-up, and checks
``FIRST_PICK``, the comparison count and r at the new alignment.

Patches, sign-off and CI
------------------------

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` to
``build/eco1/source`` and applies every patch in ``eco/`` in name order. The
ECO's sign-off configuration ``signoff/tical-eco1.toml`` reads that copy, the
ECO's layout and the modes ``func``, ``shift`` and ``capture``. Its
``[frozen]`` table starts from release 1.1's final DEF and keeps the
placement of every existing cell, the pins, their order, the outline, the
logic apart from buffers and delay cells, and the clock tree. Its goals are
setup and hold in ``capture`` not negative at both corners, the release's
worst setup slack in ``func``, at most 249 cells added (three for each of the
83 endpoints), none removed, resized or moved, and at most 320 nets routed
again.

``make signoff`` rebuilds release 1.1, runs the ECO, and signs off both
configurations side by side; the two runs together took about 26 GB of the
machine's 47 GB. CI applies the patches, runs the patched testbench through
sign-off, runs the ECO and proves its netlist equal to the patched RTL.
