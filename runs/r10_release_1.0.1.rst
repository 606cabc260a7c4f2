Release 1.0.1
=============

Run 19 is the release run of commit 37566c3, which changes the hand-off views
and constraints and nothing that the layout reads. It was made from a fresh
clone of that commit, with a copy of the locked files beside it and the build
folder linked to an empty folder, on 8 threads:

::

   make signoff SIGNOFF_RECORD=--record     34 minutes
   make handoff release-checks              2 minutes
   signoff run signoff/hce.toml --release --out build/signoff-release -j 8     25 minutes

Layout against release 1.0
--------------------------

The build folder of run 18 was kept on the machine. Its files and those of
run 19, by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Run 18 and run 19
     - Equal
   * - Synthesized netlist (build/synth/hce.v)
     - ef0250061adbac69...
     - yes
   * - Final netlist (6_final.v of the ECO variant)
     - 88741d31da031c42...
     - yes
   * - Final DEF
     - c047e2983722bf4c...
     - yes
   * - Final SPEF
     - df0b0fc51c5f5063...
     - yes
   * - Merged GDS (6_final.gds), whole file
     - 51b01d1d194c93dc... and 2473a5115e20360d...
     - no
   * - Merged GDS without time stamps (scripts/gds_digest.py)
     - 205643d288250a62...
     - yes

The two GDS files differ in 1,560 bytes, all of them in the dates of the 260
library and structure records, which the stream writer sets to the time of
writing; with those dates set to zero the digests are equal (13,917,474
records each). ``git diff 1db140e 37566c3 -- rtl flow/pin_order.txt
flow/config.mk`` is empty, and the flow scripts that changed (handoff.tcl,
handoff_sdc.tcl, handoff_top.tcl) run after the final stage.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS with 28 checks passed and 11 of 11 own
checks, and ``--record`` left runs/signoff.csv unchanged: every figure equals
run 18's. The sign-off report differs from run 18's only in run times (the
RTL simulation's among them), its own folder names, the GDS file's checksum
(see above) and the lock's file count, which grew by the copied limits of the
eight-context derivative.

Hand-off and release checks
---------------------------

``make handoff`` wrote the GDS, the abstract, six Liberty views (SS, TT and FF
in operation and in scan shift), the netlist, the SPEF and the two
stand-alone SDCs. The arrivals that the hand-off constraints count from, in
both modes alike:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean, midway (ps)
     - Reference register
     - Early, late (ps)
     - Reset insertion (ps)
   * - SS
     - 385.8
     - u_front.u_parser0.g_entry[4].entry[16]
     - 353.9, 417.6
     - 353.1
   * - TT
     - 274.6
     - u_front.u_lookup.g_pipe[1].g_delay[3].stage_mac[32]
     - 251.6, 297.5
     - 258.0
   * - FF
     - 212.5
     - u_aggregate.u_contexts.g_context[5].u_entry.count[4]
     - 196.7, 228.3
     - 203.6

``make release-checks`` passed 8 of 8. The top-level read found every
boundary path constrained and met in operation and in shift at all three
corners. The boundary comparison passed with every row within 2.7 ps better
and 10.9 ps worse than the flat block (doc/integration_boundary.rst, generated
from this run). The bad inputs failed as they must: a pin missing from the
abstract, a pin on the wrong layer, a view that does not load, outputs
without a budget, the reset without its bound (top read and constraint
writer), a shift budget that leaves -413.4 ps at a scan input, a budget line
that the writer cannot convert, a report without one interface, the views
written without derates as in release 1.0 (inputs up to 32.3 ps better, the
reset 24.2 ps better), the reset bound of release 1.0 (354.9 ps better), a
table row that is no number, a hold cell on no path, and a cut and a missing
timing report. test-gds-digest was added after the release commit and passed
on the final commit.

How the causes were found
-------------------------

On the layout of run 18 the router's timer, with the block's constraints and
one corner a session, showed where the release 1.0 views parted from the
flat block:

- The old views' setup and hold arcs at the inputs changed by 12.9 to 32.8 ps
  when written with the block's derates, while their delay arcs to the
  outputs did not change at all: the model writer derates check arcs only,
  and a top's ``-cell_delay`` derate acts on the delay arcs only.
- The block's reference register at SS reaches the flat input path at its
  late arrival and the flat hold path at its early arrival, 62 to 65 ps apart,
  where the hand-off constraints of release 1.0 used the midway mean.
- With the sign-off's parasitics and reference register, the router's timer
  times ``eg1_tdata[28]`` at SS at an arrival of 692.1 ps against a reference
  arrival of 423.8 ps (late) or 358.9 ps (early, plus 29.1 ps of credit for
  the shared clock path); only the late arrival gives the sign-off's
  +201.6 ps. Output budgets therefore count from the late arrival for setup
  and the early one for hold, as inputs do.
- The same register's clock arrives 5.8 ps later at SS on the sign-off's
  extraction than on the flow's (423.8 against 418.0 ps), which leaves the
  views 5 to 11 ps cautious at output setup.

Release bars
------------

``signoff run signoff/hce.toml --release`` on the build of run 19 took 25
minutes and gave SIGNOFF PASS with 29 checks passed: the 28 above and the
record check, 19 of 19 items within their bounds of runs/signoff.csv. As
printed:

::

   PASS  mutants      2 of 2 items passed, 1466 s
           note: survivor 4 (all): rtl/hce_contexts_entry.sv:36: u_aggregate.u_contexts.g_context[5].u_entry.tail[4] stuck at 0 in 'if (open_event) begin', ...
   PASS  drc          3 of 3 items passed, 1476 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check still lists mutant 4 as a survivor, as the command cannot
read the project's proof (tests/formal).

CI
--

``.ci/run`` passed on a fresh clone of d5c3312 (the release commit with the
GDS digest and its test) in 9.8 minutes, with an empty HOME and a minimal
PATH, while run 19's release bars ran beside it.
