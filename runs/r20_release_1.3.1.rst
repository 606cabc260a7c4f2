Release 1.3.1: five faults at the ports mended
===============================================

Run 42 lays out and signs off ``hce_c8``, ``hce`` and ``hce_1g2`` again after
five faults of the RTL that show at the ports were mended. It was made from
one clean clone of commit 766c2b7 with the locked files beside it and an empty
build folder. The three layouts ran side by side at 8 threads each (9.2
minutes), and then, for ``hce_c8``, ``hce`` and ``hce_1g2`` in turn, ``make
signoff SIGNOFF_RECORD=--record``, ``make handoff release-checks`` and ``make
clock-tables-signoff chain-ends power-breakdown``. No ECO script or metal
patch was needed: every product was laid out anew by the same flow, and the
tree holds no ECO or metal-change script of an earlier layout.

The faults and their mends
--------------------------

Each fault was first shown by a bench part that fails the release 1.3 RTL and
passes the mended one (tb/README.rst, the parts ``eviction``, ``turns``,
``dropped``, ``ahead`` and ``reset_edge``).

Eviction. Both pipes picked the oldest context from the same candidates, so
one context was closed for two frames, and a pipe whose freed context went to
the other pipe never closed another: in ``eviction`` the frame of ingress 1
left 3,856 cycles after its header beat (TIMEOUT 2,000). The candidates also
left out every context that a pipe's last request matched, long after that
request was granted, so with one pipe idle a younger context was closed
(the oldest left 1,904 cycles after the frame that found no context free).
Now pipe 1 closes the second oldest when both close in one cycle, a frame
that loses the last free context keeps its close only while the other pipe's
own close is still on its way (and then takes the next context that comes
free), and a request's match counts only while that request waits.

Turns between the pipes. The owning pipe was granted a continue for its next
header whatever the other pipe's older request, and pipe 1 yielded to every
ready request of pipe 0 on the same stream: in ``turns`` a frame of ingress 1
left 2,031 cycles after its header beat, behind 374 frames of ingress 0 whose
header beats came later. A register now records which waiting request reached
its converter first, and the later one waits.

A frame behind a dropped frame. A frame of the same stream right behind a
dropped opening frame continued into the provisional context, whose age kept
counting from the dropped frame's open: its A-MSDU left 299 cycles after its
header beat against 424 for the same frame alone. A continue behind frames
that were all dropped now starts the context afresh.

A configuration packet and the frame ahead of it. The command beat waited at
the head of the parser's FIFO until the earlier frames had taken their
registers, but the configuration unit already took it there: the frame ahead
left in an A-MSDU of 2 subframes after a packet that raised MAX_SUBFRAMES from
1. The command is now offered only once it may be taken.

Reset. ``ig*_tready``, ``eg*_tvalid`` and ``desc_valid`` were reset by the
same stage as the logic behind them, so each port completed one more
transfer at the first edge of reset. They now take ``port_reset``, which
rises a stage earlier, and the Reset table gives 4 cycles where it gave 5.

.. list-table:: Bench on the release 1.3 RTL and on the mended RTL
   :header-rows: 1

   * - Part (run)
     - Release 1.3 RTL with only the reset mend
     - Mended RTL
   * - ``eviction`` (review)
     - the oldest A-MSDU left 1,904 cycles after the frame that found no
       context free
     - pass
   * - ``turns`` (order)
     - the ingress 1 frame left 2,031 cycles after its header beat
     - pass
   * - ``dropped`` (review)
     - 21 errors, e.g. 299 cycles against 424 for the frame alone
     - pass
   * - ``ahead`` (config)
     - the frame ahead left in an A-MSDU of 2 subframes
     - pass
   * - ``reset_edge`` (reset), release 1.3 RTL
     - ingress 0, ingress 1, egress 0 and 1 and the descriptor take a
       transfer at the fifth edge; every run fails the bound of 4
     - pass

Two bench checks were set against the specification on the way. The
``turns`` part first kept the scoreboard's ``ORDER_SLACK`` of 8 cycles
between the pipes' header beats, and failed the mended RTL by one cycle with
the stream on ingress 1: 64-byte frames need five converter cycles for four
beats, so that stream's headers reach their converter 17 cycles after the
port against 8 for the single frame, and the turn is taken at the
converters. The part now allows 20 cycles (``TURN_SLACK``) and still fails
the release 1.3 RTL. And the sign-off's design check takes twelve bench runs
at most, so the new parts run after a reset at the end of four of the
existing runs rather than as runs of their own.

Mutation survivors
------------------

The mends changed the netlists and with them the sign-off's mutant draws.
On the bench with the five parts, ``--only mutants`` (commit 54a0890) left
three survivors that the ports can show: in ``hce`` a stuck close of context
2 on ingress 0 at a frame's header step, and in ``hce_1g2`` a stuck term of
the flush's second pick (context 0 older than context 2) and the flush slot
survivor of release 1.3. Four more parts were written for them: ``closes``
(in config) closes a context at a frame's header step for every pipe and
context, ``picks``, ``slots`` and ``orders`` (in order) queue A-MSDUs behind
held ports and free the ports close together, hold a stream's A-MSDU in every
slot of both ports, and place every ordered pair of contexts behind the
oldest queued A-MSDU. Each was shown failing a hand copy of its mutant, and
``orders`` the sign-off's own mutated netlist of mutant 3. The survivors
left are the ones that tb/README.rst lists with the reasons why the ports
cannot show them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step (run 42)
     - ``hce_c8``
     - ``hce``
     - ``hce_1g2``
   * - ``make signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks, own checks 16 of 16 (61.9 min)
     - SIGNOFF PASS, 28 checks, own checks 16 of 16 (54.4 min)
     - SIGNOFF PASS, 28 checks, own checks 16 of 16 (56.2 min)
   * - ``make handoff release-checks`` and the three tables
     - 9 of 9 (2.5 min)
     - 9 of 9 (2.3 min)
     - 9 of 9 (2.3 min)

