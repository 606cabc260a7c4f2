Integration notes
=================

The engine is delivered as one hardened block, ``hce``, for the SoC's top
level. ``make handoff`` writes its views into build/handoff from the final
layout that ``make signoff`` builds. The figures on this page come from the
layout of run 16 (see the README for its commit).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - hce.gds
     - Merged layout, standard cells and SRAMs included
   * - hce.lef
     - Abstract: outline, pins, and every used layer blocked over the die
   * - hce_slow.lib, hce_typical.lib, hce_fast.lib
     - Timing views at SS, TT and FF, each written in a session of its own
   * - hce.v
     - Final netlist, with scan and the clock tree
   * - hce.spef
     - Extracted parasitics of the final layout (ASAP7 has one set of rules)
   * - hce_func.sdc, hce_shift.sdc
     - The block's constraints in operation and in scan shift

Outline and pins
----------------

The die is 270.270 x 193.050 um and stays so from the RTL freeze on. Every
stream pin is on the south edge in the fabric bridge's order (ingress 0,
ingress 1, egress 0, egress 1, descriptor, each LSB first, west to east), on
M5 and M7 in turn. ``clk``, ``rst_n`` and the scan ports are on the west edge
on M4 and M6. There are no pins on the north or east edge. Signals use M2 to
M7, and M8 and M9 carry only the grid. Every input is captured in a register
next to its pin, and every output is driven by one.

Power
-----

``VDD`` and ``VSS`` are pins on M9. Both rails have straps 1.6 um wide every
20 um, in x on M9 and in y on M8. On M9 the ``VDD`` straps start at
x = 15.252 um and the ``VSS`` straps at x = 5.252 um, and they run from
y = 2.151 to 190.899 um. The SoC grid must land on every M9 strap, since the
block's drop is computed with each M9 strap fed over its whole length. The
static drop of the block itself is its share of the IR-drop limit, and the
top's own drop adds to it.

Clock and reset
---------------

``clk`` is the only clock, at 1.0 ns in operation and 10 ns in scan shift.
The tree is built inside the block, and the timing views carry its insertion
delay in their arcs. The sign-off gives the mean clock arrival at the registers
as 393 ps after the pin at SS, 283 ps at TT and 220 ps at FF, and 109 ps of
clock skew at SS. ``rst_n`` is asynchronous at the pin and enters a
two-flop synchronizer, so the top needs no timing on it beyond a bound on its
wire. Its minimum length and the block's behaviour around it are given in the
interface specification, section Reset.

Scan
----

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en``
as the shift enable (active high). They shift at 10 ns, and each chain
inverts its data at every flip-flop (interface specification, section Scan).
The top's test controller holds ``scan_en`` at 0 in operation.

Timing views
------------

The views come from constraints/hce_views.sdc: the clock with its propagated
tree, ``scan_en`` at 0, and the 10% derate on the SRAMs, which stands in for
their missing slow and fast views. They hold no uncertainty, on-chip
variation, drivers, loads or port budgets, which the top applies itself.

The block's own constraints give the port budgets of the specification
(ingress 400 ps, egress and descriptor 500 ps, scan 200 ps, all against the
1.0 ns clock) and count them from the mean clock arrival at the port
registers. They read that arrival through a procedure of the sign-off command
installed on the build machine (its sdc.tcl), so at the top they are a
reference for the budgets rather than a file to read as it stands.
