Design status
=============

Release 1.3 of ``hce``, ``hce_c8`` (eight contexts, 16 SRAM macros) and
``hce_1g2`` (``hce`` at 833 ps) is the signed-off release (run 41, commit
bc5bbd8). It closes the speed grade on its routed layout, puts a skid stage
at the ready inputs ``eg0_tready``, ``eg1_tready`` and ``desc_ready`` in every
product, keeps the platform's barred cells out of every netlist, limits the
repair after global routing to failing paths, and sets the ECO stage's hold
margins from the measured gap to the sign-off's extraction (design plan,
Release 1.3).

Sign-off of release 1.3
-----------------------

All three products are **signed off** as release 1.3. Run 41 built them from
one clean clone of commit bc5bbd8 with the locked files beside it and an empty
build folder, and signed them off one after the other
(runs/r19_release_1.3.rst):

.. list-table::
   :header-rows: 1

   * - Step (run 41)
     - ``hce_c8``
     - ``hce``
     - ``hce_1g2``
   * - ``make signoff SIGNOFF_RECORD=--record``: synthesis, layout in the
       frozen outline to a merged GDS, the whole sign-off in both modes at
       SS, TT and FF, and the own checks
     - SIGNOFF PASS, 28 checks (the record not applicable with --record); own checks 16 of 16
     - SIGNOFF PASS, 28 checks (the record not applicable with --record); own checks 16 of 16
     - SIGNOFF PASS, 28 checks (the record not applicable with --record); own checks 16 of 16
   * - ``make handoff release-checks``
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - ``signoff run ... --release``, after runs/signoff.csv from the three
       ``--record`` runs was committed in the clone
     - SIGNOFF PASS, 29 checks (the record included)
     - SIGNOFF PASS, 29 checks (the record included)
     - SIGNOFF PASS, 29 checks (the record included)

Run 41's three final GDS files have the same digests without their time
stamps (scripts/gds_digest.py) as those of run 40, the sign-off of the working
build at commit 0e6b6dd, and its layout pictures are the same byte for
byte. The layout, timing, power and hand-off figures on this page are therefore the same in
both runs. The release note (doc/release_1.3.rst) and the run record
(runs/r19_release_1.3.rst) give them beside release 1.2.1's, and release
1.2.1's note compares that release with release 1.2.

The lookup takes 8 cycles at the converter for every bank, candidate and pipe
on the RTL and on every final netlist, the bench's runs pass with no excess
ingress stall, the drop is at most 1.43% per rail, and DRC and LVS are clean
in all three products. The release run keeps three tables for each product
under the release's name, where NAME is ``hce``, ``hce_c8`` or ``hce_1g2``:

* runs/clock_tables_release_1.3_NAME.rst, the register arrivals and hold
  cells on the sign-off's extraction (``make clock-tables-signoff``)
* runs/chain_ends_release_1.3_NAME.rst, each scan chain's end against the
  mean arrival (``make chain-ends``)
* runs/breakdown_release_1.3_NAME.rst, the power, area and hold cells by
  class of cell (``make power-breakdown``)

Closed
------

For the three products these are closed: the specification, the review table
with its rounds for the block, the derivative, release 1.1, release 1.2 (rows
G1 to G5, and D4 for the egress FIFO depth against the credit loop) and
release 1.2.1 with the speed grade (rows P1 to P5, P2 and P5 by release 1.3's
skid stage and run 41), the speed grade's closure at 833 ps, the release run
of all three products (run 41), the barred cells (none in any netlist, checked
by ``make barred-cells``), the RTL, the testbench (12 runs, all passing,
coverage and mutants within the sign-off's bars, the survivors that no test
catches listed with their reasons in tb/README.rst, except ``hce_1g2``'s flush
survivor below, and ``hce_c8``'s control survivor of releases 1.1 and 1.2 now
caught by the review run), the proof that the tail bit survivor reaches no
output in operation (tests/formal), the egress credit check (tests/egress),
the constraints for both modes, the flow through placement in CI and on to GDS
in ``make signoff``, the static drop, the own checks (floorplan and pins, scan
shift through 16 chains, unknown outputs after reset, SLVT share, barred
cells, the skid stage's bench test, the lookup latency measured at the
converter, the header loop and the context return), and the hand-off views of
both modes with stand-alone constraints, read at a top level in operation and
in scan shift, within 5 ps of the flat block on every interface (``make
handoff``, ``make release-checks``, and the integration notes).

Open items
----------

Each item that belongs to a release target is also listed in signoff/pending.

