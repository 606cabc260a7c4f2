Design status
=============

Release 1.3.2 of ``hce``, ``hce_c8`` (eight contexts, 16 SRAM macros) and
``hce_1g2`` (``hce`` at 833 ps) was laid out by run 43 from commit 7662515.
It mends the egress port choice, so that two streams no longer share one
port while the other idles (the release note doc/release_1.3.2.rst), with a
bench part that fails the release 1.3.1 RTL. All three products are signed
off with the release bars (below). Release 1.3.1 mended five faults of the
RTL that showed at the ports. The ports, outlines, pin order, port budgets, macros, grid and flow
are release 1.3's, whose skid stage, barred cells, repair after global
routing and ECO hold margins (design plan, Release 1.3) stay as they were.
Commits after 7662515 change the bench, its tests and the documents, and no
input of the layout.

Sign-off of release 1.3.2
-------------------------

Run 43 built the three products from one clean clone of commit 7662515 with
the locked files beside it and an empty build folder, and laid them out
anew by the same flow (no ECO script or metal patch). Run 44 built them
again from a clean clone of commit 90efaca, which changes no input of the
layout, and got the same layouts: the merged GDS of each has run 43's
digest. The sign-off compares a release run's figures with the record
(runs/signoff.csv), which holds run 43's figures of ``hce_c8`` and
``hce_1g2`` (runs/r22_port_choice.rst):

.. list-table::
   :header-rows: 1

   * - Product
     - Run, sign-off command
     - Verdict
     - Time, threads
   * - ``hce``
     - run 43, ``signoff run signoff/hce.toml --release -j 8``
     - SIGNOFF PASS, 29 checks, the record check 19 of 19: **signed off**
       with the release bars
     - about 50 min, 8
   * - ``hce_c8``
     - run 44, ``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--release``
     - SIGNOFF PASS, 29 checks, the record check 19 of 19: **signed off**
       with the release bars
     - 50 min, 8
   * - ``hce_1g2``
     - run 44, ``make DESIGN=hce_1g2 signoff SIGNOFF_RECORD=--release``
     - SIGNOFF PASS, 29 checks, the record check 19 of 19: **signed off**
       with the release bars
     - 34 min, 8

