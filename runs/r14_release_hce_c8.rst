Release of hce_c8 and hce from one checkout
===========================================

Run 25 closed the derivative ``hce_c8`` and released it beside ``hce``. The
one change since run 24 is the choice of each scan chain's last register
after the clock tree in ``hce_c8`` (commit 959d448). Its effect was judged
first on a working build: ``make DESIGN=hce_c8 layout`` (4 minutes) and the
sign-off command's timing group alone, where the port skew at SS read 27.1 ps
and every other timing item passed. The pending rows of ``hce_c8`` were then
removed (commit 816d2b3).

The release run used one clean clone of commit 816d2b3 with a copy of the
locked files beside it and an empty build folder, on 8 threads, in this
order:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Minutes
   * - ``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks passed (frozen, antenna, rebuilt, levels,
       faults and record not applicable); own checks 13 of 13
     - 45
   * - ``make DESIGN=hce_c8 handoff release-checks``
     - 9 of 9
     - 1.5
   * - ``make signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks passed; own checks 13 of 13
     - 35
   * - ``make handoff release-checks``
     - 9 of 9
     - 1.5
   * - runs/signoff.csv from the two ``--record`` runs committed in the clone
       (572e2f3; ``hce``'s rows unchanged, ``hce_c8``'s added)
     - 
     - 
   * - ``signoff run signoff/hce_c8.toml --release -j 8``
     - SIGNOFF PASS, 29 checks passed (the record included; frozen, antenna,
       rebuilt, levels and faults not applicable)
     - 37
   * - ``signoff run signoff/hce.toml --release -j 8``
     - SIGNOFF PASS, 29 checks passed (the record included)
     - 28

``hce``'s layout equals release 1.1's (run 23): the merged GDS has the digest
bc677f81208adbfd3a3a6b8daf8d4467e4e7190a535f8f6d6b3b6c2ea73b331d without time
stamps (scripts/gds_digest.py) in both runs, and the final netlist
(sha256 a91c579d...) and SPEF (sha256 84cfa4bd...) are equal byte for byte.
Every figure of its sign-off, its own checks, its clock tables, worst paths
and boundary table equals run 23's. ``hce_c8``'s GDS digest,
2c6391ae7bfb63f6516e8b0437338c985d2727bbceacb0ea45e34188574f05e8, equals that
of the working build of the same commit.

The chain ends
--------------

After the tree, each chain's last register is chosen again where the
stitched end's clock lies more than 10 ps from the mean arrival of the 24,479
scan cells, among the chain's cells within 30 um of its port's buffer and
off the reset synchronizer's first stage (flow/scan_restitch.tcl). The
estimate after the tree is the router's timer on placement parasitics, with
a mean of 447.3 ps at the slow corner. Five chains changed their end:

.. list-table::
   :header-rows: 1

   * - Chain
     - Stitched end, after the tree
     - Chosen end, after the tree
     - Chosen end at sign-off, SS
   * - 8
     - -16.9 ps
     - -0.1 ps
     - +3.0 ps
   * - 9
     - +10.3 ps
     - -0.1 ps
     - -6.5 ps
   * - 10
     - -13.5 ps
     - +0.1 ps
     - +2.8 ps
   * - 11
     - +20.9 ps (+26.9 ps at sign-off in run 24)
     - -0.1 ps
     - +5.3 ps
   * - 15
     - +22.3 ps (+51.0 ps at sign-off in run 24)
     - +4.4 ps
     - +27.1 ps

The worst register on a port path is now the new end of chain 15, in
buffer 3, at 27.1 ps after the mean at SS, 25.8 at TT and 24.2 at FF (run 24:
51.0, 46.0 and 41.9). The drain buffers' branches come out later at sign-off
than the estimate after the tree gives: chain 15's new end moved from +4.4
to +27.1 ps, and chain 13's end, which was kept, from -6.6 to +24.0 ps. The
window does not allow for that; the limit of 50 ps leaves 23 ps.

