Release 1.3: the speed grade closed, one flow for the three products
====================================================================

Release 1.2.1 prepared the speed grade ``hce_1g2`` (``hce`` at 833 ps) and
measured it only at placement (runs 32 and 33). This record covers the
layouts that closed it on its routed layout and changed the flow that all
three products share: runs 37 to 40, each of which laid out ``hce``,
``hce_c8`` and ``hce_1g2`` from one working tree. Slack in the tables is the
ECO stage's own figure on its extraction at SS unless a row says sign-off.
The design plan (Release 1.3: the speed grade closed, one flow for the three
products) gives the resulting design.

Run 37: barred cells and the repair after global routing
--------------------------------------------------------

Two flow changes went in first, for all products, since they change every
placement (a3b42ad):

* The floorplan stage's setup repair ran before any stage set the barred
  list, so it sized cells to barred fractional sizes. Release 1.2.1's placed
  netlist of ``hce`` held 4,665 of them (11 masters, 3,968 of them
  INVxp33_ASAP7_75t_R). The list is now set in the floorplan hook, before
  that repair.
* The repair after global routing sized all cells together for slack and
  area even where setup met its margin (in release 1.2.1's ``hce_c8`` 4,562
  cells at +42.7 ps against 20 ps, 3,378 of them by threshold voltage). It now
  changes only the cells of failing paths.

No final netlist of run 37 holds a barred cell. ``make barred-cells`` checks
the placed and final netlists in ``make signoff-scripts``, and the placed
netlist of each product in CI; it fails on tests/cases/barred_netlist.v and
on release 1.2.1's placed netlist of ``hce``. Run 40's floorplan database
(2_1_floorplan), routed database and the ECO stage's routed database, written
out as netlists by the router and read by the same script, hold none either
in any product. ``hce_1g2`` missed 833 ps by
16.5 ps on its routed layout, with ten failing endpoints, all behind
``eg0_tready`` and ``eg1_tready``:

::

   eg0_tready -> u_hce.u_drain.gen_egress[0].u_egress.credits[3]$_DFF_P_/D          -16.5 ps
   eg0_tready -> u_hce.u_drain.gen_egress[0].u_egress.u_output_gate.u_icg_part1/ENA  -16.1 ps
   eg0_tready -> u_hce.u_drain.gen_egress[0].u_egress.u_output_gate.u_icg_part4/ENA  -16.1 ps
   eg0_tready -> u_hce.u_drain.gen_egress[0].u_egress.u_output_gate.u_icg/ENA        -10.6 ps
   eg1_tready -> u_hce.u_drain.gen_egress[1].u_egress.u_output_gate.u_icg_part1/ENA   -6.5 ps
   eg0_tready -> u_hce.u_drain.gen_egress[0].u_egress.count[2]$_DFF_P_/D              -6.4 ps

The clock gate of the output registers is clocked at 249.4 ps, against
410.5 ps for the port budget's reference register, and its setup time is
65.2 ps, so its enable had 77 ps after the pin for four SLVT cells and the
wires to five copies of the gate. Clocking the gate later would launch the
egress data outputs later too, and they already read -13.9 ps at 833 ps in
release 1.2.1's study. The count and credits sit nine SLVT cells from the
pin. So the path could not close by layout, and the RTL changed (425af29,
design plan, Release 1.3).

In ``hce`` the ECO stage's routing of its changes took setup from +51.1 ps
after the power recovery to +20.5 ps, on ``eg0_tready`` into egress 0's
count, which the skid stage of run 38 removed from the pin's paths.

Run 38: the skid stage
----------------------

Run 38 is run 37's flow with the skid stage at both egress ports and the
descriptor. ``hce_1g2`` routed at +23.8 ps, and the ECO stage's hold repair
then brought it to +1.8 ps: it resized ``eg1_tready``'s input buffer
``input145`` from BUFx3_ASAP7_75t_SL to the delay cell HB1xp67_ASAP7_75t_R,
in front of the 148 output register inputs of egress port 1. Three trials of
the ECO stage alone on run 38's routed layout of ``hce_1g2``, with the hold
margin at 12 ps:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Setup after the ECO stage
     - Hold after the ECO stage
   * - no setup margin
     - +2.4 ps
     - +10.1 ps
   * - keeps 10 ps of setup
     - +15.9 ps
     - +10.1 ps
   * - keeps the flow's 20 ps of setup
     - +24.3 ps
     - +10.0 ps

