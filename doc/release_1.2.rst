Release 1.2
===========

Release 1.2 of ``hce`` and ``hce_c8`` recovers clock power, hold cells and
area in the physical implementation of both products. The RTL, the testbench,
the outline, the pin order, the port budgets, the macro placement and the grid
are those of release 1.1: ``git diff 816d2b3 -- rtl tb`` is empty (the commit
of run 25, which released both products), and the synthesized netlists are
equal byte for byte. What changed is the layout flow (design plan, Release
1.2: clock power and hold recovery).
The release run is run 31 (runs/r15_release_1.2.rst), from one clean clone of
commit 816a1de with the locked files beside it.

What changed in the layout
--------------------------

* Clock gates whose registers spread wider than 60 um are split by cluster
  before the tree, each part placed among its registers (67 gates into 177
  parts in ``hce_c8``, 68 into 183 in ``hce``).
* The tree is built from BUFx4, BUFx8 and BUFx12 below BUFx16f roots, with a
  leaf slew aim of 50 ps, where release 1.1 had only BUFx8, BUFx12f and
  BUFx16f.
* After the tree the design is globally routed, and the SRAM taps, the scan
  chain ends and the repair after the tree are judged on those routes. The
  SRAM taps weigh the hold of the SRAM's outputs at SS against that of its
  inputs at FF, and no tree net feeds two SRAM buffers.
* Scan leaf runs go from the latest clock arrival to the earliest, and the
  chain ends are chosen near the mean in both products.
* Hold is repaired to 3 ps after the tree and to 5 ps in the ECO stage, with
  RVT delay cells and buffers only, and not in the flow's step after global
  routing. The ECO stage first gives back setup slack above 50 ps for power.

Figures
-------

