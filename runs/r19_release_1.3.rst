Release 1.3: the release run
============================

Run 41 is the release run of release 1.3. It built ``hce_c8``, ``hce`` and
``hce_1g2`` from one clean clone of commit bc5bbd8 with the locked files beside
it and an empty build folder. The three layouts ran side by side at 8 threads
each, and the sign-offs one after the other:

* ``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record``, then ``make
  DESIGN=hce_c8 handoff release-checks clock-tables-signoff chain-ends
  power-breakdown``;
* the same for ``hce`` and for ``hce_1g2``;
* runs/signoff.csv committed in the clone (2d0fa4f, 2254cde on main);
* ``signoff run signoff/NAME.toml --release -j 8`` for ``hce_c8``, ``hce`` and
  ``hce_1g2``.

.. list-table::
   :header-rows: 1

   * - Step (run 41)
     - ``hce_c8``
     - ``hce``
     - ``hce_1g2``
   * - ``make signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks, own checks 16 of 16 (48.8 min)
     - SIGNOFF PASS, 28 checks, own checks 16 of 16 (38.6 min)
     - SIGNOFF PASS, 28 checks, own checks 16 of 16 (36.6 min)
   * - ``make handoff release-checks`` and the three tables
     - 9 of 9 (2.1 min)
     - 9 of 9 (2.0 min)
     - 9 of 9 (1.8 min)
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 29 checks, the record included (45.6 min)
     - SIGNOFF PASS, 29 checks, the record included (34.5 min)
     - SIGNOFF PASS, 29 checks, the record included (36.3 min)

::

   SIGNOFF PASS hce_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hce_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release-checks: 9 passed, 0 failed                      (each product)
   PASS  record       19 of 19 items passed, 0 s            (each --release run)
   SIGNOFF PASS hce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hce_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts of all three products took 6.2 minutes side by side, and the
whole run 4 hours 13 minutes.

The same layouts as run 40
--------------------------

The three merged GDS files of run 41 equal run 40's without their time
stamps (``scripts/gds_digest.py``):

::

   8462aa28f2379ac1d2efe57f6d02c14166e9044bb50f34d00f29f7fe205cbdfd  hce
   4b74db4a12f3086f0db2e4242806cbe9cb2828841ba0f5aafd6adeb91507f1bf  hce_c8
   1a43f291e1010a25efbbf7ed7d08dc45a7d0522668d144bc9c4a8d2851bdcebb  hce_1g2

Run 40 was made on the working build at 0e6b6dd, and the commits after it
change no input of the layout, so the flow repeats exactly at 8 threads. The
routed pictures (doc/routed.png, doc/hce_c8_routed.png,
doc/hce_1g2_routed.png) are equal byte for byte. So are the hand-off views
(LEF and the six Liberty views of each product), and the hand-off
constraints but for their source line, which names the digest of the
sign-off's SPEF, whose header holds the time it was written. The closure record
(runs/r18_release_1.3_closure.rst) gives run 40's figures beside release
1.2.1's and explains each move by stage; the release note of release 1.3
gives the same table for run 41.

The sign-off's line of figures from each ``make signoff`` in run 41 is
equal, character for character, to run 40's. Some of its fields:

::

   hce_c8:  synth_cells=73355 cell_area_um2=15263 power_mw=132.48 period_ns=1 setup_slack_ns=0.052264 hold_slack_ns=0.00508
   hce:     synth_cells=64275 cell_area_um2=13634 power_mw=118.48 period_ns=1 setup_slack_ns=0.055058 hold_slack_ns=0.003888
   hce_1g2: synth_cells=65065 cell_area_um2=13729 power_mw=142.2 period_ns=0.833 setup_slack_ns=0.02817 hold_slack_ns=0.004103

