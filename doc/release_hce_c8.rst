hce_c8 release 1.1
==================

This is the first release of the derivative ``hce_c8``: the engine with eight
contexts and 16 SRAM macros (eight station banks and eight buffers), built
from the RTL of ``hce`` release 1.1 with ``NUM_CONTEXTS`` = 8, in its frozen
outline of 289.548 x 206.820 um and with ``hce``'s pin order, port budgets and
scripts. Eight contexts let two open streams on each ingress pipe keep the
full rate, where ``hce`` keeps one, for the traffic that meets the rules of
the interface specification (Throughput and Derivative hce_c8). The release takes the number of the RTL it is built
from. The release run is run 25 (runs/r14_release_hce_c8.rst), from one clean
clone of commit 816d2b3 with the locked files beside it, which released
``hce`` again from the same checkout.

What it contains
----------------

* The block ``hce_c8`` (rtl/hce_c8.sv, which instantiates ``hce`` with eight
  contexts and the same ports), its description designs/hce_c8.json and its
  sign-off configuration signoff/hce_c8.toml with the locked limits
  signoff/hce_c8.limits.toml.
* Hand-off views named ``hce_c8``: GDS, abstract LEF, Liberty in operation and
  in scan shift at SS, TT and FF with the block's on-chip variation, the final
  netlist, SPEF and the stand-alone constraints of both modes
  (``make DESIGN=hce_c8 handoff``, doc/integration.rst, Derivative hce_c8).

What changed for the release
----------------------------

Run 24 laid ``hce_c8`` out from release 1.1's RTL and missed one item, the
port skew at SS: 51.0 ps against 50 at the register that ends scan chain 15,
behind buffer 4's input clock gate. The chains kept the ends that stitching by
location gave them. The layout now chooses, after the clock tree, each chain's
last register among the chain's cells within 30 um of its port's buffer whose
clock arrives nearest the mean, when the stitched end lies more than 10 ps
from it (flow/scan_restitch.tcl, set for ``hce_c8`` in flow/config.mk). Five
chains changed their end (8 to 11 and 15); the port skew at SS is 27.1 ps. ``hce`` keeps the
chain ends of its release 1.1 layout, and its rebuilt GDS, netlist and SPEF
equal run 23's. Nothing else changed: RTL, constraints, outline, pin order
and the other scripts are those of run 24.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` release 1.1 (runs 23 and 25)
     - ``hce_c8`` release 1.1 (run 25)
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks; release bars 29
     - SIGNOFF PASS, 28 checks; release bars 29
   * - Own checks, release checks
     - 13 of 13, 9 of 9
     - 13 of 13, 9 of 9
   * - Setup slack at SS
     - +64.5 ps
     - +43.4 ps, from ``eg0_tready`` into egress port 0's count
   * - Hold slack at FF
     - +9.5 ps
     - +10.3 ps, between two buffers' registers on a scan path
   * - Port skew at SS
     - 43.9 ps
     - 27.1 ps (run 24: 51.0 ps)
   * - Synthesized cells
     - 63,310
     - 72,339
   * - Utilization at the floorplan, frozen outline
     - 53.02%
     - 53.51%
   * - Lookup at the converter
     - 8 cycles
     - 8 cycles for every bank, candidate and pipe
   * - Ingress stall beyond one a frame
     - 0
     - 0, with four open streams of two-beat frames
   * - Static drop, VDD and VSS
     - 1.20%, 0.86%
     - 1.07%, 0.92%
   * - Power on the workload at TT, in the macros
     - 118.1 mW, 93.8 mW
     - 132.4 mW, 109.4 mW
   * - SLVT share
     - 2.36%
     - 1.88%
   * - Clock arrivals at SS, spread; hold cells
     - 83.4 ps; 4,387
     - 78.5 ps; 4,745
   * - Boundary slack of the views against the flat block
     - within 1.7 ps either way
     - within 1.6 ps either way

What stays open
---------------

The README lists the open items of both products; those of release 1.1 hold
for ``hce_c8`` as well. Its own: the DRC deck ran on part of the die's
windows, as it states; the survivors of its mutant runs (28 of 30 and 19 of
20 caught) are listed in tb/README.rst with the reasons why the ports cannot
show them; its clock arrivals spread over 78.5 ps at SS against an aim of
about 60 ps; and the chain ends' distance from the mean moved by up to 31 ps
between the estimate after the tree, on which the layout chooses them, and
the sign-off at SS (chain 13's end from -6.6 to +24.0 ps, chain 15's new end
from +4.4 to +27.1 ps), which the window of 10 ps does not allow for.

Release 1.2 (doc/release_1.2.rst) keeps this RTL and changes the layout of
both products; among other things it chooses the chain ends on global routes,
where they lie within 4.3 ps of their sign-off figure in ``hce_c8``.
