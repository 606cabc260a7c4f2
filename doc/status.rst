Design status
=============

Release 1.2.1 of ``hce`` and ``hce_c8`` (eight contexts, 16 SRAM macros) is
signed off. It drives the clock pin into one buffer placed next to it, so that
the hand-off views read every interface within 5 ps of the flat block, and it
makes the ECO stage's last hold repair hold its cells at RVT. The RTL and the
synthesized netlists are release 1.2's, which were release 1.1's. Release 1.2
changed only the physical implementation (split clock gates, a tree of smaller
cells, repairs judged on global routes, RVT hold cells and a power recovery),
and release 1.1 the RTL, so that frames of two beats keep the specification's
rate. The outline, the pin order and the port budgets of ``hce`` are those of
release 1.0; ``hce_c8`` has its own frozen outline and the same ports and pin
order. A third product, the speed grade ``hce_1g2`` at 1.2 GHz, is prepared
and not yet closed (section Speed grade hce_1g2 below).

Sign-off of release 1.2.1
-------------------------

Both products are **signed off** as release 1.2.1. Run 36 built them from one
clean clone of commit 1c4d149 with the locked files beside it and an empty
build folder (runs/r17_release_1.2.1.rst, and the release note of release
1.2.1):

.. list-table::
   :header-rows: 1

   * - Step (run 36)
     - ``hce_c8``
     - ``hce``
   * - ``make signoff SIGNOFF_RECORD=--record``: synthesis, layout in the
       frozen outline to a merged GDS, the whole sign-off in both modes at
       SS, TT and FF, and the own checks
     - SIGNOFF PASS, 28 checks; own checks 13 of 13
     - SIGNOFF PASS, 28 checks; own checks 13 of 13
   * - ``make handoff release-checks``
     - 9 of 9
     - 9 of 9
   * - ``signoff run ... --release``, after runs/signoff.csv from the two
       ``--record`` runs was committed in the clone (9f34537)
     - SIGNOFF PASS, 29 checks (the record included)
     - SIGNOFF PASS, 29 checks (the record included)

The figures on this page come from run 36 at commit 1c4d149 unless a row
says otherwise; the commits after it change documents, runs/signoff.csv
(the figures that the release run recorded), the power breakdown script and
signoff/pending only. The RTL of ``hce`` is release 1.1's
(``git diff 816d2b3 -- rtl`` shows only the new top module of the speed
grade), and so are the synthesized netlists of ``hce`` and ``hce_c8``, byte
for byte.

.. list-table:: Release 1.2.1 against release 1.2 (sign-off; spread and hold cells on the sign-off's extraction by the project's clock tables)
   :header-rows: 1

   * - Figure
     - ``hce`` 1.2
     - ``hce`` 1.2.1
     - ``hce_c8`` 1.2
     - ``hce_c8`` 1.2.1
     - Target
   * - Views against the flat block, every interface
     - reset 8.7 ps better
     - at most 0.8 ps better
     - reset 5.5 ps better
     - at most 2.8 ps better
     - within 5 ps or worse: met
   * - Clock pin capacitance in the views, SS
     - 13.6 fF
     - 2.34 fF
     - 10.0 fF
     - 2.33 fF
     - release 1.1's 2.9 and 2.3 fF: met
   * - Clock network power at TT on the workload
     - 5.225 mW
     - 5.248 mW
     - 5.252 mW
     - 5.309 mW
     - release 1.2's 20% below release 1.1 (5.422, 5.665 mW): **missed**
       (3.2%, 6.3%)
   * - Hold cells (SLVT)
     - 672 (0)
     - 609 (0)
     - 703 (0)
     - 831 (0)
     - within 2% of release 1.2: ``hce`` fewer, ``hce_c8`` **18% more**
   * - Register arrivals at SS, spread
     - 73.7 ps
     - 71.3 ps
     - 48.5 ps
     - 73.1 ps
     - at most 60 ps: **missed** in both
   * - Port skew at SS, TT, FF
     - 17.1, 12.6, 11.6 ps
     - 15.4, 10.6, 8.9 ps
     - 17.1, 11.6, 10.5 ps
     - 26.0, 19.4, 17.0 ps
     - at most 40 ps: met
   * - Setup slack, func, SS
     - +51.9 ps
     - +53.9 ps
     - +57.9 ps
     - +54.0 ps
     - within 10 ps of release 1.1 (+64.5, +43.4 ps), or the path and cause
       named: ``hce``'s are named below
   * - Hold slack at FF
     - +2.5 ps
     - +1.6 ps
     - +0.8 ps
     - +2.0 ps
     - at least 0: met
   * - Standard-cell area
     - 13,446 um2
     - 13,450 um2
     - 15,176 um2
     - 15,080 um2
     - lower than release 1.1 (13,743 and 15,432 um2) by at least the hold
       cells removed in release 1.2 (274 and 306 um2): met
   * - SLVT share
     - 1.26%
     - 0.89%
     - 1.08%
     - 2.29%
     - no higher than release 1.1's (2.36%, 1.88%): **missed** in ``hce_c8``