.. list-table:: Run 41 against release 1.2.1 (run 36), sign-off figures
   :header-rows: 1

   * - Figure
     - ``hce`` 1.2.1
     - ``hce`` 1.3
     - ``hce_c8`` 1.2.1
     - ``hce_c8`` 1.3
     - ``hce_1g2`` 1.3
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
   * - Port skew at SS (ps)
     - 15.4
     - 36.6
     - 26.0
     - 26.7
     - 29.8
   * - Register arrival spread at SS (ps)
     - 71.3
     - 90.7
     - 73.1
     - 67.2
     - 69.4
   * - Hold cells
     - 609
     - 1,101
     - 831
     - 716
     - 664
   * - SLVT share
     - 0.89%
     - 1.49%
     - 2.29%
     - 2.09%
     - 4.34%
   * - Clock network power at TT (mW)
     - 5.248
     - 5.425
     - 5.309
     - 5.380
     - 6.660
   * - Standard-cell area (um2)
     - 13,450
     - 13,634
     - 15,080
     - 15,263
     - 13,729

Each move beyond 2% is explained by stage in the closure record (section
Run 40) and in the release note (What moved).

Bench, coverage and mutants
---------------------------

The bench's twelve runs pass in all three products with the lookup figure at
8 cycles and no excess ingress stall, and the own checks pass 16 of 16 in
each. Coverage and the mutation check of each ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure (run 41)
     - ``hce_c8``
     - ``hce``
     - ``hce_1g2``
   * - Lines covered
     - 99.77% (1,280 of 1,283)
     - 99.77% (1,280 of 1,283)
     - 99.77% (1,280 of 1,283)
   * - Branches covered
     - 99.22% (512 of 516)
     - 99.22% (512 of 516)
     - 99.22% (512 of 516)
   * - Mutants caught, all logic
     - 28 of 30 (2 proved equivalent)
     - 29 of 30
     - 29 of 30 (2 proved equivalent)
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 19 of 20

The survivors in all logic are those that tb/README.rst lists with the
reasons why the ports cannot show them. ``hce_1g2``'s control survivor, the
same as in run 40, is one that the ports can show:

::

   survivor 98 (control): rtl/hce_flush.sv:204: u_hce.u_drain.u_flush.slot_pop[15] inverted as the
   condition of 'blocked[q][c][s] <= 1'b0;', in the logic of u_hce.u_drain.u_flush.blocked

It clears the block that egress 1's slot 7 puts on a later A-MSDU of the
same station and TID, so that A-MSDU may start on egress 0 too early. The
bench's overlap check fails such a start, so no run reached it. The bench is
locked in this release, so the run that would reach it is not added; it is
listed in signoff/pending and tb/README.rst.

The router's reference register
-------------------------------

The closure record had the router reading the ready pins' paths 23.7 ps worse
than the sign-off, and put it down to the flow's choice of the reference
register for the port budgets. We traced it on ``hce_1g2`` of run 40 (whose
layout run 41 repeats), in sessions of the router with 2 threads, each
loading the final database and the sign-off's SS.spef (the sign-off's three
SPEF files are equal). The flow chooses its reference once, when the tree
stage's hook reads the constraints again, and writes it into every later
constraints file (``g_context[5].u_entry.tid[1]`` in the contexts unit). The
sign-off chooses ``gen_egress[0].u_egress.gen_entry[3].data[98]``. On the
sign-off's parasitics at SS the two arrive within 0.2 ps of each other
(367.6 and 367.8 ps midway between early and late).

.. list-table:: ``hce_1g2`` at SS on the sign-off's SS.spef, worst ``eg1_tready`` path (sign-off: +28.2 ps)
   :header-rows: 1

   * - Session
     - Reference arrival, late
     - Worst ``eg1_tready`` slack
   * - the flow's 5_route.sdc, slow and fast corners
     - 397.6 ps
     - +27.9 ps
   * - the functional constraints read after the SPEF, slow corner
     - 397.6 ps
     - +27.9 ps
   * - the functional constraints read after the SPEF, both corners
     - 395.7 ps
     - +29.7 ps
   * - the functional constraints read before the SPEF, slow corner
     - 421.2 ps
     - +4.2 ps

The 23.7 ps came from the last case. The analysis session of run 39 read the
constraints before the parasitics, so the mean-arrival helper ranked the
registers on a tree without wires and took one behind an SRAM's clock buffer,
whose clock arrives 23.6 ps after the mean once the wires are loaded. The
flow itself is not affected. On the 360 ready endpoints that both tables
hold, the router reads a median of 0.2 to 0.4 ps worse than the sign-off and
at most 4.3 ps worse (``eg1_tready`` into ``tdata[127]``, +27.9 against
+31.7 ps); that endpoint's difference was not traced.