* Clock network power is 0.1% above (``hce``, 5.425 mW) and 5.0% below
  (``hce_c8``, 5.380 mW) release 1.1's, against release 1.2's target of 20%
  below (run 41). The tree buffers' switching power, the registers' clock
  pins and the leaf wires (about 3.1 mW in both), did not fall, and the skid
  stage added 294 registers behind two new clock gates in ``hce``.
* Register arrivals spread over 90.7 ps (``hce``), 67.2 ps (``hce_c8``) and
  69.4 ps (``hce_1g2``) at SS, against 60. ``hce``'s latest registers sit
  behind one part of buffer 1's input gate, 9 registers over 76 x 80 um,
  which the gate split leaves whole (it keeps at least 8 registers a part).
* ``hce_c8``'s SLVT share is 2.09%, above release 1.1's 1.88%. The repair
  after global routing no longer changes it; the slew repair there and the
  tree stage's setup repair leave 3.49% before the ECO stage's power
  recovery.
* ``hce`` has 1,101 hold cells (release 1.2.1: 609). The tree stage's
  repair adds 937: the barred fractional cells had slowed short paths, and
  the skid stage's output register inputs take their load select straight
  from a pin. ``hce_c8`` has 716 (831) and ``hce_1g2`` 664.
* ``hce``'s setup slack at SS is +55.1 ps, 9.4 ps below release 1.1's: the
  ECO stage gives back setup slack above 50 ps for power, and the worst path
  runs from ``desc_ready`` into the descriptor's head register.
* The sign-off's mutation check leaves one survivor in ``hce_1g2``'s control
  draw (19 of 20 caught) that the ports can show. It inverts
  ``u_hce.u_drain.u_flush.slot_pop[15]``, egress 1's pop of slot 7, as the
  condition that clears ``blocked[q][c][s]`` in rtl/hce_flush.sv, so a later
  A-MSDU of the same station and TID may start on egress 0 while the older
  one is still in flight. The bench's overlap check fails such a start, but
  no run reaches it. tb/README.rst explains the case and the run that would
  reach it. The bench is locked in this release, so no run was added. In
  ``hce_c8`` the order run catches the same change.
* ``hce_1g2``'s worst setup paths are the skid stage's own, from the ready
  pins through one mux level (+28.2 ps at 833 ps). A top that misses its
  500 ps budget to these pins has no margin in the block.
* Hold at sign-off stays within 6 ps of zero (+3.9, +5.1 and +4.1 ps). The
  ECO stage's margins (12 ps at SRAM inputs, 6 ps elsewhere) come from the
  gap measured on release 1.2.1's layouts, and ``make hold-gap`` on run 40's
  ``hce_1g2``, whose layout run 41 repeats, confirms them. The gap comes
  from two extraction engines on the same rules: the router's reads 8% more
  wire capacitance than the sign-off's, but the SRAM clock nets on M7 up to
  28% less, so the SRAMs' capture clock arrives later at sign-off (runs/r19_release_1.3.rst). Letting the ECO
  stage's hold repair read OpenROAD's extraction is the fix to try.
* Input port registers get no early clock (design review, row G2). Port
  paths hold many of the hold cells (498 of 1,101 in ``hce``, 477 of 716 in
  ``hce_c8`` and 419 of 664 in ``hce_1g2``).
* Global routing overflows (413, 2,497 and 890 tracks in ``hce``, ``hce_c8``
  and ``hce_1g2``, all with free tracks); detailed routing is clean.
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
  and with eight for two, under the three rules of the interface
  specification, section Throughput. The rules are derived from the header
  loop and the return time and checked by the workloads, and they are proved
  neither sufficient nor necessary.
* ``make release-compare`` cannot show release 1.1's converter change as
  confined: every converter point that it reaches rests on registers that
  exist in one release only, which the equivalence checker counts (6,961
  points) but does not name (runs/r12_release_1.1.rst).
* Egress falls behind ingress for A-MSDUs outside the egress condition, as
  the specification states. The testbench's run outside it measured 102
  cycles of ingress stall (``ingress_stall_outside``, 228 in release 1.0.1).
* The review run's new section waits 40 cycles after each dropped frame
  before the next stream, where the interface specification, section
  Contexts, needs 4 idle cycles on the pipe.

Targets and results of hce
--------------------------