The lookup takes 8 cycles at the converter for every bank, candidate and pipe
on the RTL and on both final netlists, the bench's runs pass with no ingress
stall beyond one a frame, the drop is at most 1.20% per rail, and DRC and LVS
are clean. ``make power-breakdown`` gives the power, area and hold cells by
class (runs/breakdown_release_1.2.1_hce.rst and
runs/breakdown_release_1.2.1_hce_c8.rst), and ``make chain-ends`` each scan
chain's end against the mean (runs/chain_ends_release_1.2.1_*.rst).

Closed
------

For both products these are closed: the specification, the review table with
its rounds for the block, the derivative, release 1.1, release 1.2 (rows G1 to
G5, and D4 for the egress FIFO depth against the credit loop) and release
1.2.1 with the speed grade (rows P1 to P5, with P2 and P5 left to the speed
grade's closure), the RTL, the testbench (12 runs, all passing, coverage and
mutants within the sign-off's bars, the survivors that no test catches listed
with their reasons in tb/README.rst, and ``hce_c8``'s control survivor of
releases 1.1 and 1.2 now caught by the review run), the proof that the tail
bit survivor reaches no output in operation (tests/formal), the egress credit
check (tests/egress), the constraints for both modes, the flow through
placement in CI and on to GDS in ``make signoff``, the static drop, the own
checks (floorplan and pins, scan shift through 16 chains, unknown outputs
after reset, SLVT share, the lookup latency measured at the converter, the
header loop and the context return), and the hand-off views of both modes with
stand-alone constraints, read at a top level in operation and in scan shift,
within 5 ps of the flat block on every interface (``make handoff``, ``make
release-checks``, and the integration notes).

Open items
----------

Each item that belongs to a release target is also listed in signoff/pending.

* Clock network power is 3.2% (``hce``) and 6.3% (``hce_c8``) below release
  1.1's, against release 1.2's target of 20%. The tree buffers' switching
  power, the registers' clock pins and the leaf wires (about 3 mW in both),
  did not change, and the clock gate copies added 0.11 to 0.14 mW.
* Register arrivals spread over 71.3 ps (``hce``) and 73.1 ps (``hce_c8``)
  at SS, against 60. ``hce_c8`` met it in release 1.2 (48.5 ps); with the pin
  buffer its tree taps the contexts unit's context 6 local gate from a leaf
  60 um away, and those registers come 41 ps later.
