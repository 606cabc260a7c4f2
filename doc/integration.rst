Integration notes
=================

The engine is delivered as one hardened block, ``hce``, for the SoC's top
level. ``make handoff`` writes its views into build/handoff from the final
layout that ``make signoff`` builds, and ``make release-checks`` reads them at
a minimal top level. The figures on this page come from run 31, the release
run of release 1.2 (runs/r15_release_1.2.rst), unless they name another run.
Release 1.2 changed the layout of both products and kept their pins. The
derivative ``hce_c8``, with eight contexts, is a block of its own with the
same ports; the last section, Derivative hce_c8, gives what differs.

What changes at the ports in release 1.1
----------------------------------------

Release 1.1 changes the RTL between the converters, the contexts unit, the
flush scheduler, the egress ports and the buffers, and keeps the ports, the
pin order, the outline, the port budgets and the views' formats of release
1.0.1. A top built for release 1.0.1 takes release 1.1 without a change of
its netlist or constraints. What the radio MACs and the packet processor see:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
     - Release 1.1
   * - Two-beat frames (18 to 32 bytes) at ingress, one stream on each pipe
     - 4 cycles a frame, one more than the specification's rate
     - 3 cycles a frame, the specification's rate
   * - Idle latency of a two-beat frame, header beat to first egress beat
     - 34 cycles
     - 27 cycles
   * - A closed A-MSDU of 10 to 12 rows back to a free context at idle
       egress, from its last commit (make return-probe, workload run)
     - 26 to 28 cycles
     - 15 to 19 cycles (R + 5 + P)
   * - Order of first beats across the two egress ports
     - that of the descriptors
     - unchanged
   * - BSSID in addresses 2 and 3 of the header
     - address 2 read at the close, address 3 at the open
     - both read at the open

The last row matters only where software breaks the rule of the interface
specification, section Aggregation buffer and A-MSDU, and writes a BSSID
register while a context of that radio is open.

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
     - Timing views in operation at SS, TT and FF (``scan_en`` at 0)
     - The timer's model writer on the final database with the sign-off's
       extraction of the corner, one corner a session, under
       constraints/hce_views.sdc
   * - hce_shift_slow.lib, hce_shift_typical.lib, hce_shift_fast.lib
     - Timing views in scan shift at SS, TT and FF (``scan_en`` at 1, every
       clock gate open); the cell is ``hce`` as in the others
     - As above, under constraints/hce_views_shift.sdc
   * - hce.v
     - Final netlist, with scan and the clock tree
     - The flow's final stage
   * - hce.spef
     - Extracted parasitics of the final layout (ASAP7 has one set of rules)
     - The flow's final stage
   * - hce_func.sdc, hce_shift.sdc
     - Port budgets and the reset bound for the top, in operation and in scan
       shift, written as numbers from the clock port for each corner
     - flow/handoff_sdc.tcl measures the clock arrivals at each corner and
       mode on the sign-off's extraction, scripts/handoff_sdc.py writes the
       files

