Derivative hce_c8 on release 1.1: first whole sign-off
======================================================

Run 24 laid out ``hce_c8`` from release 1.1's RTL (commit 2a1b25a, a clean
clone with the locked files beside it and an empty build folder) in its
frozen outline, die 289.548 x 206.820 um, with the pin order and scripts of
run 20, and ran ``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record`` (38
minutes on 8 threads). The sign-off command gave SIGNOFF FAIL with 27 checks
passed and one item missed; all 13 own checks passed. The figures that
``--record`` wrote into the clone's runs/signoff.csv were not committed,
since they belong to the derivative's closure.

::

   FAIL  clocks       9 of 10 items passed, 1953 s
           fail port_skew/func/SS/clk: 0.051013 ns (at most 0.05), u_hce.u_drain.gen_buffer[4].u_buffer.data_q[66]$_DFF_P_/CLK at 0.4473, mean 0.3963; 1 of 756 port registers over

The register is the last of scan chain 15 and drives ``scan_out[15]``
through three buffers. It stands behind buffer 4's input clock gate, the
branch that was already the late tail of the tree in release 1.0
(runs/r08_clock_tree_causes.rst), and its clock comes 51 ps after the mean.
The chains keep the ends that stitching by location gave them after global
placement, and nothing steers the end register's leaf. In ``hce`` (run 23)
the end of chain 15 is the same kind of register, in buffer 1, at 43.9 ps.
The fix to try is to choose each chain's last register among the cells near
the mean arrival when the chains are ordered by leaf after the tree, which
changes ``hce``'s layout as well and so belongs to the release of both. It was
not tried in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` (run 23)
     - ``hce_c8`` (run 24)
   * - Setup slack at SS
     - +64.5 ps
     - +27.9 ps, from ``local_valid[2]`` of the contexts unit to buffer 2's
       input register
   * - Hold slack at FF (worst of all corners)
     - +9.5 ps
     - +10.3 ps (+7.3 ps at SS)
   * - Placed setup slack at SS
     - +68.3 ps
     - +49.3 ps
   * - Port skew at SS, TT, FF
     - 43.9, 40.9, 37.6 ps
     - 51.0 (miss), 46.0, 41.9 ps
   * - Clock latency and skew at SS, slew at TT
     - 399 ps, 75 ps, 33.3 ps
     - 396 ps, 86 ps, 35.8 ps
   * - Static drop, VDD and VSS
     - 1.20%, 0.86%
     - 1.07%, 0.92%
   * - Power at TT, macros
     - 118.1 mW, 93.8 mW
     - 132.6 mW, 109.4 mW
   * - Synthesized cells, cell area
     - 63,310, 13,743 um2
     - 72,339, 15,553 um2
   * - Utilization at the floorplan
     - 53.02%
     - 53.51%
   * - SLVT share
     - 2.36%
     - 1.92%
   * - Scan chains
     - 16 of 1,403 or 1,404 cells
     - 16 of 1,529 or 1,530 cells
   * - Lookup at the converter, RTL and final netlist
     - 8 cycles
     - 8 cycles for every bank, candidate and pipe
   * - Coverage, mutants
     - 99.77% and 99.0%, 29 of 30 and 20 of 20
     - 99.77% and 99.2%, 28 of 30 and 19 of 20

The macro power of the drop and power runs is the macros' Liberty power on
the workload with the locked limits' 3 mW for each station bank and 5 mW for
each buffer added, 8 x 3 + 8 x 5 = 64 mW, which gives 109.4 mW in the 16
macros. The worst setup path now runs through release 1.1's own local write
port of a context into its buffer, which crosses from the contexts unit to
the macro row in one cycle; in ``hce`` it does not bind. The DRC deck ran on
part of the die's windows, as it states; the router found no violation.

Not run: the hand-off views of ``hce_c8`` from this layout, its release bars,
and the release of both products from one checkout.