* ``hce_c8``'s SLVT share is 2.29%, above release 1.1's 1.88%. The flow's
  repair after global routing sizes every cell together even where setup
  meets its margin, and took the share from 3.64% to 4.36% in this layout
  (it lowered it in release 1.2's); the power recovery brought it back to
  2.29%. A repair there that changes only failing ends is the fix to try.
* ``hce_c8`` has 831 hold cells, 18% more than release 1.2: 762 from the
  repair after the tree (686) and 69 from the ECO stage's margin of 8 ps
  (17 at 5 ps).
* ``hce``'s setup slack at SS is +53.9 ps, 10.6 ps below release 1.1's: the
  ECO stage gives back setup slack above 50 ps for power, and the worst path
  is the ``eg0_tready`` capture into egress port 0's credits.
* Hold at sign-off stays within 2 ps of zero (+1.6 and +2.0 ps, into SRAM
  write data), where the ECO stage's own extraction reads +7.0 ps. The two
  extractions differ by up to 6.5 ps on these paths (run 34), and the cause
  was not traced.
* The flow's setup repair at the floorplan runs before the platform's barred
  cells are set, and puts thousands of them (weak fractional sizes) into the
  placed netlist (6,938 in ``hce``, found in run 32). The sign-off passes
  with them; they were not removed.
* Input port registers get no early clock (design review, row G2). Port
  paths hold most hold cells (462 of 609, 508 of 831).
* Global routing overflows (889 and 1,682 tracks, all with free tracks);
  detailed routing is clean.
* The mutant proof covers operation only (``scan_en`` at 0). With
  ``scan_en`` at 1 every clock gate is open, and that case has not been
  checked.
* The lookup takes exactly the specification's limit of 8 cycles for every
  bank, candidate and pipe.
* The sign-off command's DRC deck runs on part of the die's windows, as it
  states; the router reported no violation on the whole die.
* The drop is judged with every M9 strap fed over its whole length. The SoC's
  bump positions are not known, and the top's own drop adds to the block's.
* The Liberty views hold the delay arcs to the outputs at their nominal value,
  since the model writer does not derate them; a top must give the ``hce``
  or ``hce_c8`` cell 5% on its delay arcs, as the hand-off constraints do.
* Scan shift is timed at the top against the hand-off budgets, not compared
  with the flat block's shift timing.
* With six contexts the rate holds for one open stream on each ingress pipe,
  and with eight for two (interface specification, Throughput). The
  conditions stated there are sufficient ones, derived from the return time
  and checked by the workloads; they are not proved necessary.
* ``make release-compare`` cannot show release 1.1's converter change as
  confined: every converter point that it reaches rests on registers that
  exist in one release only, which the equivalence checker counts (6,961
  points) but does not name (runs/r12_release_1.1.rst).
* Egress falls behind ingress for A-MSDUs outside the egress condition, as
  the specification states. The testbench's run outside it measured 102
  cycles of ingress stall (``ingress_stall_outside``, 228 in release 1.0.1).
* The review run's new section waits 40 cycles after each dropped frame
  before the next stream; that margin was chosen, not derived from the
  pipeline.

Targets and results of hce
--------------------------

Figures are from run 36 (release 1.2.1, ``make signoff`` from a clean clone of
1c4d149), unless a row says otherwise. ``hce_c8``'s table is in the section
Derivative hce_c8. SS is 0.63 V and 100 C with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Clock
     - 1.0 GHz, setup slack >= 0 at SS
     - +53.9 ps (release 1.2: +51.9 ps, release 1.1: +64.5 ps), worst path
       from ``eg0_tready`` into egress port 0's credits, after the ECO stage
       gave back slack above 50 ps for power
     - sign-off
   * - Hold
     - >= 0 at FF, 8 ps uncertainty
     - +1.6 ps, into station bank 4's SRAM; 609 hold cells, all RVT (release
       1.2: 672, release 1.1: 4,387)
     - sign-off
   * - Scan shift
     - 100 MHz, 16 chains
     - +393.7 ps setup at SS (the reset bound), 16 chains of 1,403 or 1,404
       cells
     - sign-off and own scan shift check
   * - Station lookup
     - <= 8 cycles, every bank
     - 8 cycles measured at the converter for every bank, candidate and pipe;
       the bench's figure, derived from the 27 cycles to egress, is 8 as well
     - own check on the RTL and on the final netlist, bench
   * - Ingress throughput
     - no excess stall
     - 0 cycles, with one stream of two-beat frames on each pipe among the
       workload's parts (release 1.0.1: 238)
     - bench workload
   * - Header loop and context return
     - 3 cycles; at most 20 cycles from the last commit at idle egress
     - 3 cycles on both pipes; 15 to 19 cycles for A-MSDUs of 10 to 12 rows
     - own return probe on the RTL
   * - Clock tree
     - port skew <= 50 ps
     - 372 ps latency and 69 ps skew at SS, 15.4 ps port skew (release 1.2:
       17.1, release 1.1: 43.9), 38.2 ps slew at TT, register arrivals within
       71.3 ps at SS
     - sign-off
   * - Static IR drop
     - <= 2.5% per rail
     - 1.20% on VDD (8.4 mV), 0.97% on VSS
     - sign-off
   * - SLVT share
     - <= 25% of cells, and in release 1.2 no higher than release 1.1's
     - 0.89% (release 1.2: 1.26%, release 1.1: 2.36%)
     - own check on the final DEF
   * - Outline
     - 1.4:1, 52% at the floorplan at the freeze, die area 52,175.0 to
       52,176.3 um2
     - 270.270 x 193.050 um (52,175.6 um2), 1.4000, 52.10% at the freeze and
       53.02% with release 1.1's RTL
     - sign-off goal and own floorplan check
   * - Pins
     - streams south in the bridge's order, clock, reset and scan west
     - as required, pin order file unchanged
     - own floorplan check and top-level read
   * - Size
     - about 50,000 cells (at most 100,000)
     - 63,310 synthesized, 72,350 in the final layout without taps and fill
     - synthesis and sign-off
   * - Power
     - 
     - 117.8 mW on the workload at TT (93.8 mW in the macros), 24.0 mW in
       the standard cells, 5.25 mW of it in the clock network
     - sign-off (SRAM views are typical only, so an estimate)
   * - Views at a top level
     - within 5 ps of the flat block on every interface
     - at most 0.8 ps better than the flat block on any interface (scan
       inputs at FF), the reset 0.1 ps; clock pin 2.34 fF at SS
     - ``make handoff-compare``
   * - DRC and LVS
     - no violation
     - 0 markers outside the kit's stock rules, LVS clean
     - sign-off