Figures beside hce
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` (run 25, equal to run 23)
     - ``hce_c8`` (run 25)
   * - Setup slack at SS
     - +64.5 ps, in pipe 0's converter from the delay line's read pointer
       to ``a_nowrite``
     - +43.4 ps, from ``eg0_tready`` into egress port 0's ``count[3]``
       (13 cells, 2 of them hold cells)
   * - Setup slack at TT, FF
     - +188.1 ps, +250.7 ps
     - +170.3 ps, +237.5 ps
   * - Hold slack at FF
     - +9.5 ps, in pipe 0's converter
     - +10.3 ps, from buffer 1's ``data_q[30]`` to buffer 5's
       ``read_data[17]`` on the scan path (+14.1 ps at SS, +17.3 ps at TT;
       ``hce``: +24.9 and +15.7 ps)
   * - Output setup at SS, output hold at FF
     - +193.3 ps (``eg1_tdata[25]``), +46.2 ps (``desc_data[41]``)
     - +176.4 ps (``eg1_tdata[25]``), +49.9 ps (``eg1_tkeep[4]``)
   * - Shift setup at SS
     - +7,498.6 ps to ``scan_out[15]``; +391.3 ps on the reset's bound
     - +7,513.3 ps to ``scan_out[15]``; +395.5 ps on the reset's bound
   * - Port skew at SS, TT, FF
     - 43.9, 40.9, 37.6 ps
     - 27.1, 25.8, 24.2 ps
   * - Clock latency and skew at SS, slew at TT
     - 399 ps, 75 ps, 33.3 ps
     - 395 ps, 70 ps, 38.5 ps
   * - Register arrivals at SS, spread; hold cells
     - 83.4 ps; 4,387
     - 78.5 ps; 4,745 (41.0% inside a unit, 25.4% on scan paths, 14.2% at
       SRAM inputs, 11.1% on port paths)
   * - Static drop, VDD and VSS
     - 1.20%, 0.86%
     - 1.07% (7.5 mV at station bank 0), 0.92% (6.4 mV at bank 6)
   * - Macro power in the drop and power runs
     - 93.8 mW
     - 109.4 mW: the macros' Liberty power on the workload and the locked
       limits' 8 x 3 + 8 x 5 = 64 mW
   * - Power on the workload at TT
     - 118.1 mW
     - 132.4 mW
   * - Synthesized cells, cell area
     - 63,310, 13,743 um2
     - 72,339, 15,432 um2
   * - Utilization at the floorplan; after routing (sign-off)
     - 53.02%; 55.7%
     - 53.51%; 56.3%
   * - Cells in the final layout without taps and fill
     - 75,692
     - 86,718
   * - Global route overflow, last table
     - 496
     - 730
   * - SLVT share
     - 2.36%
     - 1.88% (1,629 cells)
   * - Scan chains
     - 16 of 1,403 or 1,404 cells
     - 16 of 1,529 or 1,530 cells, 2,106 shift cycles with no mismatch
   * - Lookup at the converter, RTL and final netlist
     - 8 cycles
     - 8 cycles for each of 8 banks, 2 candidates and 2 pipes (32 figures),
       28 cycles to egress
   * - Bench, coverage, mutants
     - 12 runs; 99.77% and 99.0%; 29 of 30 and 20 of 20
     - 12 runs; 99.77% and 99.2%; 28 of 30 and 19 of 20
   * - Ingress stall beyond one a frame
     - 0
     - 0, with four open streams of two-beat frames
   * - Boundary slack of the views against the flat block
     - within 1.7 ps
     - within 1.6 ps (the scan inputs' hold at FF, +1.6 ps)

The macro power of the drop run is stated by the sign-off's power check as
what Liberty and the limits' macro power give; the 16 macros have typical
views only, so their part is an estimate. The DRC deck ran on part of the
die's windows, as it states; the router found no violation.

Sign-off excerpts
-----------------

``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record``::

   PASS  clocks       10 of 10 items passed, 2115 s
   PASS  ir           2 of 2 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 2196 s
   PASS  mutants      2 of 2 items passed, 2293 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hce_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-scripts: 13 passed, 0 failed

   port_skew/func/SS/clk: 0.027147 ns (at most 0.05), u_hce.u_drain.gen_buffer[3].u_buffer.data_q[64]$_DFF_P_/CLK at 0.422, mean 0.3949; 0 of 756 port registers over
   drop/VDD: 1.0737 % (at most 2.5), 7.52 mV at u_hce.u_front.u_lookup.g_bank[0].u_bank.u_sram.u_macro (10.412, 183.744)
   drop/VSS: 0.91571 % (at most 2.5), 6.41 mV at u_hce.u_front.u_lookup.g_bank[6].u_bank.u_sram.u_macro (77.642, 183.36)
   setup/func/SS: 0.043392 ns (at least 0), eg0_tready to u_hce.u_drain.gen_egress[0].u_egress.count[3]$_DFF_P_/D
   hold/func/FF: 0.010348 ns (at least 0), u_hce.u_drain.gen_buffer[1].u_buffer.data_q[30]$_DFF_P_/QN to u_hce.u_drain.gen_buffer[5].u_buffer.read_data[17]$_DFF_P_/SI

``make signoff SIGNOFF_RECORD=--record``::

   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-scripts: 13 passed, 0 failed

The two ``--release`` runs, at 572e2f3 in the same clone::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` from a clean clone of 816d2b3 with an empty HOME) passed in
14.5 minutes beside the release run.

The picture doc/hce_c8_routed.png is the routed layout of run 25 without its
supply and signal wires (``make DESIGN=hce_c8 layout-picture``): the row of
eight station banks and eight buffers along the north edge, the logic below.

Not run
-------

A second attempt at the chain ends was not needed, and none was made to
tighten the estimate after the tree. Scan shift is timed at the top against
the hand-off budgets and not compared with the flat block's shift timing, as
for ``hce``.