Sign-off figures are from run 31 and release 1.1's from runs 23 and 25.
Power is the sign-off's power run at TT on the workload, broken down by
``make power-breakdown``. Spread and hold cells are the project's clock tables
on the sign-off's extraction (``make clock-tables-signoff``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` 1.1
     - ``hce`` 1.2
     - ``hce_c8`` 1.1
     - ``hce_c8`` 1.2
   * - Sign-off, release bars
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
   * - Clock network power (tree buffers, SRAM clock buffers, clock gates)
     - 5.422 mW
     - 5.225 mW (-3.6%)
     - 5.665 mW
     - 5.252 mW (-7.3%)
   * - Standard-cell power, macros excluded
     - 24.377 mW
     - 23.978 mW
     - 23.008 mW
     - 22.633 mW
   * - Registers, combinational, hold cells
     - 12.158, 6.321, 0.476 mW
     - 12.228, 6.451, 0.073 mW
     - 11.184, 5.807, 0.352 mW
     - 11.218, 6.093, 0.069 mW
   * - Leakage RVT, LVT, SLVT
     - 11.6, 3.5, 22.2 uW
     - 11.3, 3.7, 11.2 uW
     - 13.4, 4.0, 17.5 uW
     - 12.9, 4.5, 10.0 uW
   * - Hold cells (SLVT)
     - 4,387 (138)
     - 672 (0)
     - 4,745 (331)
     - 703 (0)
   * - Register arrivals at SS, spread
     - 78.8 ps (83.4 ps on the flow's extraction)
     - 73.7 ps (77.4 ps)
     - 75.4 ps (78.5 ps)
     - 48.5 ps (50.9 ps)
   * - Port skew at SS, TT, FF
     - 43.9, 40.9, 37.6 ps
     - 17.1, 12.6, 11.6 ps
     - 27.1, 25.8, 24.2 ps
     - 17.1, 11.6, 10.5 ps
   * - Setup slack, func, SS
     - +64.5 ps
     - +51.9 ps, from ``eg1_tready`` into egress port 1's count
     - +43.4 ps
     - +57.9 ps
   * - Hold slack, FF
     - +9.5 ps
     - +2.5 ps, into station bank 3's SRAM
     - +10.3 ps
     - +0.8 ps, into buffer 3's SRAM
   * - Standard-cell area
     - 13,743 um2
     - 13,446 um2
     - 15,432 um2
     - 15,176 um2
   * - Cells in the final layout; SLVT share
     - 75,692; 2.36%
     - 72,211; 1.26%
     - 86,718; 1.88%
     - 84,657; 1.08%
   * - Clock skew, latency at SS; slew at TT
     - 75, 399 ps; 33.3 ps
     - 67, 395 ps; 36.8 ps
     - 70, 395 ps; 38.5 ps
     - 45, 395 ps; 36.7 ps
   * - Static drop, VDD and VSS
     - 1.20%, 0.86%
     - 1.20%, 1.18%
     - 1.07%, 0.92%
     - 1.07%, 1.33%
   * - Power on the workload at TT, in the macros
     - 118.1, 93.8 mW
     - 117.7, 93.8 mW
     - 132.4, 109.4 mW
     - 132.0, 109.4 mW

The lookup takes 8 cycles at the converter for every bank, candidate and pipe
on the final netlists, the bench's runs pass with no ingress stall beyond one a
frame, DRC and LVS are clean, and the 16 scan chains shift on both final
netlists.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - ``hce``
     - ``hce_c8``
   * - Clock network power at least 20% lower
     - missed: 3.6% lower
     - missed: 7.3% lower
   * - Standard-cell power lower, by class
     - met: 1.6% lower
     - met: 1.6% lower
   * - At most half the hold cells, none SLVT
     - met: 672 of 4,387, none SLVT
     - met: 703 of 4,745, none SLVT
   * - Spread at most 60 ps at SS
     - missed: 73.7 ps (release 1.1: 78.8 ps)
     - met: 48.5 ps
   * - Port skew at most 40 ps at SS, TT and FF
     - met: 17.1 ps at most
     - met: 17.1 ps at most
   * - Setup within 10 ps of release 1.1
     - missed, path and cause named: +51.9 ps against +64.5 ps, since the
       ECO stage gives back setup slack above 50 ps for power; the worst path
       is now the ``eg1_tready`` capture
     - met: +57.9 ps against +43.4 ps
   * - Hold at least 0 at FF
     - met: +2.5 ps
     - met: +0.8 ps
   * - Standard-cell area lower by at least the cells removed
     - met: lower by 296 um2, where the hold cells removed had 274 um2
     - missed: lower by 256 um2, where the hold cells removed had 306 um2;
       the gate copies and the combinational logic grew by 32 and 58 um2,
       and the tree buffers shrank by 40 um2
   * - Kept: SLVT share no higher than release 1.1's
     - met: 1.26% against 2.36%
     - met: 1.08% against 1.88%

What stays open
---------------

The targets that release 1.2 missed are also listed in signoff/pending, and
every item below in the README.

* Clock network power fell by 7.3% in ``hce_c8`` and 3.6% in ``hce``, against
  a target of 20%. The tree buffers' internal power fell by 25% and 15%
  (2.086 to 1.574 mW, 1.846 to 1.563 mW), but their switching power, which is
  the registers' clock pins and the leaf wires, stayed at 3.04 mW in both, and
  the gate copies added 0.11 and 0.14 mW in the clock gates. Four attempts
  (runs 26 to 29) moved the estimate by 8 to 13% in ``hce_c8`` and by -2 to
  +3% in ``hce``. A larger cut needs fewer clock pins toggling, which the
  layout cannot give.
* ``hce``'s register arrivals spread over 73.7 ps at SS, against 60. The
  latest registers hang behind parts of the drain buffers' input gates in the
  macro row (465 ps on the flow's extraction) and the earliest behind lookup
  pipe 0's hash gate (388 ps). The best spread of the attempts was 63.4 ps
  (run 26, on the flow's extraction), on a layout with 2,942 hold cells.
* ``hce``'s setup slack is +51.9 ps, 12.6 ps below release 1.1's. The ECO
  stage gives back the slack above 50 ps for power on purpose, and the worst
  path is the ``eg1_tready`` capture into egress port 1's count.
* ``hce_c8``'s standard-cell area fell by 256 um2, less than the 306 um2 of
  hold cells removed: the gate copies and the combinational logic, among it
  the repair of the copies' enable paths, grew by 32 and 58 um2.
* The views read the reset bound 5.5 ps (``hce_c8``) and 8.7 ps (``hce``)
  better than the flat block, against the 5 ps allowed, so
  ``make handoff-compare`` fails on that one row and the release checks pass
  8 of 9 in each product. Every other interface is within 5 ps or reads worse
  than the flat block. The reset path has about 400 ps of slack. The view's
  setup arc from ``rst_n`` carries the clock's insertion to the synchronizer,
  which the hand-off constraints take off again as measured on the flat
  block. The tree's root buffer now stands 78 um (``hce_c8``) and 92 um
  (``hce``) from the clock pin, where release 1.1's stood next to it, so the
  pin drives 10.0 and 13.6 fF instead of 2.3 and 2.9 fF, and the arc,
  tabulated over the pin's transition, no longer matches the measured
  insertion. A layout that keeps the root at the pin is the fix to try; it
  also gives the SoC's clock driver its smaller load back.
* Input port registers get no early clock in this release (design review,
  row G2), and port paths now hold most of the hold cells (597 of 703 in
  ``hce_c8``, 559 of 672 in ``hce``).
* Global routing overflows more than in release 1.1 (2,459 tracks against
  1,012 in ``hce_c8``, 854 against 385 in ``hce``, all with free tracks).
  It rose with the scan chains ordered by arrival (run 26). Detailed routing
  and DRC are clean.
* ``hce_c8``'s hold slack at FF is +0.8 ps, on a path into buffer 3's SRAM
  without a hold cell.
* Release 1.1's open items stand for both products.

Release 1.2.1 (doc/release_1.2.1.rst) keeps this layout flow, puts a buffer
at the clock pin so that the views' reset row reads within 5 ps, and makes
the ECO stage's last hold repair hold its cells at RVT.
