Integration notes
=================

The engine is delivered as one hardened block, ``hce``, for the SoC's top
level. ``make handoff`` writes its views into build/handoff from the final
layout that ``make signoff`` builds, and ``make release-checks`` reads them at
a minimal top level. The figures on this page are run 43's, the layouts of
release 1.3.2 that are delivered (runs/r22_port_choice.rst), measured on
those layouts as run 44 rebuilt them, equal to the bit, unless a figure
names another run or release. Releases 1.2, 1.2.1 and 1.3 laid the products
out again and kept their pins. Release 1.2.1 drives the clock pin into one
buffer next to it, so the views' clock pin load is that buffer's input and a
short wire again. The
derivative ``hce_c8``, with eight contexts, and the speed grade ``hce_1g2``,
``hce`` at 833 ps, are blocks of their own with the same ports. The sections
Derivative hce_c8 and Speed grade hce_1g2 give what differs.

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
   * - Two-beat frames (17 to 32 bytes) at ingress, one stream on each pipe
     - 4 cycles a frame, one more than the specification's rate
     - 3 cycles a frame, the specification's rate
   * - Idle latency of a two-beat frame, header beat to first egress beat
     - 34 cycles
     - 26 or 27 cycles (interface specification, Latency)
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

What changes at the ports in release 1.3
----------------------------------------

Release 1.3 adds a skid stage behind the egress ports' output registers and
the descriptor queue's head register (design plan, Release 1.3), and keeps
the ports, the pin order, the outline, the port budgets and the views'
formats of release 1.2.1. The abstracts of run 41 have release 1.2.1's pins,
shape for shape, in ``hce`` and ``hce_c8``. The protocol at the ports is
unchanged. A two-beat frame still takes 26 or 27 cycles at idle from its
header beat to its first egress beat in ``hce`` and ``hce_1g2`` and 27 or 28
in ``hce_c8``, by its kind and length (interface specification, Latency), and
the lookup still takes 8 cycles.

What changed lies behind the ready inputs. ``eg0_tready`` and ``eg1_tready``
now only select load or hold at their port's output registers, about 150
inputs through one mux level, and update ``tvalid``. ``desc_ready`` does the
same at the descriptor queue's head register, and still clears the ports'
pending flags through two gates. The ``tready`` pins no longer reach the
FIFO's pop, count or credits. Each pin still drives one input buffer, so its
capacitance in the views hardly moves (SS, TT and FF, in fF):

.. list-table::
   :header-rows: 1

   * - Pin
     - ``hce`` 1.2.1
     - ``hce`` 1.3
     - ``hce_c8`` 1.2.1
     - ``hce_c8`` 1.3
     - ``hce_1g2`` 1.3
   * - ``eg0_tready``
     - 0.88, 0.92, 1.00
     - 0.87, 0.91, 0.99
     - 1.15, 1.20, 1.28
     - 0.82, 0.86, 0.91
     - 1.56, 1.66, 1.81
   * - ``eg1_tready``
     - 0.88, 0.93, 1.01
     - 0.88, 0.93, 1.00
     - 0.86, 0.90, 0.98
     - 0.83, 0.88, 0.95
     - 0.74, 0.77, 0.81
   * - ``desc_ready``
     - 1.02, 1.07, 1.14
     - 1.00, 1.05, 1.13
     - 1.01, 1.06, 1.13
     - 1.02, 1.06, 1.14
     - 1.59, 1.69, 1.83

Release 1.2.1's values are read from the views of run 36. At the top, under
the hand-off constraints at SS, ``hce``'s ready inputs met setup in release
1.3 with +73.0 ps (``eg0_tready``), +57.1 ps (``eg1_tready``) and +52.4 ps
(``desc_ready``), against +53.4, +58.2 and +57.4 ps in release 1.2.1; the
boundary table in section Timing at the top gives release 1.3.2's.

Release 1.3 also delivers ``hce_1g2``, a new product with views of its own
named ``hce_1g2`` (section Speed grade hce_1g2).

What changes at the ports in release 1.3.1
------------------------------------------

