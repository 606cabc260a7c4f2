First whole sign-off
====================

Run 11 is ``make signoff`` on commit 455e93c: synthesis, the layout to the
merged GDS, the sign-off command over every check in both modes and at all
three corners with extracted parasitics (``--record``, which wrote
runs/signoff.csv), and the project's own checks on the final netlist. It took
40 minutes on 8 threads, most of it in the command's gate-level runs (about 8
minutes) and its clock and timing checks.

The verdict was SIGNOFF FAIL with 23 checks passed and five failed:

::

   FAIL  structure    fail drivers: 1 nets with drivers that can fight ... scan_out[0]
   FAIL  crossings    fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  equiv        fail registers: 1 of 22178 registers' next states differ ...
                      u_drain.u_descriptor.spare_data[50]
   FAIL  rtl          fail registers: 1 of 22178 registers' next states differ from the RTL:
                      u_drain.u_descriptor.spare_data[50]
   FAIL  ir           fail drop/VDD: 2.9669 % (at most 2.5), 20.8 mV at
                      u_front.u_lookup.g_bank[0].u_bank.u_sram.u_macro (10.412, 169.968)
   SIGNOFF FAIL hce (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, ir

Structure, equiv and rtl had one cause. Synthesis drives ``scan_out[0]`` and
the descriptor's zero bits from one tie net, and the scan stitch gave the port
a new net but left the old one with the port's name. Written out as Verilog,
that net reads as the port, so the zero bit ``spare_data[50]`` took the chain's
output and the port had two drivers. The stitch script now renames the old
net before the port gets its own. The crossings failure came from an entry for
``rst_n`` in mode ``shift``, which the command does not search, so the entry
matched nothing. It was removed. Both fixes are in affbd17. Run 12 took the
layout of commit 9a165e7 to GDS again (setup +47.0 ps and hold +8.0 ps in the
ECO stage's extracted timing) and ran the four checks alone
(``--only structure,crossings,equiv,rtl``), and all four passed:

::

   PASS  structure    6 of 6 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  crossings    3 of 3 items passed, 88 s
   PASS  rtl          6 of 6 items passed, 98 s

The whole sign-off has not been run on run 12.

The drop on VDD is the one real miss. It is worst under the first station bank
in the north-west corner, where the flow also warns that part of each bank's
supply pin meets no strap. The lower grid has not yet been analysed layer by
layer, and the M9 straps are fed over their whole length, which flatters the
figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +58.6 / +183.0 / +249.9 ps
   * - Hold slack, func, SS / TT / FF
     - +31.5 / +19.2 / +6.0 ps
   * - Setup slack, shift, SS
     - +388.0 ps
   * - Clock latency and skew (SS)
     - 382 ps, 98 ps
   * - Port skew, clock slew
     - 12.9 ps, 35.0 ps
   * - Power (workload, TT)
     - 118.0 mW, 93.8 mW of it in the macros
   * - IR drop
     - 2.97% (20.8 mV) on VDD
   * - Standard cells placed, cell area
     - 74,798, 13,460 um2
   * - Utilization after routing
     - 55.1%
   * - Router violations, DRC markers outside stock rules
     - 0, 0
   * - Coverage, lines and branches
     - 99.6%, 98.9%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20

The own checks passed on the final netlist: the scan shift through all 16
chains (1,386 or 1,387 cells each, inverting at every cell), no control output
unknown after reset, SLVT at 2.2% of the standard cells, and a worst-bank
lookup of 7 cycles (34 cycles to egress for every bank and candidate). The
broken-chain test failed to run on the final netlist, because a port buffer
now stands between ``scan_in[5]`` and its first cell, so it runs on the placed
netlist instead.

Not judged here: a mutant that survives in the contexts' tail row load (see
the design status), and drop with real bump positions, which the SoC has not given.
