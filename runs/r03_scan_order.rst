Scan chains ordered by clock leaf
=================================

Run 7 reached GDS with about 14,900 hold cells. Following each one forward to
its endpoint sorted them as:

.. list-table::
   :header-rows: 1

   * - Endpoint of the hold cell
     - Cells
   * - Scan input (SI) of a flip-flop
     - 10,943
   * - SRAM input
     - 2,690
   * - Data input (D) of a flip-flop
     - 716
   * - Other logic or a net with several loads
     - 558

The flow's constraints leave ``scan_en`` free, so every chain hop is timed for
hold. The chains were stitched by location after global placement, before the
tree existed, and neighbours in a chain mostly hang on different leaves of the
tree, often behind different clock gates. The timer sees the registers up to
93 ps apart (CTS-0928), while a direct QN to SI hop has only the flip-flop's
own delay.

After the tree, flow/scan_restitch.tcl now orders the cells of each chain by
their clock leaf. A chain keeps its cells and both ends, and within a leaf the
cells keep the order of the snake, so the scan wires stay short. The 16 chains
then change leaf 2,062 times in all, against about 22,000 hops before.

Run 8 is run 7's flow with that step, on a netlist synthesized again from the
RTL then in the tree (59,091 cells against 59,141). A trial of the same flow
in build/route-scan gave much the same figures (4,019 and 2,702 hold cells,
+55 ps and +8.5 ps extracted).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Hold cells at the tree
     - 11,134
     - 3,647
   * - Hold cells at global route
     - 3,763
     - 1,059
   * - Setup at global route
     - +16.9 ps
     - +24.8 ps
   * - Setup, extracted (ECO stage)
     - +31.6 ps
     - +38.3 ps
   * - Hold, extracted (ECO stage)
     - +3.7 ps
     - +3.5 ps
   * - Edges over the adjusted capacity at global route
     - 527 (543 tracks)
     - 1,229 (1,253 tracks), all with free tracks
   * - Detailed route violations
     - 0
     - 0
   * - Cell area
     - 14,198 um2
     - 13,519 um2
   * - Clock tree, global route, detailed route
     - 30 s, 21 s, 34 s
     - 28 s, 21 s, 43 s

The ECO stage again found nothing to repair. The first final stages of run 8
kept run 7's DEF and GDS, because the make rule marked the ECO result itself
as old for the flow. The rule now marks only the inputs of the ECO variant's
5_route files, so the final stages follow every new ECO result. The scan shift simulation has not
been run on the new order, and the chains' order in the placed DEF (which the
floorplan check reads) is still the placement's.
