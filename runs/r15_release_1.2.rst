Release 1.2: clock power and hold recovery
==========================================

Release 1.2 changes the layout of both products and nothing else: the RTL,
the testbench, the outline, the pin order, the port budgets, the macro
placement and the grid are those of release 1.1. Runs 26 to 29 are the
attempts, each judged after the tree and after global routing and then routed.
Run 30 is the release run from one clean checkout.

The baseline
------------

``make power-breakdown`` (scripts/power_breakdown.py) breaks the sign-off's
power run of release 1.1 (run 25, TT, workload) down by instance. Its tables
are runs/breakdown_release_1.1_hce.rst and
runs/breakdown_release_1.1_hce_c8.rst. It gives the sign-off's clock network
power and standard-cell area to the last digit. The script was shown failing
on six bad inputs (``make test-power-breakdown``):

::

   MISS: .../text.tsv line 164442: switching_w is not a number ('high')
   MISS: .../no_leakage.tsv lacks the column leakage_w
   MISS: .../header_only.tsv has no rows
   MISS: .../short_row.tsv line 3: 5 fields, not 6
   MISS: .../unknown_cell.tsv line 4: cell NOSUCHx1_ASAP7_75t_R of FILLER_0_1016 has no size in the LEFs
   MISS: hold cell hold_absent of .../clock/hold_cells.tsv is not in the power table

.. list-table:: Release 1.1 by class, TT on the workload, mW
   :header-rows: 1

   * - Class
     - hce
     - hce_c8
   * - Tree buffers
     - 4.932 (1,280 cells)
     - 5.126 (1,522 cells)
   * - SRAM clock buffers
     - 0.321 (14)
     - 0.371 (16)
   * - Clock gates
     - 0.170 (201)
     - 0.169 (214)
   * - Clock network
     - 5.422
     - 5.665
   * - Registers
     - 12.158
     - 11.184
   * - Hold cells
     - 0.476 (4,387)
     - 0.352 (4,745)
   * - Combinational
     - 6.321
     - 5.807
   * - Standard cells
     - 24.377
     - 23.008
   * - Leakage RVT, LVT, SLVT (uW)
     - 11.6, 3.5, 22.2
     - 13.4, 4.0, 17.5

Causes
------

Hold cells came from three repairs, each with a guard band of 10 ps over the
8 ps uncertainty. In ``hce_c8`` the repair after the tree put in 1,802 cells
and the flow's own repair after global routing 2,943 more, of any threshold
voltage. 1,337 of those sat behind the drain buffers' SRAM outputs. The
SRAMs' read data comes a fixed 218 ps after their clock at every corner, and
with the SRAM clocks tapped well ahead of the tree these paths missed hold at
the slow corner (-10.9 ps at ``gen_buffer[3].read_data[8]``), which the
project's clock tables did not show, since they time hold at the fast corner.

The SRAM taps were chosen on the placement estimate after the tree. Against
the mean register arrival, the routed SRAM clocks of run 25 came 8 to 52 ps
earlier at the slow corner (median 39 ps), so the inputs held 30 ps more hold
than aimed and the outputs 40 ps less. The drain buffers' registers came out
17 ps later than the estimate (median), which is why a chain end chosen at
+4.4 ps read +27.1 ps at sign-off. On global routes the same figures were 6
and 1 ps:

.. list-table:: Estimate against the routed extraction of run 25 (hce_c8, slow corner, against the mean)
   :header-rows: 1

   * - Sinks
     - Placement estimate, median (5%, 95%)
     - Global routes, median (5%, 95%)
   * - SRAM clock pins (16)
     - -38.7 (-52.4, -52.4)
     - -5.5 (-13.7, -13.7)
   * - Drain buffer registers (2,184)
     - +16.5 (+0.4, +36.8)
     - -0.9 (-9.6, +9.3)
   * - Other registers (22,295)
     - -3.2 (-10.4, +11.4)
     - +0.1 (-4.2, +4.6)

