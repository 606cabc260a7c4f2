Integration notes
=================

The engine is delivered as one hardened block, ``hce``, for the SoC's top
level. ``make handoff`` writes its views into build/handoff from the final
layout that ``make signoff`` builds, and ``make release-checks`` reads them at
a minimal top level. Figures on this page come from run 17 (commit 349bc84), which the release
run 18 (commit 1db140e) repeated exactly, unless a row says otherwise.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - hce.gds
     - Merged layout, standard cells and SRAMs included
     - The flow's final stage, from the ECO stage's routed database
   * - hce.lef
     - Abstract: outline, pins, and every used layer blocked over the die
     - The router's abstract writer on the final database
   * - hce_slow.lib, hce_typical.lib, hce_fast.lib
     - Timing views at SS, TT and FF
     - The timer's model writer on the final database with its SPEF, one
       corner a session, under constraints/hce_views.sdc
   * - hce.v
     - Final netlist, with scan and the clock tree
     - The flow's final stage
   * - hce.spef
     - Extracted parasitics of the final layout (ASAP7 has one set of rules)
     - The flow's final stage
   * - hce_func.sdc, hce_shift.sdc
     - Port budgets for the top, in operation and in scan shift, written as
       numbers from the clock port
     - flow/handoff_sdc.tcl measures the mean clock arrival at each corner,
       scripts/handoff_sdc.py writes the files

The timing views carry the block's own arcs: the clock with its propagated
tree, ``scan_en`` at 0, and the 10% derate on the SRAMs that stands in for
their missing slow and fast views. They hold no uncertainty, on-chip
variation, drivers, loads or port budgets, which the top applies itself.

Pins
----

The die is 270.270 x 193.050 um and has not changed since the RTL freeze.
Every stream pin is on the south edge in the fabric bridge's order
(flow/pin_order.txt), each bus LSB first, west to east, on M5 and M7 in turn.
The west edge holds the clock, the reset and the scan ports, south to north on
M4 and M6 in turn. The north and east edges have no pins.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - From, to (um)
   * - Ingress 0
     - 149
     - South
     - M5, M7
     - x = 0.204 to 60.588
   * - Ingress 1
     - 149
     - South
     - M5, M7
     - x = 61.008 to 121.424
   * - Egress 0
     - 147
     - South
     - M5, M7
     - x = 121.836 to 182.124
   * - Egress 1
     - 147
     - South
     - M5, M7
     - x = 182.544 to 242.832
   * - Descriptor
     - 66
     - South
     - M5, M7
     - x = 243.228 to 270.096
   * - ``clk``
     - 1
     - West
     - M4
     - y = 3.468
   * - ``rst_n``
     - 1
     - West
     - M6
     - y = 6.416
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 33
     - West
     - M4, M6
     - y = 9.372 to 103.596

Every input is captured in a register next to its pin, and every output is
driven by one. Signals use M2 to M7, and M8 and M9 carry only the grid.
``make handoff-check`` fails when a port of the netlist is missing from a view
or from the abstract, or when a pin leaves its edge, its layer or its order.

Power grid
----------

``VDD`` and ``VSS`` are pins on M9. The SoC grid must land on every M9 strap,
because the block's drop is computed with each M9 strap fed over its whole
length. The SoC's bump positions were not known, so a top whose grid feeds
the straps at fewer points adds its own drop to the block's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per rail
     - First ``VDD``, first ``VSS``
     - Extent
   * - M9
     - Vertical (x)
     - 1.6 um
     - 20 um
     - x = 15.252 um, x = 5.252 um
     - y = 2.151 to 190.899 um
   * - M8
     - Horizontal (y)
     - 1.6 um
     - 20 um
     - Offset 4 um from the core edge
     - Across the core

The static drop of run 17 is 1.20% of VDD (8.4 mV) and 0.86% on
VSS, against the specification's limit of 2.5%, which is the block's share of
the SoC's budget.

Clock
-----