The picture shows the routed layout of run 36 without its supply and signal
wires (doc/routed.png, made by ``make layout-picture`` with
flow/picture.tcl): the macro row of eight station banks and six buffers along
the north edge, and the clock tree from the pin buffer at the south end of the
west edge through the logic below the row. doc/hce_c8_routed.png shows
``hce_c8``'s of run 36.

Derivative hce_c8
-----------------

``hce_c8`` is the engine with eight contexts and 16 macros (eight station
banks and eight buffers), so that four open streams keep the full rate. It
is the module in rtl/hce_c8.sv, which instantiates ``hce`` with
``NUM_CONTEXTS`` = 8 and the same ports, from release 1.1's RTL. Its sign-off
configuration is signoff/hce_c8.toml with the locked signoff/hce_c8.limits.toml,
its description designs/hce_c8.json (bench define ``HCE_C8``), and every view
is named ``hce_c8``. The specification (Derivative hce_c8), the plan and the
review table (rows D1 to D4) give what changes; the integration notes,
section Derivative hce_c8, give its size, pins, straps and boundary table. It
is built in build/hce_c8 from the same scripts::

    make DESIGN=hce_c8 signoff      # synthesis, layout to GDS, sign-off, own checks
    make DESIGN=hce_c8 handoff      # views in build/hce_c8/handoff

.. image:: hce_c8_routed.png
   :width: 480

Its freeze was declared at commit 555b821: die 289.548 x 206.820 um
(59,884.3 um2, ratio 1.4000), core 285.444 x 202.500 um, 52.05% utilization
at the floorplan (53.51% with release 1.1's RTL). Runs 20 and 22 laid it out
from release 1.0's RTL (SIGNOFF OPEN), and run 24 (commit 2a1b25a,
runs/r13_hce_c8_release_1.1.rst) from release 1.1's, where it missed only the
port skew at SS: 51.0 ps against 50 at the register that ends scan chain 15,
behind a buffer's input clock gate. Run 25 released it with chains that end
near the mean (27.1 ps), and since release 1.2 both products choose their
chain ends that way on global routes (17.1 ps in release 1.2, 26.0 ps in
release 1.2.1).