Every hold repair now keeps the flow's 20 ps setup margin (79480f1, 6d64854).

Run 39: hold margin from the measured gap
-----------------------------------------

``make hold-gap`` on release 1.2.1's final layouts (runs/hold_gap_run36.rst)
found the sign-off's extraction with about 8% less wire capacitance than the
ECO stage's, reading hold at FF up to 10.9 ps worse on SRAM inputs and up to
4.2 ps worse on registers among the ends that the ECO stage had left under
20 ps, and its timer up to 1.0 ps worse than the router's on the same
extraction. Run 39 repaired hold to 12 ps on every end, and repeated the
repair where routing left any end under it.

The sign-off's timing alone (``signoff run signoff/hce_1g2.toml --only
timing``) on run 39's ``hce_1g2``: setup +23.8 ps at SS, hold +6.7 ps at FF,
36 of 36 slack items. The ECO stage had read hold +12.1 ps, so the gap there
was 5.4 ps. The worst setup path is the skid stage's own:

::

   eg1_tready -> u_hce.u_drain.gen_egress[1].u_egress.tdata[26]$_DFFE_PP_/D
     reference register arrival 398.3 ps, input external delay 500.0 ps
     input145 BUFx3_SL, _074552_ INVx2_SL, _085803_ AND2x6_SL, rebuffer5136 INVx6_SL,
     rebuffer5132 INVx2_SL, rebuffer10251 BUFx6f_SL (20 loads), _095847_ AND2x2_SL,
     _095893_ AO331x1_L, hold11956 BUFx2_R            207 ps from the pin
     capture clock 339.7 ps behind the output registers' gate, setup 13.8 ps
     slack +23.8 ps

With 12 ps everywhere, ``hce``'s ECO stage added 504 hold cells (run 38 at
8 ps: 171).

Run 40: a margin for each class of end
--------------------------------------

Registers need only 4.2 + 1.0 ps of the 12, so the ECO stage now repairs to
6 ps and gives the SRAM inputs their 12 ps as 6 ps of extra hold uncertainty
on the macros' clock pins while it runs; the extra uncertainty is taken off
before the constraints are written (0e6b6dd). ``hce``'s ECO stage then added
164 hold cells.

Run 40 is the working build at 0e6b6dd; the commits after it change no input
of the layout. Each product went through ``make [DESIGN=...] signoff`` and
``make [DESIGN=...] handoff release-checks clock-tables-signoff chain-ends
power-breakdown``, one sign-off after the other:

::

   SIGNOFF PASS hce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL hce_1g2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hce_1g2: run once with --record, and commit it

