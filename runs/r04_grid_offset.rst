Static drop and the SoC straps
==============================

The flow's final report runs its own drop analysis at the slow corner's
0.63 V, fed over every M9 strap, with the flow's default activity and without
the macros' power, so it is not the sign-off figure. It still shows where the
grid is weak. On run 7 it read:

::

   Net VDD  Worstcase IR drop: 2.83e-02 V   (4.5%)
   Net VSS  Worstcase IR drop: 1.48e-02 V   (2.3%)

Of the 204,477 VDD pins of run 7, 3,038 lay more than 2.5% down. They gather
in two places: the south-east corner (x 240 to 270 um, y under 20 um), and the
rows around the north-west station banks (x 0 to 40 um, y 160 to 190 um),
where the worst pin is the VDD pin of ``g_bank[0]`` at 0.6017 V.

With an offset of 10 um and a pitch of 40 um for both rails, M9 carried seven
VSS straps (x = 12 to 252 um) but only six VDD straps (x = 32 to 232 um), so
the last 36 um of the core had no VDD strap on M9. M8 had five VDD and four
VSS straps the same way. Run 9 (a trial in build/route-grid) and run 10 (the
flow in build/flow, the same result) set both offsets to 4 um, which gives each
rail seven straps on M9 and five on M8, the outer ones within 4 um of the
core's edges.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (offset 10)
     - Run 10 (offset 4)
   * - VDD worst drop (flow)
     - 28.6 mV (4.5%)
     - 24.0 mV (3.8%)
   * - VSS worst drop (flow)
     - 21.6 mV (3.4%)
     - 22.2 mV (3.5%)
   * - Setup, hold (extracted, ECO stage)
     - +38.3 ps, +3.5 ps
     - +47.0 ps, +8.0 ps
   * - Hold cells (tree, global route)
     - 3,647, 1,059
     - 3,892, 2,304
   * - Setup at global route
     - +24.8 ps
     - +40.9 ps
   * - Edges over the adjusted capacity
     - 1,229 (1,253 tracks)
     - 581 (589 tracks), all with free tracks
   * - Detailed route violations
     - 0
     - 0
   * - Cell area
     - 13,519 um2
     - 13,658 um2

The sign-off command's timing, electrical, clock and routing checks passed on
the final DEF of run 10 (33 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 10
   * - Setup slack, func at SS
     - +40.2 ps
     - +58.6 ps
   * - Hold slack, worst (func and shift at FF)
     - +6.7 ps
     - +6.0 ps
   * - Clock latency, skew, slew
     - 377 ps, 70 ps, 37 ps
     - 382 ps, 98 ps, 35 ps
   * - Port skew
     - 11 ps
     - 13 ps
   * - Signal wire
     - 885,767 um
     - 862,704 um
   * - Router violations
     - 0
     - 0

The even count of straps takes the VDD drop down to that of VSS, and the new
offset was kept. Both rails still read over 2.5% here, so the lower grid needs
work too. It has not yet been taken apart by layer. Both runs also warn that
3.6% of each station bank's supply pin metal meets no strap (PSM-9101). The
sign-off drop, with the workload's activity and 3 mW and 5 mW for each macro,
has not been run.
