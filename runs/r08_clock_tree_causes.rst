Clock arrival spread and hold cells
===================================

Run 16 signed off with 6,119 hold cells, 8% of the placed cells, and with the
registers' clock arrivals spread over 151 ps by the tree builder's timer. We
took both apart on the final database of run 16 with ``make clock-tables``
(flow/clock_report.tcl and scripts/clock_tables.py): every register clock pin
with its late arrival at SS on extracted parasitics, the clock gate above it,
its depth in cells and its place, and every hold cell with the worst early path
through it at FF, its start and its end.

Run 16
------

.. include:: r08_tables_run16.rst

Nine in ten registers arrived within 28 ps (409.6 to 437.2 ps), so the spread
came from a few branches. The latest registers sat behind the input gates of
the drain buffers, whose 136 registers each lie along the macro row and up the
channels, 70 to 130 um apart. The clock path of the latest one shows where the
time went::

   clkbuf_leaf_29_clk/Y (BUFx12f)                    1    2.4 fF   267.1 ps
   u_drain.gen_buffer[3]...u_input_gate.u_icg/GCLK   1    9.9 fF   slew 154.7 ps   +82.2   349.3 ps
   clkbuf_0__023627_/Y (BUFx16f)                     6   31.9 fF   +79.1   428.4 ps
   clkbuf_leaf_0__023627_/Y (BUFx8)                 30   21.0 fF   +84.5   512.9 ps

Synthesis leaves every clock gate at ICGx1, and the flow bars all ICG cells
from the repairs, so the smallest gate drove the long first wire of its
branch. Half of the hold cells sat at SRAM inputs. The drain SRAMs' clock pins
lie near the top of the macros, where the channels are full of the wrappers'
registers: the buffer that cts_finish.tcl put at each pin was legalized up to
86 um away (to x = 215 um for four of them), and these SRAMs were clocked 60
to 80 ps after the registers that feed them, against a 50 ps input hold.

Attempts
--------

Each attempt was judged at the tree and at global route and then taken
through routing and the ECO stage (about three minutes), with the tables above
on its final database. Figures are from the ECO stage on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spread (5% to 95%)
     - Hold cells
     - Register to register
     - At SRAM inputs
     - Setup, hold (ps)
   * - Run 16
     - 122.3 ps (27.6)
     - 6,119
     - 1,175
     - 3,097
     - +41.2, +11.2
   * - 1. Gates of more than 8 registers on ICGx3; SRAM buffers at the foot of
       their channel, tapped 30 ps ahead of their launch registers at SS
     - 83.3 ps (37.9)
     - 4,490
     - 1,041
     - 1,545
     - +49.5, +11.2
   * - 2. As 1, with the tap moved in three rounds until the SRAM's worst input
       hold reaches +20 ps at FF, and hold repaired at global route only
     - 80.7 ps (52.4)
     - 3,872
     - 982
     - 163
     - +37.9, +6.3
   * - 2a. As 2, with hold repaired at the tree again
     - 82.4 ps (53.1)
     - 3,584
     - 1,067
     - 767
     - +39.0, +12.0
   * - 3. As 2a, with the tree evened out by the router's own clock tree repair
       before the SRAMs join
     - 110.9 ps (55.2)
     - 3,750
     - 1,372
     - 788
     - +32.0, +6.3
   * - 4. As 2a, with each gate whose registers span over 120 um copied once
       for each group of its registers (27 copies)
     - 93.9 ps (53.6)
     - 4,459
     - 1,911
     - 839
     - +53.6, +0.5
   * - 5. As 2a, with the channels filled to 20% in place of 50%
     - 100.6 ps (49.3)
     - 5,112
     - 2,958
     - 648
     - +41.8, +10.2
   * - Kept: 2a with 20 ps of setup margin in the repairs (run 17)
     - 96.2 ps (55.5)
     - 3,119
     - 995
     - 689
     - +52.6, +11.9

Two smaller tries changed nothing useful. The tree builder's own gate cloning
made no copies, and leaving the SRAM clock pins to the builder gave a latency
of up to 561.6 ps with 233.9 ps of slew at the far SRAM pins.

The stronger gates removed the worst branch delays, and the SRAM taps by hold
slack cut the hold cells at SRAM inputs from 3,097 to a few hundred. Moving the
whole hold repair to global route (attempt 2) met the SRAMs best, but the
ingress ports then took 1,728 hold cells and the routed hold slack fell to
+6.3 ps, so hold is repaired at the tree again. Copying the wide gates
(attempt 4) took the late tail away (latest 448 ps), but the builder then
built a shallower tree whose first registers came at 354 ps, and the routed
hold slack fell to +0.5 ps. Emptier channels (attempt 5) moved the
wrapper registers and made the tree worse. The setup margin of the kept tree
changed no clock step, but its repairs moved cells enough to move the drain
gates' branches by about 15 ps, which shows how far the spread follows
placement alone.