The own checks passed 15 of 15 for ``hce_1g2`` and 16 of 16 for the others
(the skid stage's test joined the list between the runs; it has since gained
a second copy, whose descriptor queue reads a registered ``desc_ready``, which
the backpressure run fails with "desc_valid fell before the descriptor was
taken"), and the release
checks 9 of 9 for each. ``hce_1g2``'s ``record`` check waits for the release
run's ``--record``. ``make hold-gap`` on ``hce_1g2`` of run 40 read the
sign-off's hold at FF at +6.8 ps on SRAM write data where the ECO stage read
+12.6 ps, at +4.2 ps on register D inputs (ECO +6.1 ps) and at +4.1 ps on scan
inputs (ECO +6.3 ps).

.. list-table:: Run 40 against release 1.2.1 (run 36), sign-off figures
   :header-rows: 1

   * - Figure
     - ``hce`` 1.2.1
     - ``hce`` run 40
     - ``hce_c8`` 1.2.1
     - ``hce_c8`` run 40
     - ``hce_1g2`` run 40
   * - Setup at SS (ps)
     - +53.9
     - +55.1
     - +54.0
     - +52.3
     - +28.2 (833 ps)
   * - Hold at FF (ps)
     - +1.6
     - +3.9
     - +2.0
     - +5.1
     - +4.1
   * - Port skew at SS, TT, FF (ps)
     - 15.4, 10.6, 8.9
     - 36.6, 28.4, 24.1
     - 26.0, 19.4, 17.0
     - 26.7, 19.2, 15.3
     - 29.8, 25.7, 23.8
   * - Register arrival spread at SS (ps)
     - 71.3
     - 90.7
     - 73.1
     - 67.2
     - 69.4
   * - Clock skew of the sign-off (ps)
     - not read
     - 86.4
     - 70
     - 64.6
     - 65.2
   * - SLVT share
     - 0.89%
     - 1.49%
     - 2.29%
     - 2.09%
     - 4.34%
   * - Hold cells
     - 609
     - 1,101
     - 831
     - 716
     - 664
   * - Standard-cell area (um2)
     - 13,450
     - 13,634
     - 15,080
     - 15,263
     - 13,729
   * - Clock network power at TT (mW)
     - 5.248
     - 5.425
     - 5.309
     - 5.380
     - 6.660
   * - Power at TT on the workload (mW)
     - 117.8
     - 118.5
     - 131.9
     - 132.5
     - 142.2
   * - Static drop, VDD and VSS
     - 1.20%, 0.97%
     - 1.20%, 0.92%
     - 1.07%, 0.92%
     - 1.07%, 0.92%
     - 1.43%, 1.15%
   * - Views' clock pin capacitance at SS, TT, FF (fF)
     - 2.34, 2.50, 2.76
     - 2.34, 2.50, 2.76
     - 2.33, 2.50, 2.75
     - 2.33, 2.50, 2.76
     - 2.34, 2.50, 2.76
   * - Largest interface read better by the views than the flat block (ps)
     - 0.8
     - 1.1
     - 2.8
     - 2.6
     - 0.5

Moves beyond 2% against release 1.2.1, by stage:

* Hold cells of ``hce``, 609 to 1,101. The tree stage's hold repair added
  937 (run 36: 569) and the ECO stage 164 (run 36: 40). With the barred
  fractional cells gone, short paths are faster: run 37, with no other
  change, already needed 624 at the tree stage. The skid stage's 148 output
  register inputs per egress port and the descriptor's 64, which take their
  load select straight from a pin with no input delay for hold, account for
  most of the rest (run 38: 935 at the tree stage). By class, SRAM inputs
  took 250 (run 36: 50) and register to register paths 293 (62); port paths
  498 (462). ``hce_c8`` fell from 831 to 716.
* ``hce``'s register arrival spread, 71.3 to 90.7 ps, and its port skew,
  15.4 to 36.6 ps at SS. The latest registers sit behind one part of buffer
  1's input gate (9 registers over 76 x 80 um, left whole by the split's
  least part of 8 registers), at 455.7 ps against a 95th percentile of
  424.6 ps on the flow's extraction. The tree was built on the new
  placement; no tree setting changed.
* SLVT share: ``hce`` rose from 0.89% to 1.49%, and ``hce_1g2`` reads
  4.34%; their shares were not read stage by stage. ``hce_c8`` fell to
  2.09% with the repair after global routing limited to failing paths.
* Clock network power of ``hce``, +3.4%: the skid stage adds 294 registers
  behind two new clock gates, and the tree 74 buffers.
* ``hce_c8``'s clock skew fell from 70 to 64.6 ps and its spread from 73.1 to
  67.2 ps.

``make release-compare`` against release 1.2.1 (1c4d149) gives the same
picture in all three products: only hce_egress.sv and hce_descriptor.sv
changed, and the equivalence checker ends undecided (exit 2) because the skid
registers have no partner:

::

   u_drain.gen_egress[*].u_egress  (hce_egress in hce_egress.sv, changed)
     only in release 1c4d149: last_accepted (2)
     only in the working tree: ready_q (2), skid_data[*] (256), skid_keep[*] (32), skid_last (2), skid_valid (2), u_skid_gate.u_icg (2), valid_last_q (2)
     rest on them: 30 points: count[*] (8), credits[*] (8), read_pointer[*] (8), tlast (2), tvalid (2), u_output_gate.u_icg:ENA (2)
   u_drain.u_descriptor  (hce_descriptor in hce_descriptor.sv, changed)
     differ: spare_data[*] (64)
   u_drain.u_flush  (hce_flush in hce_flush.sv, unchanged)
     rest on them: 118 points: blocked[*] (96), slot_head[*] (6), slot_valid[*] (16)

The flush's points rest on the port's end-of-A-MSDU flag, which now comes
from the two registered copies. No point of an unchanged unit differs.

The ready pins' paths to their load selects, from the sign-off's own table
of worst paths by endpoint (timing/func/SS/sta.tsv) in run 40, counting the
endpoints whose worst setup path starts at the pin:

.. list-table::
   :header-rows: 1

   * - Pin
     - ``hce_1g2`` at 833 ps
     - ``hce``
     - ``hce_c8``
   * - ``eg0_tready``
     - +28.6 ps, 148 endpoints
     - +78.8 ps, 126
     - +118.4 ps, 132
   * - ``eg1_tready``
     - +28.2 ps, 148
     - +65.1 ps, 146
     - +103.2 ps, 137
   * - ``desc_ready``
     - +43.1 ps, 64
     - +55.1 ps, 68
     - +59.4 ps, 61

Each worst path ends at an output register's input (``tdata``, ``tkeep`` or
``desc_data``). In run 39 the worst, ``eg1_tready`` into egress port 1's
``tdata[26]``, took 207 ps from the pin through one mux level. An analysis
session of the router with the sign-off's parasitics read these paths 23.7 ps
worse. That came from the session, not from the flow: it read the
constraints before the parasitics, so the mean-arrival helper chose a
register behind an SRAM's clock buffer as its reference. The flow's own
reference, chosen after the tree, lies within 0.2 ps of the sign-off's
(runs/r19_release_1.3.rst, section The router's reference register).

Figures by run
--------------

.. list-table:: ``hce_1g2`` at 833 ps
   :header-rows: 1

   * - Run
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold cells
     - SLVT
     - Spread (ps)
     - Global route overflow
   * - 37
     - -16.5
     - -84.5
     - +7.8
     - 806
     - 3.89%
     - not read
     - 1,698 tracks (M6 1,183, M4 512, M2 211)
   * - 38
     - +1.8
     - 0
     - +8.1
     - not read
     - not read
     - not read
     - 900 tracks (M4 424, M6 348, M2 147)
   * - 39
     - +23.7 (sign-off +23.8)
     - 0
     - +12.1 (sign-off +6.7)
     - 906
     - 4.33%
     - 69.1
     - 890 tracks (M4 422, M6 315, M2 174)
   * - 40
     - +26.9 (sign-off +28.2)
     - 0
     - +6.1 (sign-off +4.1)
     - 664
     - 4.34%
     - 69.8 (sign-off 69.4)
     - as run 39 (the same global route)

Overflow stays on free tracks in every run ("all have free tracks"), the
tightest area at (147, 98) um at 111% of what detailed routing fills, and
detailed routing ends with no violation. The spread is that of the register
clock arrivals at SS on the flow's extraction (``make clock-tables``).

.. list-table:: ``hce_1g2`` at placement, 833 ps, ideal clock (``make DESIGN=hce_1g2 speed-scale``)
   :header-rows: 1

   * - Placement
     - Failing
     - Worst (ps)
     - Ready inputs worst (ps)
     - Lookup request t+2, worst bank (ps)
     - Lookup return t+6, worst bank (ps)
   * - run 37
     - 6
     - -51.2 (SRAM input)
     - -20.5
     - +210.8 (bank 6)
     - +339.3 (bank 0)
   * - runs 38 to 40 (the same placed database)
     - 8
     - -56.7 (SRAM input)
     - +34.1
     - +265.2 (bank 0)
     - +337.6 (bank 1)

Run 37's placement was built again from a3b42ad for this table; its
placed database matched run 37's (sha1 47a6b7dd...). Runs 38 to 40 differ
from the tree on, so they share one placed database (26c7d9ce...).

.. list-table:: ``hce_c8``'s SLVT share through the stages
   :header-rows: 1

   * - Stage
     - Release 1.2.1 (run 36)
     - Run 39
   * - after the tree
     - 3.64%
     - 3.24%
   * - after global routing and its repairs
     - 4.36%
     - 3.49%
   * - after the ECO stage
     - 2.29%
     - 2.08%

In run 39 the setup repair after global routing found no failing end in
``hce_c8`` and changed no cell. The 0.25 points that remain at that stage come
from the slew repair before it (396 buffers in release 1.2.1).

Not measured
------------

* Runs 37 and 38's clock spread, and run 38's hold cells and SLVT share, for
  all products. Their databases were overwritten by the next run.
* The sign-off's timing of ``hce`` and ``hce_c8`` before run 40.
* Release 1.3's run from a clean checkout with ``--record`` and
  ``--release`` (run 41, runs/r19_release_1.3.rst).
