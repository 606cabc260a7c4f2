Trial placement of the full-size netlist
========================================

The first synthesis of the full RTL at ``NUM_CONTEXTS`` = 8 gave 65,558 cells
(24,041 flip-flops), far above the planned 50,000. The counts for each size
tried, from the same RTL and synthesis script, were:

.. list-table::
   :header-rows: 1

   * - NUM_CONTEXTS
     - Cells
     - Flip-flops
     - SLVT share
   * - 6
     - 59,155
     - 22,179
     - 1.2%
   * - 8
     - 65,558
     - 24,041
     - 1.5%
   * - 12
     - 79,275
     - not recorded
     - 1.9%

Each context costs about 3,400 cells, so 6 comes nearest to 50,000, and it was
set as the default. The register count is dominated by the converters' delay
lines and pipeline (3,700 flip-flops each) and the egress FIFOs (1,670 each).

Run 1 stopped when the flow linked the netlist: synthesis maps to RVT, LVT and
SLVT cells, and the flow read only the RVT views. The flow now lists all three
flavours, with RVT first.

Run 2 reached global placement and failed the placed-design checks on two
counts. ``u_reset_sync.sync[0]`` was reported as an unconstrained endpoint,
although ``set_max_delay`` bounds it, because ``rst_n`` has no clocked input
delay by design. The check now accepts an endpoint that a report shows under a
``max_delay`` bound. The worst path, at -847 ps, ran through a 49-load buffer:

::

   u_front.u_lookup.g_bank[2].u_bank.write_entry_held[58]/QN  90.65
   scan_out_buffer_0/Y (BUFx2_ASAP7_75t_R), 49 loads         269.20
   u_drain.u_descriptor.spare_data[59]/D                     1360.08
   slack (VIOLATED)                                          -847.14

Synthesis had tied ``scan_out`` to the same constant net as the descriptor's
zero bits, and the scan stitch script hung the last cell of chain 0 on that
whole net. The stitch script now gives each ``scan_out`` port a net and buffer
of its own and leaves the tie for the other loads. The functional netlist was
broken by this, which the equivalence check of the placed netlist would have
caught.

Run 3 passed every placed-design check and the floorplan check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Worst setup slack
     - -847 ps
     - +73 ps
   * - Total negative slack
     - -29,109 ps
     - 0
   * - Die
     - 269.892 x 192.780 um
     - 269.892 x 192.780 um
   * - Utilization at the floorplan
     - 52.10%
     - 52.10%
   * - Channel density after placement
     - 
     - 15% to 20%
   * - Scan chains
     - 16
     - 16 of 1,386 or 1,387 cells

The placed netlist of run 3 was proved equal to the RTL (scan enable held at
0), and the sign-off command's early check passed on its DEF (lock, placement
taps, exceptions, constrained, sdc). Not yet run: clock tree, routing, hold,
and timing with parasitics. The slack here is with ideal clocks and placement
parasitics estimated from wire length.
