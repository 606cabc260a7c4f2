Derivative hce_c8: layout and first whole sign-off
==================================================

``hce_c8`` is the engine at eight contexts, with 16 macros (eight station
banks and eight buffers). It is built with ``make DESIGN=hce_c8`` from the
same RTL, constraints and flow scripts as ``hce``, in build/hce_c8, and
every view carries the name ``hce_c8``. Run 20 built it in the working tree
at commit afd2fb1 on 8 threads and ran ``make DESIGN=hce_c8 signoff``: the
sign-off command on the final layout in both modes at SS, TT and FF, then the
11 own checks on the final netlist. Run 22 repeated it from a clean clone of
commit fc0916b, which changes only a document after afd2fb1 (see the section
Run 22).

::

   make DESIGN=hce_c8 synth                      under 1 minute, 65,378 cells, 16 macros
   make DESIGN=hce_c8 layout                     4 minutes to the merged GDS
   make DESIGN=hce_c8 signoff                    42 minutes (sign-off run and own checks)

.. image:: ../doc/hce_c8_routed.png
   :width: 480

The picture (doc/hce_c8_routed.png, made by ``make DESIGN=hce_c8
layout-picture`` with flow/picture.tcl) shows the 12 macro columns along the
north edge, the four station bank columns at the west end, and the read
chain's turn down the strip east of the row.

Floorplan and freeze
--------------------

The outline comes from the derivative's own netlist at 52% and 1.4:1, as the
floorplan stage derived it on the first placement, and was fixed at commit
555b821:

.. list-table::
   :header-rows: 1

   * - Figure
     - hce (release 1.0)
     - hce_c8
   * - Die
     - 270.270 x 193.050 um, 52,175.6 um2
     - 289.548 x 206.820 um, 59,884.3 um2
   * - Core
     - 266.166 x 188.730 um
     - 285.444 x 202.500 um
   * - Utilization at the floorplan
     - 52.10%
     - 52.05% (13,235.1 um2 of cells with flops at their scan cells' area,
       16,853.8 um2 of macros)
   * - Macro row
     - 10 columns
     - 12 columns, ending about 28 um from the east edge of the die

The own floorplan check passed on the placed design (ratio 1.4000, margins,
channels of 14 to 22% use, pins in order on the south edge, 16 chains of
1,502 or 1,503 cells). No RTL change was made for the derivative:
``rtl/hce_c8.sv`` instantiates the release 1.0 RTL, which is byte-identical.

Lookup placement (review row D1)
--------------------------------

No placement constraint was added. The placer put the lookup unit's
registers at about release 1.0's distance from the macro row, and the
request and return stages kept their slack. ``make lookup-place`` reports
the registers' centres, and the placed stage each bank's worst setup slack
at SS (with scan, clock gates, OCV and uncertainty):

.. list-table::
   :header-rows: 1

   * - Registers below the macro row
     - hce (placed, run 18 layout)
     - hce_c8 (placed, run 20)
   * - Hash (bank, row, MAC)
     - 71.6 um
     - 77.5 um
   * - Request (bank wrapper inputs)
     - 32.5 um
     - 35.5 um
   * - Return
     - 24.8 um
     - 23.8 um
   * - Hash to the farthest bank (bank 0)
     - 160.5 um
     - 167.5 um
   * - Request stage slack, worst bank
     - +290.7 ps (bank 3)
     - +357.9 ps (bank 1)
   * - Return stage slack, worst bank
     - +526.6 ps (bank 0)
     - +483.6 ps (bank 5)

The hash registers stand 6 um further from the row than in release 1.0, so
the port-to-hash stage took about 8 of the 14 um that the core grew, not all
of it. The farthest bank's request stage kept more than a third of the period,
so no stage is needed. The own lookup check measured 8 cycles at the
converter for every bank, candidate and pipe, on the RTL and on the final
netlist.

Congestion and routing (review row D3)
--------------------------------------

Global routing ended with 567 overflowing tracks, against 305 in release 1.0,
which also routed clean. The overflow lies under the middle of the row (x 120
to 210 um, y 90 to 150 um), where the write broadcast and the read chain
meet the buffers, as in release 1.0. The strip east of the row had one
overflowing gcell. Detailed routing ended with no violation.