Figures are from run 41 (release 1.3, ``make signoff`` from a clean clone of
bc5bbd8), unless a row says otherwise. ``hce_c8``'s table is in the section
Derivative hce_c8. SS is 0.63 V and 100 C with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Clock
     - 1.0 GHz, setup slack >= 0 at SS
     - +55.1 ps (release 1.2.1: +53.9 ps, release 1.1: +64.5 ps), worst path
       from ``desc_ready`` through its load select into the descriptor's head
       register (``desc_data[7]``), after the ECO stage gave back slack above
       50 ps for power
     - sign-off
   * - Hold
     - >= 0 at FF, 8 ps uncertainty
     - +3.9 ps, from ingress 1's port register into lookup pipe 1's hash
       register (``hash_mac[37]``); 1,101 hold cells, all RVT (release
       1.2.1: 609, release 1.1: 4,387)
     - sign-off
   * - Scan shift
     - 100 MHz, 16 chains
     - +399.1 ps setup at SS (the reset bound), 16 chains of 1,422 or 1,423
       cells
     - sign-off and own scan shift check
   * - Station lookup
     - <= 8 cycles, every bank
     - 8 cycles measured at the converter for every bank, candidate and pipe;
       the bench's figure, derived from the 27 cycles of a 30-byte frame to
       egress, is 8 as well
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
     - 375 ps latency and 86 ps skew at SS, 36.6 ps port skew (release
       1.2.1: 15.4, release 1.1: 43.9), 36.5 ps slew at TT, register arrivals
       within 90.7 ps at SS (release 1.2.1: 71.3)
     - sign-off
   * - Static IR drop
     - <= 2.5% per rail
     - 1.20% on VDD (8.4 mV), 0.92% on VSS
     - sign-off
   * - SLVT share
     - <= 25% of cells, and in release 1.2 no higher than release 1.1's
     - 1.49% (release 1.2.1: 0.89%, release 1.1: 2.36%)
     - own check on the final DEF
   * - Outline
     - 1.4:1, 52% at the floorplan at the freeze, die area 52,175.0 to
       52,176.3 um2
     - 270.270 x 193.050 um (52,175.6 um2), 1.4000, 52.10% at the freeze and
       53.38% with release 1.3's RTL
     - sign-off goal and own floorplan check
   * - Pins
     - streams south in the bridge's order, clock, reset and scan west
     - as required, pin order file unchanged
     - own floorplan check and top-level read
   * - Size
     - about 50,000 cells (at most 100,000)
     - 64,275 synthesized, 73,338 in the final layout without taps and fill
     - synthesis and sign-off
   * - Power
     - 
     - 118.5 mW on the workload at TT (93.8 mW in the macros), 24.7 mW in
       the standard cells, 5.425 mW of it in the clock network
     - sign-off (SRAM views are typical only, so an estimate)
   * - Views at a top level
     - within 5 ps of the flat block on every interface
     - at most 1.1 ps better than the flat block on any interface (scan
       inputs at FF), the reset 0.1 ps; clock pin 2.34 fF at SS
     - ``make handoff-compare``
   * - DRC and LVS
     - no violation
     - 0 markers outside the kit's stock rules, LVS clean
     - sign-off

The picture shows the routed layout of run 41 without its supply and signal
wires (doc/routed.png, made by ``make layout-picture`` with
flow/picture.tcl): the macro row of eight station banks and six buffers along
the north edge, and the clock tree from the pin buffer at the south end of the
west edge through the logic below the row. doc/hce_c8_routed.png and
doc/hce_1g2_routed.png show ``hce_c8``'s and ``hce_1g2``'s of run 41. All
three pictures are identical byte for byte to those of run 40.

Derivative hce_c8
-----------------

``hce_c8`` is the engine with eight contexts and 16 macros (eight station
banks and eight buffers), so that four open streams keep the full rate. It
is the module in rtl/hce_c8.sv, which instantiates ``hce`` with
``NUM_CONTEXTS`` = 8 and the same ports. Its sign-off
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
at the floorplan (53.84% with release 1.3's RTL). Runs 20 and 22 laid it out
from release 1.0's RTL (SIGNOFF OPEN), and run 24 (commit 2a1b25a,
runs/r13_hce_c8_release_1.1.rst) from release 1.1's, where it missed only the
port skew at SS: 51.0 ps against 50 at the register that ends scan chain 15,
behind a buffer's input clock gate. Run 25 released it with chains that end
near the mean (27.1 ps), and since release 1.2 every product chooses its
chain ends that way on global routes (17.1 ps in release 1.2, 26.0 ps in
release 1.2.1, 26.7 ps in release 1.3).