From global routes to the routed extraction, the hold slack of 95% of the
endpoints fell by no more than 2.0 ps, and from the placement estimate by no
more than 2.1 ps, so the guard band of 10 ps was five times what was needed.
Most hold cells then sat on paths with 20 to 40 ps of slack (2,209 of
``hce_c8``'s).

The clock gates' branches held the latest registers. The drain buffers' input
gates reach 100 um along the macro row, and their registers came up to 80 ps
after the mean at the slow corner. Every tree buffer was BUFx8, BUFx12f or
BUFx16f, the only cells in the builder's list.

Attempts
--------

Each attempt ran both products from the same flow files on 4 threads (run 28
was repeated on 8 threads for ``hce_c8`` with the same databases at every
stage). Figures after the tree and after global routing are the estimate of
``make power-estimate`` (typical corner, data inputs at 0.1 toggles a cycle,
so about 1.5 times the sign-off's clock network). Routed figures are the
ECO stage's and the flow's own clock tables on the flow's extraction.

.. list-table:: hce_c8
   :header-rows: 1

   * - Run
     - Change
     - Clock network at the tree, at global route (mW)
     - Hold cells after the tree
     - Overflow after global routing (tracks)
     - Routed setup, hold (ps)
     - Hold cells
     - Spread (ps)
   * - 25
     - release 1.1
     - 8.932, 9.372
     - 1,802
     - 1,012
     - +37.1, +5.8
     - 4,745
     - 78.5
   * - 26
     - BUFx4 to BUFx12f with a 50 ps leaf slew; hold to 3 ps, RVT delay cells
       and buffers, none after global routing, the last in the ECO stage;
       leaf runs from latest to earliest; SRAM taps weigh output hold; chain
       ends near the mean in both products
     - 7.730, 8.190
     - 1,645
     - 2,141
     - +47.2, +9.2
     - 2,301
     - 91.4
   * - 27
     - judged on global routes after the tree (taps, chain ends, repair); no
       hold padding of ends that meet the margin; BUFx4, BUFx8, BUFx12; SRAM
       input hold aim 40 ps; slew mended after the ECO's hold repair
     - 8.230, 8.201
     - 983
     - 2,175
     - +37.7, +2.5
     - 921
     - 77.8
   * - 28
     - clock gates split where their registers spread over 60 um; one SRAM
       per tap net, its driver one size up
     - 8.599, 8.601
     - 750
     - 2,459
     - +52.4, +2.6
     - 691
     - 50.2
   * - 29
     - BUFx12 root and a 55 ps leaf slew
     - 8.432, 8.431
     - 638
     - 2,322
     - +44.0, +2.3
     - 575
     - 65.8

.. list-table:: hce
   :header-rows: 1

   * - Run
     - Change
     - Clock network at the tree, at global route (mW)
     - Hold cells after the tree
     - Overflow after global routing (tracks)
     - Routed setup, hold (ps)
     - Hold cells
     - Spread (ps)
   * - 23
     - release 1.1
     - 7.136, 7.415
     - 2,018
     - 385
     - +57.7, +9.0
     - 4,387
     - 83.4
   * - 26
     - as for hce_c8
     - 7.064, 7.396
     - 1,875
     - 843
     - +47.3, +2.1
     - 2,942
     - 63.4
   * - 27
     - as for hce_c8
     - 7.245, 7.244
     - 1,040
     - 1,186
     - +41.6, +2.4
     - 979
     - 101.9
   * - 28
     - as for hce_c8
     - 7.571, 7.568
     - 727
     - 854
     - +70.5, +2.8
     - 664
     - 77.4
   * - 29
     - as for hce_c8
     - 7.221, 7.206
     - 645
     - 569
     - +47.3, +2.1
     - 605
     - 78.0

Run 26 also tried two other lists for ``hce_c8``, judged at global routing
and stopped there: the fast cells without a slew aim (9.524 mW, 1,786 tree
buffers) and the plain cells with a 50 ps slew (8.283 mW). Run 27 also tried a
sink cluster diameter of 60 um instead of 40, which gave more leaves (1,301
against 1,269), since the slew aim, not the diameter, bounds the leaves.

Run 27 first ran without the hook that stops the padding. After the tree of
``hce`` on global routes, the hold repair met the 3 ps margin at its 13th
pass with 1,232 cells and went on to 3,181:

::

       13 |      19 |    1232 |            0 |    +0.3% |   3.313 |   0.000 | u_front.u_lookup.g_bank\[1\].u_bank.u_sram.u_macro/wd_in[5]
       ...
    final |     330 |    3181 |            0 |    +0.7% |   3.313 |   0.000 | u_front.u_lookup.g_bank\[1\].u_bank.u_sram.u_macro/wd_in[5]

In run 27 (hce) the ECO stage's hold repair put delay cells on long wires and
left 36 slew violations (up to 555 ps at ``hold9313/Y``); the ECO now mends
slew after its hold repair. The same run showed why the SRAM taps need their
own rule: three SRAM buffers on one BUFx4 leaf doubled its load and took the
slew to 121 ps, and the registers behind it came 28 ps later at the slow
corner.

Run 28 was chosen for the release: the smallest spread in ``hce_c8``, setup
above release 1.1 in both products. Run 29 saved 2 to 5% of the estimated
clock power but widened ``hce_c8``'s spread to 65.8 ps and cut ``hce``'s
routed setup by 23 ps.

Run 30 started the release from a clean clone of commit c9f14f6 (run 28's
flow). ``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record`` gave SIGNOFF
PASS with 28 checks and the own checks passed, with setup at +65.2 ps (SS),
hold at +0.9 ps (FF), port skew 16.4, 13.6 and 12.2 ps at SS, TT and FF, clock
network power 5.249 mW and cell area 15,302 um2. The run was stopped there for
two reasons. Its final layout had 1,870 SLVT cells (2.21%) where release 1.1
had 1,629 (1.88%), and ``hce``'s layout of run 28 had 2.47% against 2.36%: the
setup repairs after the tree swap thousands of cells to faster threshold
voltages, and the split gates' enable paths came up to 327 ps short before
repair. And ``make DESIGN=hce_c8 handoff-compare`` found the reset row of the
views 5.7 ps better than the flat block, against 5 ps allowed (every other
interface within 4.1 ps).

A fifth layout (not released) placed each gate part at the point of its
registers' box nearest to the gate's placed location, next to its enable
logic. ``hce_c8`` then had 2.09% SLVT cells and a spread of 66.8 ps, so the
gates stay among their registers. The fix that was taken is a power recovery
in the ECO stage, on the routed layout, that keeps 50 ps of setup slack. On
run 28's layouts it brought the SLVT share to 1.08% (``hce_c8``) and 1.26%
(``hce``). The router's recovery is taken back whole when it ends under its
margin, as ``hce_c8``'s did at 49.2 ps against 50, so it is tried again at
55 ps. Its resized cells have 7,108 nets routed again, which moved the hold
slack by up to 3 ps, so the ECO's last hold repair keeps 5 ps.

The clock network power
-----------------------

No attempt came near 20% less clock network power in the estimates. Against
release 1.1 the tree buffers' internal power fell by about 30%, but 60 to 70%
of the clock network's power is switching on the leaf nets: the registers'
clock pins and the wires between them, which neither the cells of the tree nor
its clusters change. Split gates cost more buffers than they save.

The release run
---------------

Run 31 used one clean clone of commit 816a1de with a copy of the locked files
beside it and an empty build folder, on 8 threads. The ECO stage of
``hce_c8`` reported the same figures as the test of the same flow on run 28's
layout on 4 threads, whose stages up to routing had given the same databases
on 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Minutes
   * - ``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks passed; own checks 13 of 13
     - 46
   * - ``make DESIGN=hce_c8 handoff release-checks``
     - 8 of 9: ``handoff-compare`` fails on the reset row (+5.5 ps)
     - 2
   * - ``make signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks passed; own checks 13 of 13
     - 38
   * - ``make handoff release-checks``
     - 8 of 9: ``handoff-compare`` fails on the reset row (+8.7 ps)
     - 2
   * - runs/signoff.csv from the two ``--record`` runs committed in the clone
       (8d307fe)
     - 
     - 
   * - ``signoff run signoff/hce_c8.toml --release -j 8``
     - SIGNOFF PASS, 29 checks (the record included)
     - 44
   * - ``signoff run signoff/hce.toml --release -j 8``
     - SIGNOFF PASS, 29 checks (the record included)
     - 28

The release bars, as printed at the end of each run:

::

   PASS  clocks       10 of 10 items passed, 2475 s
   PASS  drc          3 of 3 items passed, 2537 s
           note: the deck ran on 122 of the die's 609 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2598 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  clocks       10 of 10 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1646 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants' survivors are those of run 25 in both products.

After the sign-off of each product, ``make clock-tables-signoff``,
``make chain-ends`` and ``make power-breakdown`` ran in the same clone. The
breakdowns are runs/breakdown_release_1.2_hce.rst and
runs/breakdown_release_1.2_hce_c8.rst, and the chain ends
runs/chain_ends_release_1.2_hce.rst and
runs/chain_ends_release_1.2_hce_c8.rst. The GDS digests without time stamps
are 69af5b91... (``hce``) and a1ba875a... (``hce_c8``).

.. list-table:: Release 1.2 against release 1.1 (sign-off of run 31; spread and hold cells on the sign-off's extraction)
   :header-rows: 1

   * - Figure
     - hce 1.1
     - hce 1.2
     - hce_c8 1.1
     - hce_c8 1.2
   * - Clock network power (mW)
     - 5.422
     - 5.225
     - 5.665
     - 5.252
   * - Tree buffers: cells, internal, switching (mW)
     - 1,280, 1.846, 3.085
     - 1,364, 1.563, 3.036
     - 1,522, 2.086, 3.038
     - 1,618, 1.574, 3.036
   * - Clock gates: cells, power (mW)
     - 201, 0.170
     - 316, 0.305
     - 214, 0.169
     - 324, 0.276
   * - Standard-cell power (mW)
     - 24.377
     - 23.978
     - 23.008
     - 22.633
   * - Hold cells: all, SLVT, scan, SRAM in and out, port
     - 4,387, 138, 1,362, 929, 645
     - 672, 0, 31, 15, 559
     - 4,745, 331, 1,204, 2,011, 525
     - 703, 0, 37, 17, 597
   * - Spread at SS (ps)
     - 78.8
     - 73.7
     - 75.4
     - 48.5
   * - Port skew SS, TT, FF (ps)
     - 43.9, 40.9, 37.6
     - 17.1, 12.6, 11.6
     - 27.1, 25.8, 24.2
     - 17.1, 11.6, 10.5
   * - Setup SS, hold FF (ps)
     - +64.5, +9.5
     - +51.9, +2.5
     - +43.4, +10.3
     - +57.9, +0.8
   * - Standard-cell area (um2), SLVT share
     - 13,743, 2.36%
     - 13,446, 1.26%
     - 15,432, 1.88%
     - 15,176, 1.08%

The worst setup path of ``hce`` runs from ``eg1_tready`` into egress port 1's
count (+51.9 ps), where release 1.1's ran inside pipe 0's converter (+64.5 ps).
The ECO stage gave back the setup slack above 50 ps for power, which is what
took it there. ``hce_c8``'s worst setup path runs inside pipe 0's converter
from the delay line's read pointer (+57.9 ps), and its worst hold path into
buffer 3's SRAM without a hold cell (+0.8 ps).

Chain ends
----------

Each chain's last register is chosen after the tree on global routes, where
its clock arrives nearest the mean within 30 um of its port's buffer. On the
sign-off's extraction at SS every end lies within 6.4 ps (``hce_c8``) and
13.6 ps (``hce``) of the mean, and within 4.3 and 9.1 ps of the figure it was
chosen by; run 25's ends had moved by up to 31 ps. The tables per chain are
runs/chain_ends_release_1.2_hce_c8.rst and runs/chain_ends_release_1.2_hce.rst.
``make test-chain-ends`` rejects a log cut before chain 9's end.

The reset row of the views
--------------------------

``make handoff-compare`` sets each interface's worst slack through the views
at a top level beside the flat block's. Every interface but the reset lies
within 5 ps or reads worse than the flat block. The reset bound reads 5.5 ps
(``hce_c8``) and 8.7 ps (``hce``) better, where release 1.1 read 0.0 and 0.4 ps:

::

   MISS: reset: setup at SS reads +5.5 ps better than the flat block (view +410.9, flat +405.4, tolerance 5.0)
   MISS: reset: setup at SS reads +8.7 ps better than the flat block (view +401.7, flat +393.0, tolerance 5.0)

The view's setup arc from ``rst_n`` carries the clock's insertion to the
synchronizer (a table over the clock pin's transition), and the hand-off
constraints take off the insertion measured on the flat block under the
block's constraints, 348.6 ps at SS in ``hce_c8``. Under the views'
constraints, which leave the clock pin undriven, the same insertion reads
337.9 ps. The arc of release 1.2's view is 17 ps more negative than release
1.1's while the flat data path became 9.9 ps shorter, so the view's insertion
grew about 6 ps more than the measured one.

The cause lies at the clock pin. Release 1.1's tree put its root buffer next
to the pin, at (2.2, 3.5) um in ``hce_c8`` and (7.9, 2.2) um in ``hce``.
Release 1.2's put it at (46.4, 37.0) and (75.7, 31.3) um, so the pin drives a
wire of about 80 um on the clock's rule, and the views' clock pin capacitance
rose from 2.3 to 10.0 fF (``hce_c8``) and from 2.9 to 13.6 fF (``hce``). The
view tabulates the arc over the pin's transition and takes the wire into its
own insertion, where the hand-off constraints count the insertion from the
root buffer's input on the flat block. The path has about 400 ps of slack, so
no top is at risk, but the row stays open. Keeping the root buffer at the pin
after the tree is the fix to try in the next layout; it was found after the
release run, too late for this release.