The first sign-off run found one net over the slew limit: a 89 um net to a
buffer's address register, 0.44 ns against 0.32 ns. The ECO stage repaired
only setup and hold, so it now counts slew and capacitance misses on its own
extraction and runs ``repair_design`` with a 25% margin when there are any.
Without margin the buffered net still came out 42 ps over once routed, and
running hold repair to its margin on a block that meets hold added 1,425
cells and six new slew misses, so each repair now runs only where its own
figure fails. The stage changed 168 cells and left no miss. On ``hce`` it
finds none, and changes nothing.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 631 s
   PASS  rtl          7 of 7 items passed, 954 s
   OPEN  mutants      0 of 1 items passed, 1146 s
   PASS  routing      6 of 6 items passed, 1540 s
   OPEN  gatesim      22 of 24 items passed, 1765 s
           fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors
           in test workload, after: ERROR 1 @3425: ingress stalled 124 cycles more than one a frame
           within the egress condition
   PASS  ir           2 of 2 items passed, 1888 s
   PASS  drc          3 of 3 items passed, 2176 s
   OPEN  goals        3 of 4 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN hce_c8 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals, record;
     not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-scripts: 11 passed, 0 failed

The 23 passed checks are lock, design, placement, size, structure, grid,
crossings, equiv, lvs, electrical, parasitics, corners, slack, macros, rtl,
routing, power, ir, drc, exceptions, clocks, constrained and sdc. Each open
item stands in signoff/pending with its reason:

* bench: the workload run fails (next section).
* coverage and mutants: the sign-off command does not judge them while a run
  fails. In a scratch copy whose only change spaced the two-beat phase, the
  runs reached 99.63% of lines and 99.05% of branches and caught 27 of 30
  mutants and 20 of 20 in control logic; that copy is not committed.
* gatesim: the same workload run fails on the synthesized and the final
  netlist; the other 11 runs pass on both.
* goals: ``bench_ingress_stall_excess`` is 124 against at most 0. The die
  area goal (59,884.0 to 59,884.7 um2) passed.
* record: runs/signoff.csv holds no figures for ``hce_c8`` yet; they are
  recorded at its closure.

The power and drop runs take the workload with its two-beat phase spaced
(``+short_spaced``, which passes), since a failing run gives no activity.

Worst paths
-----------

From ``make DESIGN=hce_c8 worst-paths`` on the sign-off's reports:

::

   func-SS-setup: slack +76.0 ps
     from eg1_tready (port)
     to   u_hce.u_drain.gen_egress[1].u_egress.count[3]$_DFF_P_ (u_hce.u_drain)
     data arrival 1225.4 ps, 11 cells on the way, 0 of them hold cells
   func-FF-hold: slack +9.2 ps
     from u_hce.u_drain.gen_egress[0].u_egress.gen_entry[6].data[72]$_DFF_P_ (u_hce.u_drain)
     to   u_hce.u_drain.gen_egress[0].u_egress.gen_entry[7].data[41]$_DFF_P_ (u_hce.u_drain)
     launch clock 203.3 ps, data arrival 241.6 ps, 1 cells on the way, 0 of them hold cells

The worst setup path is release 1.0's, from ``eg1_tready`` into the credit
count of egress 1. Shift has 7.46 ns of setup slack on register paths at SS.

Figures beside release 1.0
--------------------------

Release 1.0's figures are from run 19, those of ``hce_c8`` from run 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - hce
     - hce_c8
   * - Synthesized cells
     - 60,714
     - 65,378
   * - Placed cells
     - 71,607
     - 78,424
   * - Cell area
     - 13,173 um2
     - 14,442 um2
   * - Setup slack, SS
     - +71.6 ps
     - +76.0 ps
   * - Hold slack, FF
     - +11.4 ps
     - +9.2 ps
   * - Hold cells
     - 3,119
     - 3,891
   * - Clock latency and skew at SS
     - 391 ps, 86 ps
     - 390 ps, 72 ps
   * - Port skew, clock slew
     - 33.2 ps, 33.8 ps
     - 34.0 ps, 47.8 ps
   * - Static drop, VDD and VSS
     - 1.20% (8.4 mV), 0.86%
     - 1.07% (7.5 mV), 0.92%
   * - Power on the workload at TT
     - 117.7 mW, 93.8 mW in the macros
     - 130.1 mW, 109.4 mW in the macros
   * - SLVT share
     - 2.5%
     - 2.0%
   * - Wire length
     - 862,688 um
     - 979,010 um
   * - Lookup at the converter
     - 8 cycles
     - 8 cycles
   * - Ingress stall excess
     - 0
     - 124 (miss)

