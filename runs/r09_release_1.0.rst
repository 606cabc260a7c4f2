Release 1.0
===========

Run 18 is the release run of commit 1db140e. It was made from a fresh clone
of that commit, with a copy of the locked files beside it and the build folder
linked to an empty folder, on 8 threads:

::

   make signoff SIGNOFF_RECORD=--record     29 minutes
   make handoff release-checks              under 2 minutes
   signoff run signoff/hce.toml --release --out build/signoff-release -j 8

Freeze
------

``git diff 2078a90 -- rtl flow/pin_order.txt`` printed nothing: neither the
RTL nor the pin order changed after the freeze. The floorplan stage reported
the frozen outline, a die of 270.270 x 193.050 um (ratio 1.4000, 52,175.6 um2,
inside the goal of 52,175.0 to 52,176.3 um2) and a core of 266.166 x
188.730 um at 52.10% utilization.

Sign-off
--------

The layout repeated run 17 exactly: every figure of report.json was equal,
and ``--record`` left runs/signoff.csv unchanged. The lock check passed this
time, since the copy of the locked files stood beside the clone.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  ir           2 of 2 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1418 s
   PASS  clocks       10 of 10 items passed, 1452 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-scripts: 11 passed, 0 failed

The 28 checks are lock, placement, size, structure, grid, design, bench,
crossings, coverage, macros, rtl, parasitics, electrical, slack, corners, lvs,
equiv, power, routing, gatesim, ir, mutants, drc, exceptions, clocks,
constrained, sdc and goals, all passed.

Hand-off and release checks
---------------------------

``make handoff`` wrote the GDS, the abstract, the three Liberty views, netlist,
SPEF and the two stand-alone SDCs. The hand-off constraints use a mean clock
arrival of 385.8 ps at SS, 274.6 ps at TT and 212.5 ps at FF. ``make
release-checks`` passed 8 of 8: the top-level read found every boundary path
constrained at all three corners, and each bad-input test failed as it must
(a pin missing from the abstract, a pin on the wrong layer, a view that does
not load, outputs without a budget, a report without one interface, a table
row that is no number, a hold cell on no path, a cut and a missing timing
report). The clock tables, the worst paths and the boundary table equal those
of run 17 in runs/r08_clock_tree_causes.rst and doc/integration.rst.

Release bars
------------

``signoff run signoff/hce.toml --release`` on the build of run 18 took 25
minutes and gave SIGNOFF PASS with 29 checks passed: the 28 of the run above
and the record check, whose 19 main figures all lay within 2% of
runs/signoff.csv. Nothing was open, so no pending row stood in the way. Its
notes, as printed:

::

   PASS  mutants      2 of 2 items passed, 1521 s
           note: survivor 4 (all): rtl/hce_contexts_entry.sv:36: u_aggregate.u_contexts.g_context[5].u_entry.tail[4] stuck at 0 in 'if (open_event) begin', ...
   PASS  drc          3 of 3 items passed, 1512 s
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check still lists mutant 4 as a survivor, as the command cannot
read the project's proof (tests/formal). Its DRC deck covers a sample of the
die's windows, as it states, so a marker outside the sample would not be seen
by it; the router itself reported no violation on the whole die.

CI
--

``.ci/run`` passed on a fresh clone of 1db140e in 6.7 minutes, with the three
jobs of ``make ci`` (the RTL checks, the placed layout with its checks, and the
formal proof with its bad inputs) side by side. It ran at the same time as the
first minutes of run 18.