``clk`` is the only clock, at 1.0 ns in operation and 10 ns in scan shift.
The tree is built inside the block, and the timing views carry its insertion
delay in their arcs. The tree was built for a pin driven like a BUFx4f at SS
(``set_driving_cell`` in the block's constraints), which gave 43.1 ps
of slew and 9.5 fF of load at the pin in sign-off at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean clock arrival at the registers (sign-off)
     - 391.3 ps
     - 279.2 ps
     - 216.4 ps
   * - Mean arrival used in the hand-off constraints
     - 385.8 ps
     - 274.6 ps
     - 212.5 ps

The sign-off gives 86 ps of clock skew and 33.8 ps of slew at the
registers at SS. The hand-off constraints measure the arrival on the flow's
own extraction, a few picoseconds below the sign-off's.

Reset
-----

``rst_n`` is asynchronous at the pin and active low. It enters a two-flop
synchronizer and two distribution stages, and then resets the control state
synchronously, so the top needs no timing on it beyond a bound on its wire
(500 ps from the pin to the first stage). The interface specification,
section Reset, gives the cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - ``rst_n`` low, least
     - 4
   * - From ``rst_n`` high to ``tready`` high (the table clear)
     - 261
   * - Minimum reset length, ``rst_n`` low to the first accepted beat
     - 265

No transfer may be offered as complete while the block is in reset or clears
its table: ``ig*_tready`` are low then, and ``eg*_tvalid`` and ``desc_valid``
fall with the reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]``
   * - Length
     - 1,386 cells, two chains 1,387 (22,178 in all)
   * - Shift clock
     - 10 ns, ``scan_en`` = 1 opens every clock gate
   * - Data
     - Inverted at every flip-flop (ASAP7 scan flip-flops have only ``QN``)
   * - In operation
     - ``scan_en`` held at 0 by the top's test controller

Timing at the top
-----------------

The block's own constraints count the port budgets of the specification
(ingress 400 ps, egress and descriptor 500 ps, scan 200 ps in operation and
2,000 ps in shift) from the mean clock arrival at the registers, through a
procedure of the sign-off command. The hand-off files hce_func.sdc and
hce_shift.sdc write the same budgets as numbers from the clock port for each
corner, selected by ``hce_corner`` (slow, typical or fast, slow by default),
and source nothing. Inputs get the budget plus the arrival, outputs the budget
less the arrival.

``make handoff-check`` places the abstract in an empty top, instantiates
``hce`` with every port brought out, and times the boundary paths with each
Liberty view under hce_func.sdc. ``make handoff-compare`` sets the worst slack
per interface beside the flat block's own port paths in the sign-off run:

.. include:: integration_boundary.rst

The view is optimistic on inputs by 24 to 64 ps and pessimistic on outputs by
13 to 43 ps. The causes were taken apart on the layout of run 16, where the
differences were of the same size, by timing the flat block in the router's
timer with both sets of constraints. The block's own constraints launch inputs
from the derated arrival of one reference register, late for setup and early
for hold, where the hand-off files use the plain mean, and that accounts for
about half of the input difference. The views carry no on-chip variation on
their setup and hold arcs, because they are written without derates and a
top's cell derate does not act on check arcs, which adds 15 to 35 ps. The rest,
and the output difference, come from the sign-off's own extraction, its choice
of reference register and its credit for the clock path shared with the
launching register. Input hold at the top therefore reads about 30 ps better
than the block's own sign-off, and a top that closes hold on the views should
keep that much in hand.

The ``rst_n`` arc of the views already has the clock insertion taken off, so a
500 ps bound at the top allows about 390 ps more than it does in the block.
The views hold functional arcs only, and scan shift was read at the top once
by hand at SS, not by the check.

Power
-----

On the workload run at TT the sign-off gives 117.7 mW, of which 93.8 mW
in the 14 SRAMs. The SRAM figures are estimates: the macros have typical
views only, and their power comes from those views' tables.