The drop ran with the macros' power from their Liberty views on the
workload, 109.4 mW, which is more than the 8 x 3 + 8 x 5 = 64 mW of the
specification, so the 1.07% bounds the drop at 64 mW from above. Both the
drop and the power are estimates, since the SRAM views are typical only.
The DRC deck ran on 122 of the die's 609 windows, as it states; the router
found no violation on the whole die.

Four open streams of two-beat frames
------------------------------------

The workload at eight contexts keeps four A-MSDUs open, two on each pipe,
frame by frame. Frames of all sizes pass with no excess stall. The phase of
two-beat frames (18 to 32 bytes, four to an A-MSDU) without spacing stalls
ingress 124 cycles more than one a frame. There are two causes, both in RTL
shared with ``hce``:

* A frame header takes 4 cycles through the converter and the contexts unit,
  where the specification allows 3 for a two-beat frame. The converter takes
  a first beat at T and sets its request; the contexts unit registers its
  compares at T+1, grants at T+2, and the grant clears the request at T+3, so
  the next header is taken at T+4. This does not depend on the number of
  contexts: in a scratch run, ``hce`` with one stream of two-beat frames per
  pipe stalled 114 cycles more than allowed over 128 frames. Release 1.0's
  workload has no frame under 64 bytes, so it did not show this. The fix
  lets the converter take the next first beat in the cycle of the grant
  (``can_first`` true while a grant arrives and is taken), which makes the
  loop 3 cycles. Tried in a scratch copy of the RTL, it passed the other 23
  runs of both products.
* With that loop at 3 cycles the excess falls to 24, and A-MSDUs close early
  for want of a context. A context returns 25 to 34 cycles after its last
  commit (about 3 in the close engine, 4 in the flush pick, 6 to free, the
  rest waiting for egress at about 90% load) against a round of 24 cycles
  for four two-beat A-MSDUs. Nine or ten contexts passed that phase in a
  scratch copy with the loop fixed. The close-to-free path alone is too
  long to cure it at eight.

A fix in the shared RTL makes a new release of ``hce`` as well, so neither
is made here; the failing run stays in the bench.

Release 1.0 beside it
---------------------

The derivative changed shared files (the Makefile, the flow's settings and
its ECO, placed and hand-off scripts, the synthesis script and the sign-off
configuration, whose shared part moved to signoff/hce_common.toml), but no
RTL file. Run 21 rebuilt ``hce`` from a clean clone of afd2fb1, with the
locked files beside it and an empty build folder, and ran ``make signoff``
(39 minutes on 8 threads). Its layout equals release 1.0's:

.. list-table::
   :header-rows: 1

   * - File
     - Runs 18, 19 and 21
   * - Synthesized netlist
     - ef0250061adbac69...
   * - Final netlist
     - 88741d31da031c42...
   * - Final DEF
     - c047e2983722bf4c...
   * - Final SPEF
     - df0b0fc51c5f5063...
   * - Merged GDS, without time stamps
     - 205643d288250a62...

::

   eco: routed: setup 52.6 ps, hold 11.9 ps, setup TNS 0.0 ps
   eco: routed: 0 slew and 0 capacitance violations
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-scripts: 11 passed, 0 failed

The record check compares with runs/signoff.csv, so every main figure of
release 1.0 came out within 2%, and the bench's figures of ``hce`` did not
move with the new checks of the testbench.

Run 22
------

Run 22 built ``hce_c8`` from a clean clone of fc0916b, with the locked files
beside it and an empty build folder, and ran ``make DESIGN=hce_c8 signoff``
(45 minutes on 8 threads, beside a CI run). Its synthesized netlist
(8efa9cd1e2a3ca05...), final netlist (a965fa3d10ad7fb6...), final DEF
(975547674e578da5...) and SPEF (3464069b9e620e60...) equal run 20's by
SHA-256, and the merged GDS has the same digest without time stamps
(83354cdc19fc9bb2...). The sign-off gave the same verdict, and every figure of
its report equals run 20's but the RTL simulation time::

   SIGNOFF OPEN hce_c8 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals, record;
     not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-scripts: 11 passed, 0 failed