Figures are from run 36 (release 1.2.1, commit 1c4d149,
``make DESIGN=hce_c8 signoff`` from a clean clone), unless a row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Clock
     - 1.0 GHz, setup slack >= 0 at SS
     - +54.0 ps, from ``desc_ready`` into the descriptor's head clock gate
       enable (release 1.2: +57.9 ps, release 1.1: +43.4 ps)
     - sign-off
   * - Hold
     - >= 0 at FF, 8 ps uncertainty
     - +2.0 ps, into buffer 7's SRAM; 831 hold cells, all RVT (release 1.2:
       703, release 1.1: 4,745)
     - sign-off
   * - Scan shift
     - 100 MHz, 16 chains
     - +405.9 ps setup at SS (the reset bound), 16 chains of 1,529 or 1,530
       cells
     - sign-off and own scan shift check
   * - Station lookup
     - <= 8 cycles, every bank
     - 8 cycles at the converter for every bank, candidate and pipe, on the
       RTL and the final netlist
     - own check, bench
   * - Ingress throughput
     - no excess stall
     - 0 cycles, with four open streams of two-beat frames among the
       workload's parts (release 1.0.1: 239)
     - bench workload
   * - Header loop and context return
     - 3 cycles; at most 20 cycles from the last commit at idle egress
     - 3 cycles on both pipes; 15 to 19 cycles
     - own return probe on the RTL
   * - Clock tree
     - port skew <= 50 ps
     - 391 ps latency and 70 ps skew at SS, 26.0 ps port skew (release 1.2:
       17.1), 37.0 ps slew at TT, register arrivals within 73.1 ps at SS
       (release 1.2: 48.5)
     - sign-off
   * - Static IR drop
     - <= 2.5% per rail, with 8 x 3 + 8 x 5 = 64 mW of macro power
     - 1.07% on VDD (7.5 mV), 0.92% on VSS, with 109.4 mW in the macros
       (their Liberty power on the workload and the 64 mW)
     - sign-off
   * - SLVT share
     - <= 25% of cells, and in release 1.2 no higher than release 1.1's
     - 2.29% (release 1.2: 1.08%, release 1.1: 1.88%), so release 1.2's
       bar is **missed** in release 1.2.1
     - own check on the final DEF
   * - Outline
     - the frozen die 289.548 x 206.820 um
     - as frozen, 53.51% at the floorplan
     - sign-off goal and own floorplan check
   * - Pins
     - those of ``hce``, in the same order
     - as required, pin order file unchanged
     - own floorplan check and top-level read
   * - Size
     - about 50,000 cells (at most 100,000)
     - 72,339 synthesized, 83,396 in the final layout without taps and fill
     - synthesis and sign-off
   * - Power
     - 
     - 131.9 mW on the workload at TT (109.4 mW in the macros), 22.5 mW in
       the standard cells, 5.31 mW of it in the clock network
     - sign-off (SRAM views are typical only, so an estimate)
   * - Views at a top level
     - within 5 ps of the flat block on every interface
     - at most 2.8 ps better than the flat block on any interface (scan
       inputs at FF), the reset 0.1 ps; clock pin 2.33 fF at SS
     - ``make DESIGN=hce_c8 handoff-compare``
   * - DRC and LVS
     - no violation
     - 0 markers outside the kit's stock rules, LVS clean
     - sign-off

Its bench passes all 12 runs, coverage is 99.77% of lines and 99.2% of
branches, and its mutant runs catch 28 of 30 and 20 of 20 (run 36). The
survivors in all logic are listed in tb/README.rst with the reasons why the
ports cannot show them. Releases 1.1 and 1.2 left one control survivor, which
inverts a bit of the contexts unit's closing
mask where a context is released (``closing[4]`` in rtl/hce_contexts.sv). A
frame that opens context 4 and is dropped at its last beat then sends the
context to closing instead of freeing it, and the flush never learns of it,
so the context stays taken until a reset. It survived in runs 25 and 31 alike.
The config and mixed runs drop such a frame, but they pass on the seven
contexts left, and neither checks which context a later stream opens. The
review run now drops an opening frame in every context from either ingress and
checks that the next new stream opens that context, which catches this
mutant: with the fault put into a copy of the RTL by hand, the review run
fails at context 4 from both ingresses, and the sign-off's mutation check of
run 36 names the review run as the one that caught it.

Speed grade hce_1g2 (prepared, not released)
--------------------------------------------

