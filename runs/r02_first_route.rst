First clock tree and route to GDS
=================================

These runs took the placed design of run 3 (netlist of the synthesis recorded
in build/synth/inputs.sha256 at the time, ``NUM_CONTEXTS`` = 6) through the
clock tree, global and detailed routing, the ECO stage and the merged GDS
(``make layout``). Setup is at the slow corner and hold at the fast corner,
each with both corners loaded in one session.

Detailed placement stopped at first (DPL-0033): the partial blockages that
limit the density of the macro channels also covered the end caps at the ends
of the channel rows. Each blockage now stops a quarter micron inside the row
ends, and the channels still fill to 14% to 20% only.

Clock tree
----------

The SRAM clock pins come off the clock net before the tree and join the
register tree after it (flow/cts_prepare.tcl and flow/cts_finish.tcl). Clock
wires are estimated on M5, and the tree is built from BUFx8 and BUFx12f with a
skew limit of 30 ps. It came out at 420 to 445 ps of latency at the slow
corner, 25 ps of skew and 46 ps of slew at the registers.

In run 4 each SRAM joined the ungated leaf with the nearest flip-flop. That
flip-flop stood 60 to 110 um away, because the wrapper registers next to the
macros are all behind clock gates, and four banks then shared one leaf:

::

   clkbuf_leaf_61_clk/Y (BUFx8_ASAP7_75t_R)    18 loads  130 fF    251.58
   u_front.u_lookup.g_bank[5]...u_macro/clk    slew 464   +201.54   453.12
   u_front.u_lookup.g_bank[5]...u_macro/wd_in[2]                  slack -206.89

The SRAM was clocked 240 ps after its wrapper's registers, and hold repair
could not recover that (-252 ps before, -207 ps after, RSZ-9481). Run 5 let
an SRAM join the leaf of the nearest clock gate too, which spread the macros
over more leaves but left the same long wires. Since run 6 every SRAM has a
BUFx8 of its own beside its clock pin, fed from the leaf of its nearest sink,
mostly a clock gate of its own wrapper. The SRAM is then clocked a little
ahead of the wrapper's registers, which its 50 ps input hold wants anyway.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree)
     - Run 4
     - Run 5
     - Run 7
   * - Worst hold before repair
     - -252 ps
     - -185 ps
     - -112 ps
   * - Worst hold after repair (10 ps margin)
     - -207 ps
     - +1 ps
     - +10 ps
   * - Worst setup after repair
     - +0 ps
     - +4 ps
     - +33 ps
   * - Hold cells added at the tree
     - about 2,200
     - about 9,000
     - 11,134

Hold repair may use the HB delay cells, which the platform bars with every
other weak cell (``*xp*``). The routed design holds 7,425 HB1xp67.

Routing
-------

Run 6 stopped at the start of global routing (DRT-0073): none of the 2,714
macro pins had an access point, because ``place_macro -exact`` had kept the
macros off the M4 tracks. Without ``-exact`` the macros move onto the tracks
(by under 0.05 um), and the channels stay at 8 um or more.

In run 7 global routing ended with 543 tracks over the adjusted capacity on
527 gcell edges, every one with free tracks, so no edge is over its real
capacity. M6 is the fullest layer at 32%. Setup was +16.9 ps and hold +10.3 ps
after the global route's repair, which added another 3,763 hold cells.
Detailed routing finished in 30 s with 0 violations and no antenna fault.

The ECO stage extracted the routed design and found setup +31.6 ps, setup TNS
0 and hold +3.7 ps, so it changed nothing.

.. list-table::
   :header-rows: 1

   * - Stage (run 7)
     - Setup WNS
     - Hold WNS
     - Utilization
     - Wall time
   * - Clock tree
     - +32.7 ps
     - +10.0 ps
     - 55.8%
     - 30 s
   * - Global route
     - +16.9 ps
     - +10.3 ps
     - 56.5%
     - 21 s
   * - Detailed route
     - 
     - 
     - 56%
     - 34 s
   * - Extracted (ECO stage)
     - +31.6 ps
     - +3.7 ps
     - 
     - 
   * - Netlist to GDS
     - 
     - 
     - 
     - about 3.5 min

The sign-off command's timing, electrical, clock and routing checks passed on
the final DEF of run 7 (``--only slack,electrical,clocks,routing``). They took
35 minutes, most of it in the clock checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, func at SS
     - +40.2 ps
   * - Hold slack, func at FF (worst of all)
     - +6.7 ps
   * - Clock latency, skew, slew
     - 377 ps, 70 ps, 37 ps
   * - Port skew
     - 11 ps
   * - Router violations
     - 0
   * - Signal wire
     - 885,767 um

Cell area is 14,198 um2 (28,243 um2 with the macros), against 12,520 um2 after
placement in run 3. Most of the growth is hold cells.

The flow's own drop analysis at the slow corner's 0.63 V, fed over every M9
strap and without the macros' power, read 28.3 mV on VDD (4.5%) and 14.8 mV
on VSS (2.3%). It also warned that part of each bank macro's supply pin metal
meets no strap (PSM-9101, 3.6% of the pin). Neither is the sign-off figure.

Not run or open: sign-off's own drop with the macros' power and the
workload, DRC and LVS of the GDS, and equivalence of the routed netlist. The hold cells (about 14,900
over the tree and the global route) are far more than planned and take room
that the channels were kept for. Their endpoints have not yet been sorted
into scan, macro and functional paths.