The timing views carry the block's own arcs: the clock with its propagated
tree, the mode's case analysis on ``scan_en``, and the block's on-chip
variation, 5% on cells and nets and 10% on the SRAMs, whose 10% also stands in
for their missing slow and fast views. Their setup and hold arcs take the late
data and the early clock, or the reverse, as the block's sign-off does. Their
delay arcs to the outputs are nominal, because the model writer does not
derate them: the derates in hce_func.sdc and hce_shift.sdc (5%, as the
block's) derate them at the top, and do not reach the check arcs, which a
``-cell_delay`` derate leaves alone. A top with other derates must give the
``hce`` cell 5% on its delay arcs. The views hold no uncertainty, drivers,
loads or port budgets, which the top applies itself, and no driving cell on
the clock pin, which the top drives.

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

The static drop of run 31 (release 1.2) is 1.20% of VDD (8.4 mV) and 1.18%
on VSS, against the specification's limit of 2.5%, which is the block's share of
the SoC's budget.

Clock
-----

``clk`` is the only clock, at 1.0 ns in operation and 10 ns in scan shift.
The tree is built inside the block, and the timing views carry its insertion
delay in their arcs. The tree was built for a pin driven like a BUFx4f at SS
(``set_driving_cell`` in the block's constraints), which gave 43.1 ps
of slew and 9.5 fF of load at the pin in sign-off at SS (run 17).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean clock arrival at the registers (sign-off, run 31)
     - 394.9 ps
     - 277.1 ps
     - 211.6 ps
   * - Mean arrival, midway between early and late (hand-off measurement)
     - 394.8 ps
     - 277.1 ps
     - 211.7 ps
   * - Reference register's early and late arrival in the hand-off
       constraints
     - 365.6, 424.1 ps
     - 256.2, 298.2 ps
     - 196.4, 227.1 ps
   * - Early insertion to the reset synchronizer from the clock pin
     - 340.0 ps
     - 238.9 ps
     - 181.5 ps

The hand-off constraints measure the arrivals on the sign-off's extraction,
at the register that the sign-off chose as its reference at each corner.

Reset
-----

``rst_n`` is asynchronous at the pin and active low. It enters a two-flop
synchronizer and two distribution stages, and then resets the control state
synchronously, so the top needs no timing on it beyond a bound on its wire
(500 ps from the pin to the first stage, with the clock's latency ignored).
The interface specification, section Reset, gives the cycles. The views' arc
from ``rst_n`` to the clock carries the tree's insertion to the first stage,
so the hand-off constraints shorten the bound by that insertion at each corner
(to 160.0 ps at SS, 261.1 ps at TT and 318.5 ps at FF). At the top it is
meant to stand for what 500 ps means in the block, and in release 1.1 it did
to 0.4 ps. With release 1.2's tree the views read it 8.7 ps better than the
flat block (5.5 ps in ``hce_c8``), more than the 5 ps that
``make handoff-compare`` allows. The tree's root buffer stands 92 um from the
clock pin (78 um in ``hce_c8``), where release 1.1's stood next to it, so the
pin drives 13.6 fF (10.0 fF) of wire and input instead of 2.9 fF (2.3 fF), and
the views' arc, tabulated over the pin's transition, no longer matches the
insertion measured on the flat block. The path keeps about 400 ps of slack,
and the views' clock pin capacitance gives the top the larger load.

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
     - 1,403 cells in five chains and 1,404 in eleven (22,459 in all)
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
2,000 ps in shift) from the clock arrival at a reference register, the one
whose arrival lies nearest the mean, through a procedure of the sign-off
command. In the sign-off's timer an input's and an output's ``-max`` budget
both count from that register's late arrival and ``-min`` from its early
arrival. The hand-off files hce_func.sdc and hce_shift.sdc write the same
budgets as numbers from the clock port for each corner, selected by
``hce_corner`` (slow, typical or fast, slow by default), and source nothing:
an input gets the budget plus the reference arrival, an output the budget
less it, late for ``-max`` and early for ``-min``. The reference register
is the one that the sign-off chose at that corner, read from its timing
table, and its arrivals are measured on the sign-off's extraction, on which
the views are written as well.

``make handoff-check`` places the abstract in an empty top, instantiates
``hce`` with every port brought out, and times the boundary paths with each
corner's view under the hand-off constraints, in operation and in scan shift,
at SS, TT and FF. It fails on a port or endpoint without a constraint and on
a negative slack, the ``rst_n`` path against its bound included.
``make handoff-compare`` sets the worst slack per interface beside the flat
block's own port paths in the sign-off run, view less flat, and fails where a
view reads better than the flat block by more than 5 ps, the allowance for the
two extractions:

.. include:: integration_boundary.rst

Every row but the reset reads within 5 ps of the flat block or worse than it
(the outputs of the descriptor and ingress 0 read 5.2 and 5.1 ps worse at
setup), and the reset reads 8.7 ps better (run 31). In release 1.1 every row
read within 1.7 ps. In release 1.0.1 the views
were written on the flow's extraction and the reference register was chosen
on it by the sign-off's rule, so outputs read 5 to 11 ps worse at setup; with
release 1.1's layout that choice fell on another register than the
sign-off's at every corner, and ingress 1's outputs read 6.1 ps better at FF
hold, past the 5 ps allowed, until both moved to the sign-off's extraction
and register. The release 1.0 views read inputs 24 to 64 ps better and
outputs 13 to 43 ps worse; test-handoff-compare writes views as release 1.0
did and sees them fail, and the reset bound of release 1.0 as well. Three
causes were found and removed in release 1.0.1:

- The views had no on-chip variation on their setup and hold arcs, so input
  checks at the top lacked 13 to 33 ps. They are now written with the block's
  derates.
- The hand-off budgets counted from the plain mean arrival, 385.8 ps at SS,
  where the block counts inputs and outputs alike from the reference
  register's late arrival for setup (417.6 ps) and early arrival for hold
  (196.7 ps at FF). The plain mean made inputs about 30 ps better at setup and
  16 ps better at hold, and outputs about 32 ps worse at setup. For one
  output, ``eg1_tdata[28]`` at SS, the router's timer on the sign-off's
  parasitics and with the sign-off's reference register gives an arrival of
  692.1 ps and a late reference arrival of 423.8 ps; counted from the late
  arrival that is +201.7 ps, and the sign-off gives +201.6 ps. The router's
  timer itself counts an output's setup budget from the early arrival with a
  credit for the shared clock path (+165.9 ps), so the flow's own reports are
  more cautious on outputs than the sign-off.
- The reset bound allowed the tree's insertion again at the top.

In scan shift the top read the views under hce_shift.sdc at all three
corners with every boundary path constrained and met (run 31: the worst setup
slack at SS is +7,481.1 ps, at the scan inputs against the 10 ns shift clock,
and the worst hold slack at FF +5.3 ps, at egress 0's inputs).
No driver or clock-port delay is counted twice: the views have no driving
cell on the clock pin, and the top's own driver stands for the block's.

Power
-----

On the workload run at TT the sign-off gives 117.7 mW (run 31), of which
93.8 mW in the 14 SRAMs and 5.2 mW in the clock network (release 1.1:
118.1 mW). The SRAM figures are estimates: the macros have typical
views only, and their power comes from those views' tables.

Derivative hce_c8
-----------------

``hce_c8`` is the engine with eight contexts and 16 SRAM macros (eight station
banks and eight buffers), for a radio that keeps two open streams on each
ingress pipe at the full rate (interface specification, Throughput, and
Derivative hce_c8). It is delivered as a hardened block of its own. ``make
DESIGN=hce_c8 handoff`` writes its views into build/hce_c8/handoff, each named
``hce_c8`` where ``hce``'s are named ``hce`` (hce_c8.gds, hce_c8.lef,
hce_c8_slow.lib to hce_c8_shift_fast.lib, hce_c8.v, hce_c8.spef,
hce_c8_func.sdc and hce_c8_shift.sdc), and ``make DESIGN=hce_c8
release-checks`` reads them at a minimal top level in both modes at SS, TT and
FF. The views are made as ``hce``'s are (section Views). The cell in the
views and the netlist is ``hce_c8``; its ports are ``hce``'s, name for name
and bit for bit. The figures of this section come from run 31, the release
run of release 1.2 (runs/r15_release_1.2.rst), unless they name another run.

.. list-table::
   :header-rows: 1

   * - Item
     - ``hce``
     - ``hce_c8``
   * - Contexts, SRAM macros
     - 6, 14 (eight banks, six buffers)
     - 8, 16 (eight banks, eight buffers)
   * - Open streams at the full rate
     - one on each ingress pipe
     - two on each ingress pipe
   * - Die (fixed at each product's freeze)
     - 270.270 x 193.050 um
     - 289.548 x 206.820 um (59,884.3 um2)
   * - Cells after synthesis; in the final layout without taps and fill
     - 63,310; 72,211
     - 72,339; 84,657
   * - Registers, scan chains
     - 22,459 in 16 chains of 1,403 or 1,404
     - 24,479 in 16 chains of 1,529 or 1,530
   * - Power on the workload at TT, in the macros
     - 117.7 mW, 93.8 mW
     - 132.0 mW, 109.4 mW
   * - Static drop, VDD and VSS
     - 1.20%, 1.18%
     - 1.07%, 1.33%
   * - Mean clock arrival at the registers, SS, TT, FF (sign-off, run 31)
     - 394.9, 277.1, 211.6 ps
     - 394.6, 282.0, 218.7 ps
   * - Reset bound at the top, SS, TT, FF (500 ps less the insertion to the
       synchronizer)
     - 160.0, 261.1, 318.5 ps
     - 151.4, 248.8, 304.7 ps

The ports, their budgets, their order, edges and layers, the clock, the reset
and scan rules and the views' formats are those of ``hce``: a top that takes
``hce`` takes ``hce_c8`` with the cell's name, its abstract and the pin
positions below changed. The scan ports and the shift budget are the same.

Pins
~~~~

Every stream pin is on the south edge in the fabric bridge's order
(flow/pin_order.txt), as in ``hce``, over the wider edge; the pin centres
below are read from the abstract hce_c8.lef of run 25, and run 31's has the
same pin shapes.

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
     - x = 0.204 to 64.908
   * - Ingress 1
     - 149
     - South
     - M5, M7
     - x = 65.360 to 130.064
   * - Egress 0
     - 147
     - South
     - M5, M7
     - x = 130.524 to 195.084
   * - Egress 1
     - 147
     - South
     - M5, M7
     - x = 195.536 to 260.112
   * - Descriptor
     - 66
     - South
     - M5, M7
     - x = 260.556 to 289.296
   * - ``clk``
     - 1
     - West
     - M4
     - y = 3.660
   * - ``rst_n``
     - 1
     - West
     - M6
     - y = 6.992
   * - Scan (``scan_en``, ``scan_in``, ``scan_out``)
     - 33
     - West
     - M4, M6
     - y = 10.332 to 117.132

Power grid
~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9, 14 straps of ``VDD`` and 15 of ``VSS``,
1.6 um wide at a pitch of 20 um per rail, the first ``VDD`` at x = 15.252 um
and the first ``VSS`` at x = 5.252 um, from y = 2.151 to 204.669 um; M8 runs
across the core below them as in ``hce``. The SoC grid must land on every M9
strap, since the drop of 1.07% on ``VDD`` (7.5 mV, at station bank 0) and
1.33% on ``VSS`` (9.3 mV, at a clock buffer below the row) is computed with each strap fed over its
whole length. The drop run puts the macros' Liberty power on the workload
and adds the specification's 3 mW for each station bank and 5 mW for each
buffer (64 mW in all), 109.4 mW in the 16 macros.

Timing at the top
~~~~~~~~~~~~~~~~~

The hand-off constraints count the same budgets as ``hce``'s from the clock
port, with the reference register that the sign-off chose at each corner
(early and late arrival 365.7 and 423.7 ps at SS, 261.5 and 302.7 ps at TT,
202.5 and 235.1 ps at FF, run 31). ``make DESIGN=hce_c8 handoff-check`` timed
every boundary path of both modes at the three corners with all constrained
and met, and ``make DESIGN=hce_c8 handoff-compare`` gave every interface
within 5 ps of the flat block or worse than it but the reset, which reads
5.5 ps better (release 1.1: every interface within 1.6 ps):

.. include:: integration_boundary_hce_c8.rst

In scan shift the worst setup slack at the top at SS is +7,500.6 ps, at the
scan outputs against the 10 ns shift clock (the reset's bound aside), and the
worst hold slack at FF +6.7 ps, at egress 0's inputs (run 31).