On run 44's layouts each product's own checks (17 of 17 on the final
netlist) and ``make handoff release-checks`` (9 of 9) passed, and its
boundary table and the three tables below came out as run 43's. For
``hce``, which had no whole sign-off run in run 44, the views and tables
read a partial run of the sign-off's extraction, timing, clock, power and
drop checks (all passing, with run 43's figures), and the power breakdown
was compared up to its last table, which needs a whole run's figures.

The lookup takes 8 cycles at the converter for every bank, candidate and pipe
on the RTL and on every final netlist, the bench's runs pass with no excess
ingress stall, the drop is at most 1.43% per rail, and DRC and LVS are
clean in all three products. The release run keeps three tables for each
product under the release's name, where NAME is ``hce``, ``hce_c8`` or
``hce_1g2``:

* runs/clock_tables_release_1.3.2_NAME.rst, the register arrivals and hold
  cells on the sign-off's extraction (``make clock-tables-signoff``)
* runs/chain_ends_release_1.3.2_NAME.rst, each scan chain's end against the
  mean arrival (``make chain-ends``)
* runs/breakdown_release_1.3.2_NAME.rst, the power, area and hold cells by
  class of cell (``make power-breakdown``)

Closed
------

For the three products these are closed: the specification (with release
1.3.1's four corrections and eight added rules, and, after it, the third
Throughput rule and a dropped frame's free time corrected to what the design
does, and in release 1.3.2 the port choice as built and the rules out of
step, each checked by the rate probe: ``make rate-rules``, ``make
rate-skew`` and ``make drop-free``, a short set of the first and the last in
CI), the review table with its
rounds for the block, the derivative, release 1.1, release 1.2 (rows G1 to
G5, and D4 for the egress FIFO depth against the credit loop), release 1.2.1
with the speed grade (rows P1 to P5, P2 and P5 by release 1.3's skid stage),
the speed grade's closure at 833 ps, the five faults at the ports mended in
release 1.3.1 (eviction, the pipes' turns on one stream, a frame behind a
dropped frame, a configuration packet and the frame ahead of it, transfers
at the first edge of reset), each with a bench part that fails the release
1.3 RTL, the egress port choice mended in release 1.3.2 (two streams no
longer share a port while the other idles), with the bench part ``spread``
that fails the release 1.3.1 RTL and the rate probe with either pipe late
(``make rate-skew``), run 43's layouts of all three products signed off
with the release bars, the barred cells
(none in any netlist, checked by ``make barred-cells``), the RTL, the
testbench (12 runs, all passing, coverage and mutants within the sign-off's
bars, the survivors that no test catches listed with their reasons in
tb/README.rst), the proof that the tail bit survivor reaches no output in
operation (tests/formal), the egress credit check (tests/egress), the
constraints for both modes, the flow through placement in CI and on to GDS
in ``make signoff``, the static drop, the own checks (floorplan and pins,
scan shift through 16 chains, unknown outputs after reset, SLVT share,
barred cells, the skid stage's bench test, the bench test of
``AMSDU_LIMIT``'s clamp, the lookup latency measured at
the converter, the header loop and the context return), and the hand-off
views of both modes with stand-alone constraints, read at a top level in
operation and in scan shift, within 5 ps of the flat block on every
interface (``make handoff``, ``make release-checks``, and the integration
notes).

Open items
----------

Each item that belongs to a release target is also listed in signoff/pending.

* Clock network power is 1.5% above (``hce``, 5.502 mW) and 4.7% below
  (``hce_c8``, 5.401 mW) release 1.1's, against release 1.2's target of 20%
  below (run 43). The tree buffers' switching power, the registers' clock
  pins and the leaf wires (3.15 and 3.15 mW), did not fall.
* Register arrivals spread over 66.8 ps (``hce``) and 97.5 ps (``hce_c8``)
  at SS, against 60 (run 42: 64.7 and 77.5 ps); ``hce_1g2``'s 59.3 ps is
  within it (77.4). The moves come with each netlist's placement and were
  not traced part by part.
* ``hce_c8``'s SLVT share is 2.23%, above release 1.1's 1.88% (run 42:
  2.57%).
* ``hce``'s setup slack at SS is +53.7 ps, 10.8 ps below release 1.1's: the
  ECO stage gives back setup slack above 50 ps for power.
* ``hce`` has 767 hold cells (run 42: 774; release 1.2.1: 609), ``hce_c8``
  894 (693) and ``hce_1g2`` 980 (1,168).
* ``hce_1g2``'s worst setup path: from ``eg0_tready`` into
  ``u_hce.u_drain.gen_egress[0].u_egress.tdata[122]`` (+19.1 ps, run 42:
  +29.3 ps). A top that misses its 500 ps budget to the ready pins has
  little margin in the block.
* Hold at sign-off stays within 6 ps of zero (+3.5, +5.1 and +4.4
  ps). The ECO stage's margins (12 ps at SRAM inputs, 6 ps elsewhere) come
  from the gap measured on release 1.2.1's layouts and confirmed on release
  1.3's. The gap comes from two extraction engines on the same rules: the
  router's reads 8% more wire capacitance than the sign-off's, but the SRAM
  clock nets on M7 up to 28% less, so the SRAMs' capture clock arrives later
  at sign-off (runs/r19_release_1.3.rst). Letting the ECO stage's hold repair
  read OpenROAD's extraction is the fix to try.
* Egress falls behind ingress for A-MSDUs outside the egress condition, as
  the specification states. The review run's part outside it measured 221
  cycles of ingress stall in ``hce`` (``ingress_stall_outside``; release 1.3:
  102). Each frame that finds no free context now closes one of its own, so
  that part's 24 frames leave in 20 A-MSDUs (13 before), and both pipes stall
  (121 and 124 cycles, against 15 and 111).
* The scoreboard fails a pair of one stream's frames on the two pipes whose
  header beats were more than 8 cycles apart and that leave in the other
  order, which the specification, leaving that order free at the ports,
  does not require. The ``turns`` part allows 20.
* Input port registers get no early clock (design review, row G2). Port
  paths hold many of the hold cells (578 of 767 in ``hce``, 522 of 894 in
  ``hce_c8`` and 694 of 980 in ``hce_1g2``).
* Global routing overflows (587, 2,263 and 1,049 tracks in ``hce``,
  ``hce_c8`` and ``hce_1g2`` at the end of global routing in run 43, all
  with free tracks); detailed routing is clean.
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
  specification, section Throughput. The rules are checked by simulation
  (``make rate-rules`` and ``make rate-skew``), not proved, and only for
  equal untagged frames of 17 to 400 bytes, two to four to an A-MSDU, with
  egress always ready: in step they met them exactly where they kept the
  rate, and with either pipe 1 to 24 cycles late every admitted case kept it
  but the one below (runs/r22_port_choice.rst). Traffic of mixed sizes,
  tagged frames, IPv6, egress or descriptor backpressure, more than two
  streams a pipe and more than four subframes were not run against the
  rules; the workload's spacing follows the first two only.
* Out of step, two streams on each pipe of ``hce_c8`` with 57- or 58-byte
  frames two to an A-MSDU, which fill both egress ports in every cycle, miss
  the rate with ingress 0 starting 16 to 19 cycles after ingress 1: one to
  six A-MSDUs close early within 100 cycles of the first descriptor, and the
  pipes take up to 2,406 cycles against 2,400 (``make rate-skew`` fails in
  these 8 of 75,264 runs). Both ports carry equal shares, release 1.3.1's
  RTL gives the same figures, and the cause was not traced. The
  specification names the case.
* ``make release-compare`` cannot show release 1.1's converter change as
  confined: every converter point that it reaches rests on registers that
  exist in one release only, which the equivalence checker counts (6,961
  points) but does not name (runs/r12_release_1.1.rst).
* The review run's new section waits 40 cycles after each dropped frame
  before the next stream, where the interface specification, section
  Contexts, needs 4 idle cycles on the pipe.

Targets and results of hce
--------------------------

Figures are from run 43 (release 1.3.2, the release run of commit 7662515
from a clean clone), unless a row says otherwise. ``hce_c8``'s table is in the section
Derivative hce_c8. SS is 0.63 V and 100 C with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Clock
     - 1.0 GHz, setup slack >= 0 at SS
     - +53.7 ps (release 1.3.1: +60.1 ps, release 1.1: +64.5 ps), worst
       path from converter 1's delay line read pointer into its ``a_nowrite``
       register, after the ECO stage gave back slack above 50 ps for power
     - sign-off
   * - Hold
     - >= 0 at FF, 8 ps uncertainty
     - +3.5 ps, from converter 0's ``a3_count[3]`` into the configuration
       unit's ``amsdu_limit[9]`` (scan input); 767 hold cells, all RVT
       (release 1.3.1: 774, release 1.1: 4,387)
     - sign-off
   * - Scan shift
     - 100 MHz, 16 chains
     - +402.2 ps setup at SS (the reset bound), 16 chains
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
     - 391 ps latency and 63 ps skew at SS, 17.5 ps port skew (release
       1.3.1: 15.5, release 1.1: 43.9), 36.3 ps slew at TT, register arrivals
       within 66.8 ps at SS (release 1.3.1: 64.7)
     - sign-off
   * - Static IR drop
     - <= 2.5% per rail
     - 1.20% on VDD (8.4 mV), 0.96% on VSS (6.7 mV)
     - sign-off
   * - SLVT share
     - <= 25% of cells, and in release 1.2 no higher than release 1.1's
     - 1.19% (release 1.3.1: 1.43%, release 1.1: 2.36%)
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
     - 64,990 synthesized (release 1.3.1: 64,594), 74,160 placed in the
       final layout by the sign-off's count
     - synthesis and sign-off
   * - Power
     - 
     - 118.7 mW on the workload at TT (93.8 mW in the macros), 24.9 mW in
       the standard cells, 5.502 mW of it in the clock network
     - sign-off (SRAM views are typical only, so an estimate)
   * - Views at a top level
     - within 5 ps of the flat block on every interface
     - at most 2.2 ps better than the flat block on any interface (scan
       inputs at FF), the reset 0.1 ps; clock pin 2.34 fF at SS
     - ``make handoff-compare``
   * - DRC and LVS
     - no violation
     - 0 markers outside the kit's stock rules, LVS clean
     - sign-off

The picture shows the routed layout of run 43 without its supply and signal
wires (doc/routed.png, made by ``make layout-picture`` with
flow/picture.tcl): the macro row of eight station banks and six buffers along
the north edge, and the clock tree from the pin buffer at the south end of the
west edge through the logic below the row. doc/hce_c8_routed.png and
doc/hce_1g2_routed.png show ``hce_c8``'s and ``hce_1g2``'s of run 43.

Derivative hce_c8
-----------------

``hce_c8`` is the engine with eight contexts and 16 macros (eight station
banks and eight buffers), so that four open streams keep the full rate, for
the traffic that meets the Throughput rules of the interface specification. It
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
release 1.2.1, 26.7 ps in release 1.3, 36.1 ps in release 1.3.1, 23.3 ps in
release 1.3.2).

Figures are from run 43 (release 1.3.2, commit 7662515, the release run
from a clean clone), unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - Clock
     - 1.0 GHz, setup slack >= 0 at SS
     - +55.5 ps (release 1.3.1: +35.3 ps, release 1.1: +43.4 ps), worst
       path from converter 0's ``msdu_limit_reg[1]`` into its
       ``spare_room[10]`` register
     - sign-off
   * - Hold
     - >= 0 at FF, 8 ps uncertainty
     - +5.1 ps, from ``ig0_tdata[10]`` into parser 0's port register
       (``port_data[10]``); 894 hold cells, all RVT (release 1.3.1: 693,
       release 1.1: 4,745)
     - sign-off
   * - Scan shift
     - 100 MHz, 16 chains
     - +401.9 ps setup at SS (the reset bound), 16 chains of 1,548 or 1,549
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
     - 387 ps latency and 91 ps skew at SS, 23.3 ps port skew (release
       1.3.1: 36.1), 39.3 ps slew at TT, register arrivals within 97.5 ps at
       SS (release 1.3.1: 77.5)
     - sign-off
   * - Static IR drop
     - <= 2.5% per rail, with 8 x 3 + 8 x 5 = 64 mW of macro power
     - 1.07% on VDD (7.5 mV), 0.92% on VSS, with 109.4 mW in the macros
       (their Liberty power on the workload and the 64 mW)
     - sign-off
   * - SLVT share
     - <= 25% of cells, and in release 1.2 no higher than release 1.1's
     - 2.23% (release 1.3.1: 2.57%, release 1.1: 1.88%), so release 1.2's
       bar is **missed** in release 1.3.2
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
     - 73,844 synthesized (release 1.3.1: 73,702), 85,115 placed in the
       final layout by the sign-off's count
     - synthesis and sign-off
   * - Power
     - 
     - 132.6 mW on the workload at TT (109.4 mW in the macros), 23.3 mW in
       the standard cells, 5.401 mW of it in the clock network
     - sign-off (SRAM views are typical only, so an estimate)
   * - Views at a top level
     - within 5 ps of the flat block on every interface
     - at most 1.2 ps better than the flat block on any interface (scan
       inputs at FF), the reset 0.0 ps; clock pin 2.33 fF at SS
     - ``make DESIGN=hce_c8 handoff-compare``
   * - DRC and LVS
     - no violation
     - 0 markers outside the kit's stock rules, LVS clean
     - sign-off

Its bench passes all 12 runs, coverage is 99.77% of lines and 99.25% of
branches, and its mutant runs catch 28 of 30 and 20 of 20 (run 43). The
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
runs 36 and 41 named the review run as the one that caught it.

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
shared flow (runs 37 to 40, runs/r18_release_1.3_closure.rst). Release
1.3.2's run 43 laid it out again with the mended port choice from a clean
clone of 7662515, and run 44 signed the same layout off with the release
bars: SIGNOFF PASS with 29 checks, the own checks 17 of 17, and ``make
DESIGN=hce_1g2 handoff release-checks`` 9 of 9.

.. list-table::
   :header-rows: 1

   * - Target
     - ``hce_1g2``, run 43
   * - Setup at SS, 833 ps, at least 0
     - +19.1 ps (run 42: +29.3; the worst path from ``eg0_tready`` into ``u_hce.u_drain.gen_egress[0].u_egress.tdata[122]``)
   * - Hold at FF, at least 0
     - +4.4 ps (from converter 0's ``write_data[101]`` into the write crossbar's ``data_q[101]``)
   * - Port skew at SS, TT and FF, at most 41.65 ps
     - 18.6, 13.2, 11.7 ps
   * - SLVT share, at most 25%
     - 4.14% (run 42: 9.06%)
   * - Static drop per rail with the macros at 3.6 and 6.0 mW, at most 2.5%
     - 1.43% VDD, 1.03% VSS
   * - Lookup, at most 8 cycles; excess ingress stall 0
     - 8 (bench and ``make lookup-latency``); 0
   * - Scan shift at 100 MHz in 16 chains
     - +398.2 ps setup at SS (the reset bound), and ``make scan-shift``
       passes on the final netlist
   * - DRC, LVS, signals on M1 to M7
     - clean, clean, no net above M7
   * - Hand-off views at a top level
     - 9 of 9 release checks; no interface more than 4.2 ps better than the
       flat block (scan inputs, hold at FF)
   * - Power at TT on the workload
     - 142.2 mW, 112.1 mW of it in the macros; clock network 6.59 mW
   * - Cells, hold cells
     - 65,035 after synthesis; 980 hold cells
   * - Register arrival spread at SS
     - 59.3 ps (sign-off's extraction)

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
inputs, the skid stage's bench test and the bench test of ``AMSDU_LIMIT``'s
clamp (``make test-limit-clamp``), and the formal checks by the rate
probe's short set on all three products (``make rate-ci``). ``.ci/run`` calls
it from a fresh ``build`` folder. It took 10.3 minutes from a clean clone of
fcc4547 and 15.8 minutes from one of 4190f10, each with nothing else running, 18.4 minutes from a clean clone of 1832df2 beside run 43's
sign-off of ``hce``, 19.8 minutes from a clean clone of
065c61a beside a whole sign-off of ``hce_c8``, 17.2 minutes from a clean
clone of 766c2b7 beside the sign-off of run 42, and 11.8 minutes from a
clean clone of f76327f (release 1.3). The speed grade's job alone takes about 100 s.

``make signoff`` rebuilds everything to GDS and runs the whole sign-off and
the own checks. ``make handoff`` writes the hand-off views into build/handoff
(build/hce_c8/handoff for ``hce_c8``), and ``make release-checks`` reads them
at a top level and writes the tables of the run records (clock arrivals and
hold cells, worst paths, boundary slack). The ``--release`` run writes into
build/signoff/NAME, over the tables that the hand-off read, so it comes last.
In run 44, from a clean clone, the three layouts took 6.0 minutes side by
side at 8 threads each, and ``make DESIGN=NAME signoff
SIGNOFF_RECORD=--release`` 50 minutes for ``hce_c8`` and 34 for
``hce_1g2``, own checks included, on 8 threads (run 43: ``hce``'s release
run about 50 minutes), and each ``make handoff release-checks`` with the
three tables about 2 minutes. The three tables (clock arrivals
and hold cells on the sign-off's extraction, the scan chain ends, and the
breakdown of power, area and hold cells by class of cell) take a minute.
``make hold-gap`` then times hold at FF on the ECO stage's own extraction and
on the sign-off's, endpoint by endpoint, in about 20 s (run record Hold slack
on the ECO stage's extraction and the sign-off's, run 36). ``make
release-checks`` also checks scripts/gds_digest.py, which compares a rebuilt
GDS with an earlier one without the time stamps.