Figures are from run 41 (release 1.3, commit bc5bbd8,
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
     - +52.3 ps (release 1.2.1: +54.0 ps, release 1.1: +43.4 ps), worst path
       from converter 1's delay line read pointer into its drop flag
       (``read_pointer[3]`` to ``a_drop``)
     - sign-off
   * - Hold
     - >= 0 at FF, 8 ps uncertainty
     - +5.1 ps, from converter 1's write data into the write crossbar's
       register (``data_q[108]``); 716 hold cells, all RVT (release 1.2.1:
       831, release 1.1: 4,745)
     - sign-off
   * - Scan shift
     - 100 MHz, 16 chains
     - +403.8 ps setup at SS (the reset bound), 16 chains of 1,548 or 1,549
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
     - 411 ps latency and 65 ps skew at SS, 26.7 ps port skew (release
       1.2.1: 26.0), 38.2 ps slew at TT, register arrivals within 67.2 ps at
       SS (release 1.2.1: 73.1)
     - sign-off
   * - Static IR drop
     - <= 2.5% per rail, with 8 x 3 + 8 x 5 = 64 mW of macro power
     - 1.07% on VDD (7.5 mV), 0.92% on VSS, with 109.4 mW in the macros
       (their Liberty power on the workload and the 64 mW)
     - sign-off
   * - SLVT share
     - <= 25% of cells, and in release 1.2 no higher than release 1.1's
     - 2.09% (release 1.2.1: 2.29%, release 1.1: 1.88%), so release 1.2's
       bar is **missed** in release 1.3
     - own check on the final DEF
   * - Outline
     - the frozen die 289.548 x 206.820 um
     - as frozen, 53.84% at the floorplan
     - sign-off goal and own floorplan check
   * - Pins
     - those of ``hce``, in the same order
     - as required, pin order file unchanged
     - own floorplan check and top-level read
   * - Size
     - about 50,000 cells (at most 100,000)
     - 73,355 synthesized, 84,358 in the final layout without taps and fill
     - synthesis and sign-off
   * - Power
     - 
     - 132.5 mW on the workload at TT (109.4 mW in the macros), 23.1 mW in
       the standard cells, 5.380 mW of it in the clock network
     - sign-off (SRAM views are typical only, so an estimate)
   * - Views at a top level
     - within 5 ps of the flat block on every interface
     - at most 2.6 ps better than the flat block on any interface (scan
       inputs at FF), the reset 0.2 ps; clock pin 2.33 fF at SS
     - ``make DESIGN=hce_c8 handoff-compare``
   * - DRC and LVS
     - no violation
     - 0 markers outside the kit's stock rules, LVS clean
     - sign-off

Its bench passes all 12 runs, coverage is 99.77% of lines and 99.2% of
branches, and its mutant runs catch 28 of 30 and 20 of 20 (run 41). The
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
fails at context 4 from both ingresses, and the sign-off's mutation checks of
runs 36 and 41 name the review run as the one that caught it.

Speed grade hce_1g2
-------------------

``hce_1g2`` is ``hce`` at six contexts clocked at 1.2 GHz (833 ps), for the
SoC's higher bin, in ``hce``'s outline, pin order, macro placement, grid and
SoC straps. The architecture (section Speed grade at 1.2 GHz) gives its
targets, and the design plan (sections Speed grade at 1.2 GHz and Release
1.3) the closure. Its frame follows ``hce_c8``'s:

* rtl/hce_1g2.sv, the top module ``hce_1g2``, instantiates ``hce`` with
  ``NUM_CONTEXTS`` = 6 and the same ports.
* designs/hce_1g2.json: clock 0.833 ns, ``hce``'s twelve bench runs and the
  bench define ``HCE_1G2``, which selects ``hce_1g2`` as the device under
  test.
* signoff/hce_1g2.toml with the locked signoff/hce_1g2.limits.toml (833 ps in
  ``func``, 10 ns in ``shift``, port budgets in picoseconds, macro power
  scaled to 1.2 GHz, ``hce``'s outline as the die area goal). It shares
  signoff/hce_base.toml with the other products and names its own modes.
* constraints/hce_1g2_func.sdc, hce_1g2_flow.sdc and hce_1g2_views.sdc are
  ``hce``'s with the clock at 833 ps and the scan ports at 166.6 ps (20% of
  the period), generated by ``make speed-grade-sdc`` (scripts/period_sdc.py)
  and checked by ``make test-speed-grade-sdc``.
* The layout takes ``hce``'s settings under its own name, and every flow
  setting is shared with ``hce`` and ``hce_c8`` except the period and what
  follows from it.

The closure took the skid stage at the ready inputs and three changes to the
shared flow (runs 37 to 40, runs/r18_release_1.3_closure.rst). The release
run 41 signed it off from a clean clone of bc5bbd8: ``make DESIGN=hce_1g2
signoff SIGNOFF_RECORD=--record`` gave SIGNOFF PASS with 28 checks and the
own checks 16 of 16, ``make DESIGN=hce_1g2 handoff release-checks`` passed
9 of 9, and the ``--release`` run gave SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - Target
     - ``hce_1g2``, run 41
   * - Setup at SS, 833 ps, at least 0
     - +28.2 ps (the worst path from ``eg1_tready`` into egress port 1's
       output register ``tdata[29]``)
   * - Hold at FF, at least 0
     - +4.1 ps (from converter 0's ``r_tail[73]`` into the scan input of
       ``carry[74]``)
   * - Port skew at SS, TT and FF, at most 41.65 ps
     - 29.8, 25.7 and 23.8 ps
   * - SLVT share, at most 25%
     - 4.34%
   * - Static drop per rail with the macros at 3.6 and 6.0 mW, at most 2.5%
     - 1.43% (VDD), 1.15% (VSS)
   * - Lookup, at most 8 cycles; excess ingress stall 0
     - 8 (bench and ``make lookup-latency``); 0
   * - Scan shift at 100 MHz in 16 chains
     - +400.7 ps setup at SS (the reset bound), 16 chains of 1,422 or 1,423
       cells, and ``make scan-shift`` passes on the final netlist; the chain
       ends lie within 6.9 ps of the mean arrival
   * - DRC, LVS, signals on M1 to M7
     - clean, clean, no net above M7
   * - Hand-off views at a top level
     - 9 of 9 release checks; no interface more than 0.5 ps better than the
       flat block; clock pin capacitance 2.34, 2.50 and 2.76 fF at SS, TT
       and FF
   * - Power at TT on the workload
     - 142.2 mW, 112.1 mW of it in the macros; clock network 6.66 mW
   * - Cells, area, hold cells
     - 65,065 after synthesis; 13,729 um2 of standard cells; 664 hold cells
   * - Register arrival spread at SS
     - 69.4 ps (sign-off's extraction)

Test and release runs
---------------------

``make ci`` first compares the locked files and stops if one differs, then
runs five jobs side by side: the sign-off command's checks of the lock, the
design description, the testbench, coverage and mutants on the RTL; the layout
flow through global placement with its own checks (unconstrained endpoints,
constraints that match nothing, macro legality, supplies, the barred cells in
the placed netlist, and the floorplan check against its targets, which is also
shown failing on a bad input), the equivalence of the placed netlist with the
RTL, and the sign-off command's early check on the placed DEF; and the formal
proof for the surviving mutant with its bad inputs (tests/formal) and the
egress credit check with its short-FIFO copy (tests/egress); for ``hce_c8``
the function checks and the flow through placement with the floorplan check
and the lookup registers' placement (``make ci-derivative``); and the same for
the speed grade ``hce_1g2`` with the lock, design and bench checks alone,
beside the test of its constraints' generator (``make ci-speed-grade``). Each
product's function checks are followed by its return probe, the probe's bad
inputs and the skid stage's bench test. ``.ci/run`` calls it from a fresh
``build`` folder. With the speed grade's job it took 12.9 minutes from a clean
clone of a0e8022 (before it, 13.0 minutes at 1c4d149 beside the release run 36
and 10.3 minutes at 8d2586b on an idle machine). The speed grade's job alone
takes about 100 s.

``make signoff`` rebuilds everything to GDS and runs the whole sign-off and
the own checks. ``make handoff`` writes the hand-off views into build/handoff
(build/hce_c8/handoff for ``hce_c8``), and ``make release-checks`` reads them
at a top level and writes the tables of the run records (clock arrivals and
hold cells, worst paths, boundary slack). The ``--release`` run writes into
build/signoff/NAME, over the tables that the hand-off read, so it comes last.
In run 41, from a clean clone, the three layouts took 6.2 minutes side by
side at 8 threads each. ``make signoff`` then took 48.8 minutes for
``hce_c8``, 38.6 for ``hce`` and 36.6 for ``hce_1g2`` on 8 threads, own checks
included, and each ``make handoff release-checks`` with the three tables
about 2 minutes. The three tables (clock arrivals
and hold cells on the sign-off's extraction, the scan chain ends, and the
breakdown of power, area and hold cells by class of cell) take a minute.
``make hold-gap`` then times hold at FF on the ECO stage's own extraction and
on the sign-off's, endpoint by endpoint, in about 20 s (run record Hold slack
on the ECO stage's extraction and the sign-off's, run 36). ``make
release-checks`` also checks scripts/gds_digest.py, which compares a rebuilt
GDS with an earlier one without the time stamps.