``hce_1g2`` is ``hce`` at six contexts clocked at 1.2 GHz (833 ps), for the
SoC's higher bin. It is prepared as a product and not yet closed or released.
The architecture (section Speed grade at 1.2 GHz) gives its targets and the
order of the closure work, and the review of the plan (row P1) the bench's
selection of its top. Its frame follows ``hce_c8``'s:

* rtl/hce_1g2.sv, the top module ``hce_1g2``, instantiates ``hce`` with
  ``NUM_CONTEXTS`` = 6 and the same ports; no RTL file of ``hce`` changes.
* designs/hce_1g2.json: clock 0.833 ns (period and target), ``hce``'s twelve
  bench runs, bench define ``HCE_1G2``, which selects ``hce_1g2`` as the
  device under test at six contexts.
* signoff/hce_1g2.toml with the locked signoff/hce_1g2.limits.toml (833 ps in
  ``func``, 10 ns in ``shift``, port budgets in picoseconds, macro power
  scaled to 1.2 GHz, ``hce``'s outline as the die area goal). It shares
  signoff/hce_base.toml with the other products (shift budgets, macros,
  inserted scan, reset crossing) and names its own modes, because
  signoff/hce_common.toml reads the 1.0 ns constraints and holds the scan
  ports to at least 0.2 ns, where the speed grade's 20% of the period is
  166.6 ps. signoff/hce_1g2.toml keeps the scan rule as 20% of the period.
* constraints/hce_1g2_func.sdc, hce_1g2_flow.sdc and hce_1g2_views.sdc are
  ``hce``'s with the clock at 833 ps and the scan ports at 166.6 ps, every
  interface budget (400 ps ingress, 500 ps egress and descriptor) and the
  reset bound as in ``hce``. They are generated by ``make speed-grade-sdc``
  (scripts/period_sdc.py) and committed with it; ``make
  test-speed-grade-sdc`` finds them equal to its output. The shift
  constraints are ``hce``'s. ``hce``'s and ``hce_c8``'s constraint files do
  not change, and their synthesized netlists stay those of release 1.2 byte
  for byte.
* The layout takes ``hce``'s settings under its own name: the frozen outline
  270.270 x 193.050 um, the pin order, the macro placement, the grid and the
  SoC straps. flow/config.mk and every stage input of ``hce`` and ``hce_c8``
  are unchanged.

It is built in build/hce_1g2 from the same scripts::

    make DESIGN=hce_1g2 synth           # synthesis at 833 ps
    make DESIGN=hce_1g2 equiv           # the netlist against the RTL
    make DESIGN=hce_1g2 place-detail    # the flow's placed database 3_place.odb
    make DESIGN=hce_1g2 ci-flow lookup-place
    make DESIGN=hce_1g2 signoff-scripts # own checks on the placed netlist
    signoff run signoff/hce_1g2.toml --only lock,design,bench --out build/hce_1g2/signoff-function -j 4

``make ci`` runs it as its fifth job (``make ci-speed-grade``): the sign-off
command's lock, design and bench checks, the return probe and its bad inputs,
the flow through placement with the floorplan check and the lookup registers'
placement, and the test of the constraints' generator. Coverage and mutants
are left to ``hce``, whose RTL below the top module and whose bench runs are
the speed grade's. Run for ``hce_1g2`` itself on the frame before the review
run's newest section was added (``--only coverage,mutants``), they pass: 99.77% of lines and 99.2% of
branches, mutants 29 of 30 and 18 of 20, in 44 and 331 s, which would put
``make ci`` near 20 minutes or above; ``make ci
CI_SPEED_GRADE_CHECKS=lock,design,bench,coverage,mutants`` adds them.

First figures, from ``make ci`` in a clean clone of commit 1c4d149 (function
checks, synthesis, placement, floorplan check and lookup stages), from runs on
the frame before it was merged (equivalence and own checks), and from the
study of the job's scale at placement (runs 32 and 33,
runs/r16_speed_grade_scale.rst), all on the speed grade's own netlist,
synthesized and placed at 833 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - ``hce_1g2``
   * - Sign-off function checks
     - lock, design (14 of 14) and bench (15 of 15) pass; lookup 8 cycles,
       ingress stall excess 0, 102 cycles outside the egress condition, as
       ``hce``
   * - Synthesis
     - 64,131 cells (``hce``: 63,310), SLVT 3.2%; equivalent to the RTL
   * - Placed setup slack at SS, 833 ps (the flow's placed report)
     - -80.8 ps, TNS -182.0 ps, in pipe 1's converter (``hr_station``)
   * - Floorplan check
     - PASS: die 270.270 x 193.050 um, 53.13% at the floorplan; macros, pins
       and supply straps as in ``hce``'s placed layout of release 1.2
   * - Lookup stages at placement
     - request slack at least +103.3 ps (bank 0), return at least +350.8 ps
   * - Own checks on the placed netlist
     - 13 of 13, SLVT share 5.56%
   * - Setup at 833 ps on the placed database after the flow's placement
       repair, ideal clock (run 33)
     - -13.6 ps, 6 failing endpoints: five from ``eg0_tready`` into egress
       0's count and credits on SLVT cells, one from the contexts unit's
       local write into buffer 2. A plain repair of a copy closes it at
       +14.4 ps with 3.76% SLVT cells
   * - ``hce``'s placed database of release 1.2.1 at 833 ps (run 32)
     - -112.2 ps, 98 failing endpoints (write crossbar into the buffers'
       input registers 37, converters 29, lookup 10, ready inputs 5); the
       far-bank request and return stages keep +157.2 and +337.2 ps

The flow's placed report times the global placement, before the flow's
placement repair, which is why it reads -80.8 ps where run 33 reads -13.6 ps
after that repair.

Open: the closure at 833 ps (the placed setup slack above, and the port paths
that the architecture lists, with the skid stage at the ready inputs), the
routed layout, the whole sign-off, the hand-off views and the speed grade's
release rows in runs/.

Test and release runs
---------------------

``make ci`` runs five jobs side by side: the sign-off command's checks of the
lock, the design description, the testbench, coverage and mutants on the RTL;
the layout flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, macro legality, supplies, and the
floorplan check against its targets, which is also shown failing on a bad
input), the equivalence of the placed netlist with the RTL, and the sign-off
command's early check on the placed DEF; and the formal proof for the
surviving mutant with its bad inputs (tests/formal) and the egress credit
check with its short-FIFO copy (tests/egress); for ``hce_c8`` the function
checks and the flow through placement with the floorplan check and the lookup
registers' placement (``make ci-derivative``); and the same for the speed
grade ``hce_1g2`` with the lock, design and bench checks alone, beside the
test of its constraints' generator (``make ci-speed-grade``). Each product's
function checks are followed by its return probe and the probe's bad inputs.
``.ci/run`` calls it from a fresh ``build`` folder. With the speed grade's job
it took 13.0 minutes from a clean clone at commit 1c4d149 with an empty HOME,
beside the release run 36, and 10.3 minutes at 8d2586b on an idle machine
(before it, 15.2 minutes at 918f49a beside run 31 and 9.1 minutes at 5249a9d
on an idle machine). The speed grade's job alone takes about 100 s.

``make signoff`` rebuilds everything to GDS and runs the whole sign-off and the
own checks. ``make handoff`` writes the hand-off views into build/handoff
(build/hce_c8/handoff for ``hce_c8``), and ``make release-checks`` reads them
at a top level and writes the tables of the run records (clock arrivals and
hold cells, worst paths, boundary slack). The ``--release`` run writes into
build/signoff/NAME, over the tables that the hand-off read, so it comes last.
In run 36 ``make signoff`` took 51 minutes for ``hce_c8`` and 40 for ``hce``
on 8 threads, and each ``make handoff release-checks`` 2 minutes. The three
tables after it (clock arrivals and hold cells on the sign-off's extraction,
the scan chain ends, and the breakdown of power, area and hold cells by class
of cell) take a minute. ``make hold-gap`` then times hold at FF on the ECO
stage's own extraction and on the sign-off's, endpoint by endpoint, in about
20 s (run record Hold slack on the ECO stage's extraction and the sign-off's,
run 36). ``make release-checks`` also checks
scripts/gds_digest.py, which compares a rebuilt GDS with an earlier one
without the time stamps.
