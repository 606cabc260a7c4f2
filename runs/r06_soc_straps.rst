SoC strap pitch and the sign-off from a clean checkout
======================================================

Run 11 failed the static drop on VDD at 2.97% (20.8 mV) against 2.5%, worst at
the supply pin of station bank 0 in the north-west corner, with VSS at 2.29%.
The lowest pins were the station banks' supply pins and the cells in the
channel between the bank columns, so the banks' current had to be followed up
through the grid.

Cause
-----

Over bank 0 (16.7 x 42 um) the VDD current climbs from the 55 M4 pin strips
through eight M5 straps, eight M6 straps and a single M7 strap to a single M8
strap, and then runs sideways on M8 to the nearest VDD strap on M9, 16 um
east of the bank's centre. M7, M8 and M9 all have about 0.4 ohm a square in
the sign-off's resistances, so that last stretch alone is some 10 squares of
the 1.6 um strap.

To find which layer mattered, the grid was built again with pdngen on the
routed database of run 11, one change at a time, and OpenROAD's
``analyze_power_grid`` was run with the instance powers of the sign-off run
(macros included) and its layer resistances, fed over every M9 strap. With the
grid unchanged it gave 2.97%, the sign-off figure. These are estimates for
choosing a fix, not sign-off figures, and the scratch script that made them
is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Grid on the run 11 layout
     - VDD drop
   * - As built (M7 every 10.8 um, M8 and M9 every 40 um)
     - 2.97%
   * - M7 every 5.4 um
     - 2.27%
   * - M8 every 20 um
     - 1.99%
   * - M9 every 20 um
     - 2.09%
   * - M8 and M9 every 20 um
     - 1.24% (VSS 1.31%)

Fix
---

M8 and M9 now carry a strap of each rail every 20 um (flow/grid.tcl, commit
9173b58). Nothing below M8 changes, so the signal layers M2 to M7 keep their
capacity. Denser M7 straps would have cost signal tracks for less gain.

Runs 13 to 15
-------------

Run 13 was ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
commit 9173b58 with an empty build folder: synthesis, the layout to GDS (about
six minutes on 8 threads), the sign-off command over every check and the own
checks. It passed 27 checks and failed one:

::

   FAIL  ir           2 of 3 items passed, 1213 s
           fail pending/drop/VDD: nothing fails under the pending row hce:ir:drop/VDD: remove the row

The drop read 1.27% on VDD (8.9 mV) and 0.92% on VSS. The row was taken out
of signoff/pending (acab1c8), and run 14 repeated the same from a fresh clone
of that commit:

::

   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` had not yet run the floorplan and pin check, which ran only
in CI. Commit 4a7c860 added it to the own checks of ``make signoff``, and run
15 repeated the whole run from a fresh clone of b87413c, which also draws the
new picture. Its layout and figures equal those of runs 13 and 14, which
repeat exactly at 8 threads. It took 27 minutes from the empty build folder
to the end of ``make handoff``, and wrote runs/signoff.csv (``--record``).

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  bench        15 of 15 items passed, 97 s
   PASS  crossings    3 of 3 items passed, 120 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  macros       11 of 11 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 283 s
   PASS  slack        36 of 36 items passed, 285 s
   PASS  corners      11 of 11 items passed, 285 s
   PASS  rtl          6 of 6 items passed, 389 s
   PASS  routing      6 of 6 items passed, 844 s
   PASS  power        3 of 3 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 1157 s
   PASS  exceptions   3 of 3 items passed, 1165 s
   PASS  constrained  19 of 19 items passed, 1166 s
   PASS  clocks       10 of 10 items passed, 1166 s
   PASS  sdc          20 of 20 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1378 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == check-floorplan passed in 2 s
   == scan-shift passed in 2 s
   == reset-x-netlist passed in 1 s
   == slvt-share passed in 1 s
   == lookup-latency passed in 1 s
   signoff-scripts: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (455e93c)
     - Runs 13 to 15
   * - VDD, VSS static drop
     - 2.97%, 2.29%
     - 1.27%, 0.92%
   * - Setup slack, func at SS
     - +58.6 ps
     - +28.5 ps
   * - Hold slack, FF
     - +6.0 ps
     - +6.1 ps
   * - Clock latency, skew (SS)
     - 382 ps, 98 ps
     - 417 ps, 136 ps
   * - Port skew
     - 12.9 ps
     - 20.1 ps
   * - Power (workload, TT)
     - 118.0 mW
     - 118.4 mW
   * - Placed cells, cell area
     - 74,798, 13,460 um2
     - 74,146, 13,381 um2
   * - SLVT share of standard cells (own check)
     - 2.2%
     - 2.7%
   * - Router violations, DRC markers outside stock rules
     - 0, 0
     - 0, 0

The tree came out longer. Global placement was the same as in run 12 (final
HPWL 555,863 um in both), but detailed placement differed slightly (708,303
against 708,198 um after mirroring), and the tree builder then made paths of
8 to 11 levels in place of 7 to 9, with a latency of 439 to 517 ps in place of
394 to 428 ps and 77.5 ps of skew at the tree in place of 34.5 ps. The tree
built again from run 14's placement with the M8 and M9 straps removed was the
same as with them, and so was one with ``-apply_ndr half``, so the straps do
not reach the tree directly. We take the change as the tree builder's answer
to a slightly different placement. It has not been traced further, and the
tree's skew is a weakness that a small change can move by tens of
picoseconds.

Not judged here: drop with the SoC's real bump positions, which the SoC has
not given.