Release 1.3.1 mends five faults of the RTL behind the ports and keeps the
ports, the pin order, the outline, the port budgets and the views' formats
of release 1.3; the products were laid out anew by the same flow. A top
built for release 1.3 takes release 1.3.1 without a change of its netlist or
constraints. What the radio MACs and the packet processor see (interface
specification, sections Contexts, Where requests meet, Configuration packets
and Reset):

* ``ig0_tready``, ``ig1_tready``, ``eg0_tvalid``, ``eg1_tvalid`` and
  ``desc_valid`` fall at most 4 cycles after ``rst_n`` falls, a cycle before
  the control state takes its reset, where release 1.3 took 5 and completed
  one more transfer at that edge. The release of reset is unchanged.
* A configuration packet on ingress 0 no longer acts on the frame ahead of
  it.
* Each frame that finds no free context closes an open A-MSDU of its own, so
  A-MSDUs can close earlier under many open streams, and no pipe waits for a
  TIMEOUT behind the other's close. One station and TID's frames on the two
  pipes are taken in the order in which they reach the converters.
* A frame right behind a dropped opening frame of its stream no longer
  inherits that frame's open time, so its A-MSDU closes a full TIMEOUT after
  its own open.

Traffic that keeps the full rate
--------------------------------

The interface specification (Throughput) gives three rules under which both
ingress pipes keep one beat a cycle, less one cycle for each frame whose
subframe has more 16-byte chunks than the frame has beats. Its third rule,
on the contexts held, and the free time of a dropped frame's context
(Contexts) were corrected after release 1.3.1 to what the design does.
Traffic planned by release 1.3.1's third rule should be checked again: that
rule admitted, among others, 41-byte frames two to an A-MSDU with one stream
on each pipe of ``hce`` and 32-byte frames four to an A-MSDU with two streams
on each pipe of ``hce_c8``, which miss the rate. Release 1.3.2 changes the
egress port choice (Egress and descriptor), so that the rules hold with the
pipes out of step as well.

For a stream of equal untagged frames on each pipe, or two on each pipe of
``hce_c8`` that alternate frame by frame, with egress always ready, the rules
admit the frame sizes below (``m`` counts 16-byte steps). The first rule
(egress condition) sets most of the pattern: a frame whose last beat holds 8
bytes or fewer takes no extra ingress cycle, while its subframe and the
26-byte header still fill more egress rows.

.. list-table::
   :header-rows: 1

   * - Frames to an A-MSDU
     - ``hce`` and ``hce_1g2``, one stream on each pipe
     - ``hce_c8``, one stream on each pipe
     - ``hce_c8``, two streams on each pipe
   * - 2
     - 16m + 9 and 16m + 10 bytes, from 57
     - 17 to 26, then 16m + 9 and 16m + 10 from 41
     - 16m + 9 and 16m + 10, from 57
   * - 3
     - 17 to 30, then 16m + 9 to 16m + 14 from 41
     - 17 to 30, then 16m + 9 to 16m + 14 from 41
     - 17 to 20, then 16m + 9 to 16m + 14 from 57
   * - 4
     - 17 to 32, then 16m + 9 to 16m + 16 from 41
     - 17 to 32, then 16m + 9 to 16m + 16 from 41
     - 17 to 24, 41 to 44, then 16m + 9 to 16m + 16 from 57

``make rate-rules`` runs every one of these cases and every other size from
17 to 400 bytes on the RTL of all three products, 960 frames on each pipe,
with both pipes starting in the same cycle, and compares the result with the
rules. In runs/r21_throughput_rules.rst each of the 1,568 admitted cases kept
the rate and each of the 3,040 others missed it. Traffic of mixed sizes must
be checked against the rules A-MSDU by A-MSDU.

``make rate-skew`` runs the admitted cases again with either pipe starting 1
to 24 cycles after the other, 480 frames on each pipe. In
runs/r22_port_choice.rst all 57,600 runs with one stream on each pipe kept
the rate, in all three products. Of the 17,664 runs with two streams on each
pipe of ``hce_c8``, 8 missed it: frames of 57 and 58 bytes two to an A-MSDU,
which fill both egress ports in every cycle, with ingress 0 starting 16 to 19
cycles after ingress 1. One to six A-MSDUs then close early within 100
cycles of the first descriptor, and the pipes take up to 2,406 cycles
against 2,400. Release 1.3.1's RTL gives the same figures for these runs.
Before release 1.3.2, one short stream on each pipe out of step could lose up
to 49% of the rate while both streams took turns on one egress port.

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