What limits the spread
----------------------

The aim of about 60 ps was not reached. Nine in ten registers now arrive
within about 55 ps, and the rest of the spread lies in the branches of the
drain buffers' input gates, whose registers are placed along 70 to 130 um of
the macro row and up the channels, each next to the SRAM pin or the logic that
it serves. The builder can balance such a branch only by delaying the others,
and these gates already take the clock at 260 to 320 ps, among the earliest
of all gates, so their branches end 30 to 60 ps after most registers. The register-to-register hold cells fell by
15%, not by half: most of them sit on short shift paths inside a unit
(for example ``a2_data`` to ``a3_data`` in the converters), where 10 ps of
skew between two gated branches is enough, with the 10 ps hold margin and
8 ps of uncertainty, to call for a cell on every bit.

Kept tree (run 17)
------------------

Run 17 is ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of
commit 349bc84, 29 minutes on 8 threads. The layout repeated the kept attempt
exactly (ECO stage +52.6 ps setup, +11.9 ps hold). The sign-off command gave
SIGNOFF PASS with 27 checks passed, the die area goal of the locked limits
included. The lock check was not applicable, because the clone had no copy of
the locked files beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (bafd20c)
     - Run 17 (349bc84)
   * - Setup slack, func at SS
     - +51.0 ps
     - +71.6 ps
   * - Hold slack, FF
     - +9.9 ps
     - +11.4 ps
   * - Clock latency, skew (SS)
     - 393 ps, 109 ps
     - 391 ps, 86 ps
   * - Port skew, clock slew
     - 17.3 ps, 35.0 ps
     - 33.2 ps, 33.8 ps
   * - Hold cells
     - 6,119
     - 3,119
   * - Placed cells, cell area
     - 74,776, 13,434 um2
     - 71,607, 13,173 um2
   * - Signal wire
     - 864,409 um
     - 862,688 um
   * - Static drop, VDD and VSS
     - 1.20%, 1.00%
     - 1.20%, 0.86%
   * - Power (workload, TT)
     - 117.6 mW
     - 117.7 mW

The port skew rose to 33.2 ps against a limit of 50 ps, set by a scan output
register of buffer 5 (``data_q[108]``) that is clocked 33 ps after the mean.
Of the own checks, the scan shift check failed on this netlist: the timing
repair had put a CKINVDCx20 clock inverter on chain 15, which the chain trace
did not know as an inverter, so it stopped after 400 cells. The trace was
fixed (commit faa38b3), and on the netlist of run 17 it then found all 22,178
cells on the 16 chains and the shift passed. The other ten own checks passed.

.. include:: r08_tables_run17.rst

Worst paths
-----------

From the sign-off reports of run 17 (``make worst-paths``):

::

   func-SS-setup: slack +71.6 ps
     from eg0_tready (port)
     to   u_drain.gen_egress[0].u_egress.credits[3]$_DFF_P_ (u_drain.gen_egress[0].u_egress)
     data arrival 1229.8 ps, 11 cells on the way, 1 of them hold cells
   shift-SS-setup: slack +7580.0 ps
     from u_drain.gen_buffer[5].u_buffer.data_q[108]$_DFF_P_ (u_drain.gen_buffer[5].u_buffer)
     to   scan_out[15] (port)
     launch clock 456.1 ps, data arrival 813.7 ps, 2 cells on the way, 0 of them hold cells
   func-FF-hold: slack +11.4 ps
     from u_front.u_parser0.g_entry[4].entry[70]$_DFF_P_ (u_front.u_parser0)
     to   u_front.u_parser0.g_entry[5].entry[78]$_DFF_P_ (u_front.u_parser0)
     launch clock 200.3 ps, data arrival 237.8 ps, 1 cells on the way, 0 of them hold cells

The worst setup path in operation runs from the egress 0 ready input through
the credit logic of egress 0, inside one unit, and the worst in shift is a
scan output. The worst hold path, the same in both modes, is a shift between
two entries of the parser 0 FIFO. The reset path of shift mode, with its own
500 ps bound, has +378 ps.

After global route no layer edge was short of tracks. The usage by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Total overflow (tracks)
   * - M2
     - 15.6%
     - 33
   * - M3
     - 26.2%
     - 17
   * - M4
     - 31.2%
     - 95
   * - M5
     - 20.6%
     - 9
   * - M6
     - 31.8%
     - 142
   * - M7
     - 23.0%
     - 9

The overflow counts tracks over the router's adjusted capacity (25% of each
layer held back), so no edge is over its real capacity, and detailed routing
ended with no violation.