The sign-off's lower wire capacitance
-------------------------------------

The ECO stage's own extraction of ``hce`` in run 40 holds 175.4 pF of wire
capacitance and the sign-off's 161.5 pF (-7.9%). Both read the platform's
pattern rules, and OpenROAD's extractor with those rules and its default
options gives the sign-off's capacitance on every net within 0.01 fF. The
difference therefore lies between the router's extraction engine and
OpenROAD's, not in a setting or in the DEF that the sign-off reads: the
router's engine gives 175.4 pF from the final DEF as well. On test layouts
both engines reproduce the rules' tables for bare parallel wires, but the
router's gives an M2 wire 9% more under sparse M3 crossings and 15% more
under M4 cover, and the middle of three M6 or M7 wires at minimum pitch 7%
less. The deficit of the sign-off is all in ground capacitance, and it
shrinks with length (-16% under 5 um, -2% over 100 um).

.. list-table:: Nets with more than 80% of their length on one layer, capacitance per um, ``hce`` of run 40
   :header-rows: 1

   * - Layer
     - ECO stage (fF/um)
     - Sign-off (fF/um)
   * - M2
     - 0.205
     - 0.164
   * - M3
     - 0.169
     - 0.151
   * - M4
     - 0.193
     - 0.177
   * - M5
     - 0.177
     - 0.165
   * - M6
     - 0.177
     - 0.178
   * - M7
     - 0.143
     - 0.149

This explains the hold gap at the SRAM write data. At bank 0's
``wd_in[20]`` the ECO stage reads +13.6 ps and the sign-off +6.2 ps: the data
net (74 um, mostly M5) is 8% lighter at sign-off, which moves the arrival by
1.7 ps, but the macro's clock net (88 um, 85 um of it on M7) is 22% heavier,
so the capture clock comes 5.8 ps later. Over the 14 macros the clock nets
read -3% to +28% at sign-off. The ECO stage's 12 ps margin at SRAM inputs
covers this. The router's extraction options (context depth, coupling
model, older versions) move the error between layers and do not remove it.
The fix to try is to let the ECO stage's hold repair read OpenROAD's
extraction of its written DEF, which took 74 s on 2 threads. The sessions
ran on 2 threads in a folder of their own; ``hce_c8``, ``hce_1g2`` and the
shift mode were not compared.

Tables of the release
---------------------

For each product, ``make clock-tables-signoff``, ``make chain-ends`` and ``make
power-breakdown`` wrote the register clock arrivals and hold cells on the
sign-off's extraction, the scan chain ends against the mean arrival and the
power, area and hold cells by class of cell. They are kept as
runs/clock_tables_release_1.3_NAME.rst, runs/chain_ends_release_1.3_NAME.rst
and runs/breakdown_release_1.3_NAME.rst, with the first line naming this run.

What was not run or not met
---------------------------

* Release 1.2's targets that stay missed, listed in signoff/pending with
  run 41's figures: clock network power (``hce``, ``hce_c8``), the register
  arrival spread of 60 ps (all three products), ``hce_c8``'s SLVT share
  against release 1.1's and ``hce``'s setup slack against release 1.1's.
* ``hce``'s regressions against release 1.2.1 (spread 90.7 ps, port skew
  36.6 ps at SS, 1,101 hold cells) are explained by stage in the closure
  record and not fixed.
* ``hce_1g2``'s control survivor in the flush scheduler, which the locked
  bench does not reach.
* ``make hold-gap`` and ``make release-compare`` were not run again on run
  41, since its layouts and netlists equal run 40's.
* On a few ready endpoints the router reads up to 4.3 ps worse than the
  sign-off (``eg1_tready`` into ``tdata[127]``); that endpoint was not
  traced.
* The extraction comparison covers ``hce`` in operation only. Why the
  SRAM data net's wire delay grows at sign-off while its capacitance falls
  was not traced.
* At the top, the views read ``hce``'s ready inputs up to 8.0 ps worse than
  the flat block at SS (integration notes). That is on the safe side and
  allowed; its cause was not traced.