The static drop is 1.20% of VDD (8.4 mV) and 0.96% on VSS (6.7 mV), against
the specification's limit of 2.5%, which is the block's share of the SoC's
budget.

Clock
-----

``clk`` is the only clock, at 1.0 ns in operation and 10 ns in scan shift.
The tree is built inside the block, and the timing views carry its insertion
delay in their arcs. The pin drives one BUFx16f_ASAP7_75t_R placed next to
it, from which the tree is built, and the views give the pin 2.34 fF at SS,
2.50 fF at TT and 2.76 fF at FF (release 1.2: 13.6 fF at SS, with the tree's
root 92 um inland; release 1.1: 2.9 fF). The tree was built for a pin driven
like a BUFx4f at SS (``set_driving_cell`` in the block's constraints).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean clock arrival at the registers (sign-off)
     - 391.0 ps
     - 280.4 ps
     - 218.1 ps
   * - Mean arrival, midway between early and late (hand-off measurement)
     - 391.0 ps
     - 280.4 ps
     - 218.1 ps
   * - Reference register's early and late arrival in the hand-off
       constraints
     - 361.1, 420.9 ps
     - 258.2, 302.6 ps
     - 201.7, 234.6 ps
   * - Early insertion to the reset synchronizer from the clock pin
     - 362.1 ps
     - 261.0 ps
     - 203.1 ps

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
(to 137.9 ps at SS, 239.0 ps at TT and 296.9 ps at FF). At the top it is meant
to stand for what 500 ps means in the block, and it does to 0.1 ps in
``hce`` and ``hce_1g2`` and 0.0 ps in ``hce_c8`` (the boundary tables,
section Timing at the top). In release 1.2 the
tree's root buffer stood 92 um from the clock pin (78 um in ``hce_c8``), the
pin drove 13.6 fF (10.0 fF) of wire and input, and the views' arc, tabulated
over the pin's transition, read the bound 8.7 ps (5.5 ps) better than the flat
block.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - ``rst_n`` low, least
     - 4
   * - From ``rst_n`` high to ``tready`` high (the table clear)
     - 261
   * - Minimum reset length, ``rst_n`` low to ``tready`` high
     - 265

No transfer may be offered as complete while the block is in reset or clears
its table: ``ig*_tready``, ``eg*_tvalid`` and ``desc_valid`` fall a cycle
before the logic behind them takes its reset and stay low until it ends.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, from ``scan_in[i]`` to ``scan_out[i]``
   * - Length
     - 1,422 cells in thirteen chains and 1,423 in three (22,755 in all)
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

Every row reads at most 2.2 ps better than the flat block (the scan inputs
at FF hold), and the reset 0.1 ps. The ready inputs read worse in the views
than in the flat block at SS setup, by 1.1 ps (egress 0), 9.3 ps (egress 1)
and 10.7 ps (the descriptor's). That errs on the safe side for the top, and
the check allows it. Its cause was not traced. In release 1.2 the reset read
8.7 ps better, and in release 1.1 every row read within 1.7 ps. In release 1.0.1 the
views were written on the flow's extraction and the reference register was
chosen on it by the sign-off's rule, so outputs read 5 to 11 ps worse at
setup; with release 1.1's layout that choice fell on another register than the
sign-off's at every corner, and ingress 1's outputs read 6.1 ps better at FF
hold, past the 5 ps allowed, until both moved to the sign-off's extraction and
register. The release 1.0 views read inputs 24 to 64 ps better and outputs 13
to 43 ps worse; test-handoff-compare writes views as release 1.0 did and sees
them fail, and the reset bound of release 1.0 as well. Three causes were found
and removed in release 1.0.1:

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
corners with every boundary path constrained and met: the worst setup slack
at SS is +7,525.8 ps, at the scan inputs against the 10 ns shift clock (the
reset's bound aside), and the worst hold slack at FF +9.4 ps, at
``desc_ready``.
No driver or clock-port delay is counted twice: the views have no driving
cell on the clock pin, and the top's own driver stands for the block's.

Power
-----

On the workload run at TT the sign-off gives 118.7 mW, of which 93.8 mW in
the 14 SRAMs and 5.5 mW in the clock network. The SRAM figures
are estimates: the macros have typical views only, and their power comes
from those views' tables.

Derivative hce_c8
-----------------

``hce_c8`` is the engine with eight contexts and 16 SRAM macros (eight station
banks and eight buffers), for a radio that keeps two open streams on each
ingress pipe at the full rate, for the traffic that meets the rules of the
interface specification, Throughput (section Traffic that keeps the full
rate above, and Derivative hce_c8 in the specification). It is delivered as a hardened block of its own. ``make
DESIGN=hce_c8 handoff`` writes its views into build/hce_c8/handoff, each named
``hce_c8`` where ``hce``'s are named ``hce`` (hce_c8.gds, hce_c8.lef,
hce_c8_slow.lib to hce_c8_shift_fast.lib, hce_c8.v, hce_c8.spef,
hce_c8_func.sdc and hce_c8_shift.sdc), and ``make DESIGN=hce_c8
release-checks`` reads them at a minimal top level in both modes at SS, TT and
FF. The views are made as ``hce``'s are (section Views). The cell in the
views and the netlist is ``hce_c8``; its ports are ``hce``'s, name for name
and bit for bit.

.. list-table::
   :header-rows: 1

   * - Item
     - ``hce``
     - ``hce_c8``
   * - Contexts, SRAM macros
     - 6, 14 (eight banks, six buffers)
     - 8, 16 (eight banks, eight buffers)
   * - Open streams at the full rate, within the Throughput rules
     - one on each ingress pipe
     - two on each ingress pipe
   * - Die (fixed at each product's freeze)
     - 270.270 x 193.050 um
     - 289.548 x 206.820 um (59,884.3 um2)
   * - Cells after synthesis; placed in the final layout (the sign-off's
       count)
     - 64,990; 74,160
     - 73,844; 85,115
   * - Registers, scan chains
     - 22,755 in 16 chains
     - 24,775 in 16 chains of 1,548 or 1,549
   * - Power on the workload at TT, in the macros
     - 118.7 mW, 93.8 mW
     - 132.6 mW, 109.4 mW
   * - Static drop, VDD and VSS
     - 1.20%, 0.96%
     - 1.07%, 0.92%
   * - Mean clock arrival at the registers, SS, TT, FF (sign-off)
     - 391.0, 280.4, 218.1 ps
     - 386.7, 279.7, 218.4 ps
   * - Clock pin capacitance in the views, SS, TT, FF
     - 2.34, 2.50, 2.76 fF
     - 2.33, 2.50, 2.76 fF
   * - Reset bound at the top, SS, TT, FF (500 ps less the insertion to the
       synchronizer)
     - 137.9, 239.0, 296.9 ps
     - 167.3, 256.3, 308.2 ps

The ports, their budgets, their order, edges and layers, the clock, the reset
and scan rules and the views' formats are those of ``hce``: a top that takes
``hce`` takes ``hce_c8`` with the cell's name, its abstract and the pin
positions below changed. The scan ports and the shift budget are the same.

Pins
~~~~

Every stream pin is on the south edge in the fabric bridge's order
(flow/pin_order.txt), as in ``hce``, over the wider edge; the pin centres
below are read from the abstract hce_c8.lef.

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
0.92% on ``VSS`` (6.4 mV, at station bank 6) is computed with each strap fed
over its whole length. The drop run puts the macros' Liberty power on the workload
and adds the specification's 3 mW for each station bank and 5 mW for each
buffer (64 mW in all), 109.4 mW in the 16 macros.

Timing at the top
~~~~~~~~~~~~~~~~~

The hand-off constraints count the same budgets as ``hce``'s from the clock
port, with the reference register that the sign-off chose at each corner
(early and late arrival 357.3 and 416.2 ps at SS, 258.9 and 300.3 ps at TT,
202.8 and 234.1 ps at FF). ``make DESIGN=hce_c8 handoff-check`` timed
every boundary path of both modes at the three corners with all constrained
and met. ``make DESIGN=hce_c8 handoff-compare`` gave every interface at most
1.2 ps better than the flat block (the scan inputs at FF hold) and the reset
0.0 ps. No row reads more than 5.8 ps worse than the flat block (the
descriptor's inputs at SS setup):

.. include:: integration_boundary_hce_c8.rst

In scan shift the worst setup slack at the top at SS is +7,496.9 ps, at the
scan inputs against the 10 ns shift clock (the reset's bound aside), and the
worst hold slack at FF +5.0 ps, at ingress 0's inputs.

Speed grade hce_1g2
-------------------

``hce_1g2`` is ``hce`` at six contexts closed at 833 ps (1.2 GHz), for the
SoC's higher bin. It is delivered as a hardened block of its own, in
``hce``'s outline with ``hce``'s pins, pin order, macro placement, grid and
M9 straps, so a top that takes ``hce`` takes ``hce_1g2`` with the cell's name
changed. ``make DESIGN=hce_1g2 handoff`` writes its views into
build/hce_1g2/handoff, each named ``hce_1g2`` (hce_1g2.gds, hce_1g2.lef,
hce_1g2_slow.lib to hce_1g2_shift_fast.lib, hce_1g2.v, hce_1g2.spef,
hce_1g2_func.sdc and hce_1g2_shift.sdc), and ``make DESIGN=hce_1g2
release-checks`` reads them at a minimal top level in both modes at SS, TT
and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - ``hce``
     - ``hce_1g2``
   * - Clock ``clk`` in operation
     - 1,000 ps
     - 833 ps (the scan clock stays 10 ns)
   * - Port budgets
     - 400 ps ingress, 500 ps egress and descriptor
     - the same, in picoseconds
   * - Port skew bar (5% of the period or 30 ps)
     - 50 ps
     - 41.65 ps
   * - Mean clock arrival at the registers, SS, TT, FF (sign-off)
     - see section Clock
     - 415.7, 297.6, 230.7 ps
   * - Port skew at SS, TT, FF (sign-off)
     - see section Clock
     - 18.6, 13.2, 11.7 ps
   * - Clock pin capacitance in the views, SS, TT, FF
     - 2.34, 2.50, 2.76 fF
     - 2.34, 2.50, 2.76 fF
   * - Reset bound at the top, SS, TT, FF (500 ps less the insertion to the
       synchronizer)
     - see section Reset
     - 119.1, 225.8, 287.4 ps
   * - Scan chains
     - 16 chains, shift at 10 ns
     - the same
   * - Power on the workload at TT, in the macros
     - 118.7 mW, 93.8 mW
     - 142.2 mW, 112.1 mW
   * - Static drop, VDD and VSS
     - 1.20%, 0.96%
     - 1.43%, 1.03%

The drop run puts the macros' Liberty power on the workload and adds the
specification's figures scaled to 1.2 GHz, 3.6 mW for each station bank and
6.0 mW for each buffer. The worst drop on ``VDD`` is 10.0 mV (at station
bank 0's macro, ``u_hce.u_front.u_lookup.g_bank[0].u_bank.u_sram.u_macro``)
and on ``VSS`` 7.2 mV (at station bank 7's macro), with every M9 strap fed
over its whole length, as for ``hce``.

The hand-off constraints count the budgets from the clock port, with the
reference register that the sign-off chose at each corner (early and late
arrival 382.3 and 449.3 ps at SS, 275.0 and 320.7 ps at TT, 214.0 and
247.5 ps at FF). ``make DESIGN=hce_1g2 handoff-check`` timed every boundary
path of both modes at the three corners with all constrained and met. ``make
DESIGN=hce_1g2 handoff-compare`` gave no interface more than 4.2 ps better
than the flat block (the scan inputs at FF hold) and the reset 0.1 ps:

.. include:: integration_boundary_hce_1g2.rst

The ready inputs ``eg0_tready``, ``eg1_tready`` and ``desc_ready`` drive the
egress output registers and the descriptor's head register through one mux
level each (design plan, Release 1.3), so their setup slack at SS is the
smallest of the block's (+19.1 ps, egress 0 at the sign-off). A top
that misses its own budget to these pins has no margin in the block to draw
on.