::

   SIGNOFF PASS hce_c8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hce_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release-checks: 9 passed, 0 failed                      (each product)

Some fields of the sign-off's line of figures:

::

   hce_c8:  synth_cells=73702 cell_area_um2=15434 power_mw=132.74 period_ns=1 setup_slack_ns=0.035253 hold_slack_ns=0.004584
   hce:     synth_cells=64594 cell_area_um2=13683 power_mw=118.73 period_ns=1 setup_slack_ns=0.060111 hold_slack_ns=0.00538
   hce_1g2: synth_cells=65577 cell_area_um2=13908 power_mw=142.52 period_ns=0.833 setup_slack_ns=0.029317 hold_slack_ns=0.00221

.. list-table:: Run 42 against release 1.3 (run 41), sign-off figures
   :header-rows: 1

   * - Figure
     - ``hce`` 1.3
     - ``hce`` 1.3.1
     - ``hce_c8`` 1.3
     - ``hce_c8`` 1.3.1
     - ``hce_1g2`` 1.3
     - ``hce_1g2`` 1.3.1
   * - Setup at SS (ps)
     - +55.1
     - +60.1
     - +52.3
     - +35.3
     - +28.2
     - +29.3
   * - Hold at FF (ps)
     - +3.9
     - +5.4
     - +5.1
     - +4.6
     - +4.1
     - +2.2
   * - Port skew at SS (ps)
     - 36.6
     - 15.5
     - 26.7
     - 36.1
     - 29.8
     - 34.5
   * - Register arrival spread at SS (ps)
     - 90.7
     - 64.7
     - 67.2
     - 77.5
     - 69.4
     - 77.4
   * - Hold cells
     - 1,101
     - 774
     - 716
     - 693
     - 664
     - 1,168
   * - SLVT share
     - 1.49%
     - 1.43%
     - 2.09%
     - 2.57%
     - 4.34%
     - 9.06%
   * - Clock network power at TT (mW)
     - 5.425
     - 5.568
     - 5.380
     - 5.473
     - 6.660
     - 6.708
   * - Synthesized cells
     - 64,275
     - 64,594
     - 73,355
     - 73,702
     - 65,065
     - 65,577
   * - Global route overflow, last total of the log (tracks)
     - 464 (this machine's rebuild of run 41)
     - 1,088
     - not rebuilt
     - 3,100
     - not rebuilt
     - 935

The mends add a few hundred cells (the contexts unit's order register, the
second-oldest pick, the deferral and the renew path) and change every
placement. ``hce_c8``'s worst setup path now runs from converter 0's
``write_valid`` through the closing writes' load select into context 1's
local write gate (+35.3 ps; the next path +43.9 ps), logic that the mends did
not touch; the ECO stage's own timing read it at +10.6 ps. ``hce``'s port
skew, spread and hold cells fell with its new placement, and ``hce_c8``'s
rose. ``hce_1g2``'s SLVT share rose from 4.34% to 9.06% and its hold cells
from 664 to 1,168, its worst hold path is now an input port's (``ig0_tdata[17]``
into ingress 0's port register, +2.2 ps), and the reset bound's slack in shift
fell from +400.7 to +250.9 ps. None of these moves was traced by stage. A trial layout of commit
c9a901e, whose layout inputs equal those of 766c2b7, gave run 42's three GDS
digests (scripts/gds_digest.py): cb3f24c6 (``hce``), 193e0e86 (``hce_c8``)
and cc4dee1b (``hce_1g2``), the first eight hex digits of each.

Bench, coverage and mutants
---------------------------

The twelve runs pass in all three products with the lookup figure at 8 cycles
and no excess ingress stall. ``hce``'s review run prints an ingress stall of
221 cycles outside the egress condition (release 1.3: 102), a figure that no
limit bounds: each frame that finds no free context now closes one of its
own, so that part's 24 frames leave in 20 A-MSDUs (13 before) and both pipes
stall (121 and 124 cycles, against 15 and 111).

.. list-table::
   :header-rows: 1

   * - Figure (run 42)
     - ``hce_c8``
     - ``hce``
     - ``hce_1g2``
   * - Lines covered
     - 99.77% (1,314 of 1,317)
     - 99.77% (1,314 of 1,317)
     - 99.77% (1,314 of 1,317)
   * - Branches covered
     - 99.25% (529 of 533)
     - 99.25% (529 of 533)
     - 99.25% (529 of 533)
   * - Mutants caught, all logic
     - 28 of 30 (2 proved equivalent)
     - 29 of 30
     - 29 of 30 (2 proved equivalent)
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 19 of 20

The survivors are those that tb/README.rst lists with the reasons why the
ports cannot show them.

Release bars
------------

The release bars ran after the run, on run 42's layouts in the clean clone's
build folder, from a checkout of 6c63def. It adds the committed
runs/signoff.csv, the rate probe (tests/rate) and documents to 766c2b7 and
changes no input of synthesis or layout, so nothing was rebuilt.

::

   signoff run signoff/NAME.toml --release --out build/signoff-release-NAME -j 8
   PASS  record       19 of 19 items passed, 0 s            (each product)
   SIGNOFF PASS hce_c8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (63 min)
   SIGNOFF PASS hce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (52 min)
   SIGNOFF PASS hce_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (56 min)

What was not run
----------------

runs/signoff.csv holds the figures of the three ``--record`` runs, committed
as 86f9e0b.
The extraction comparison of release 1.3 (runs/r19_release_1.3.rst) was not
repeated on run 42's layouts, and ``make hold-gap`` was not run on them.
