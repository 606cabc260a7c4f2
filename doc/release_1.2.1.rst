Release 1.2.1
=============

Release 1.2.1 of ``hce`` and ``hce_c8`` mends the clock pin of the hand-off
views. In release 1.2 the tree's root buffer stood 78 um (``hce_c8``) and
92 um (``hce``) from the clock pin, so the views read the reset bound 5.5 and
8.7 ps better than the flat block, where 5 ps is allowed. Release 1.2.1
drives the pin into one buffer of the root cell placed next to it, and the
views now read every interface within 5 ps of the flat block or worse than
it. The RTL of ``hce``, the outline, the pin order, the budgets, the macros
and the grid are release 1.2's, and the synthesized netlists are equal byte
for byte. The testbench gains one section (the review run's dropped opening
frames) and the selection of the speed grade ``hce_1g2``, which this release
prepares but does not lay out. The release run is run 36
(runs/r17_release_1.2.1.rst), from one clean clone of commit 1c4d149 with the
locked files beside it.

What changed
------------

* Before the tree, the clock port drives one BUFx16f_ASAP7_75t_R placed next
  to the pin and fixed there, and the tree is built from its output. The
  root buffer that the tree builder puts on the port's net beside it is
  taken out after the tree (design plan, Release 1.2.1: the clock pin of the
  hand-off views).
* The ECO stage mends slew before its hold repair as well as after it, keeps
  its new hold cells RVT and unresized, repairs hold to 8 ps instead of 5 ps,
  and repairs once more where the routed extraction reads under 4 ps. The
  first layouts with the pin buffer (run 34) missed hold into SRAM write data
  by 11.4 ps (``hce``) and 1.9 ps (``hce_c8``), since the slew repair after the
  hold repair had made a new hold cell an SLVT buffer.
* The review run of the bench drops an opening frame in every context from
  either ingress and checks that the pipe's next new stream opens that
  context again. It catches the mutant of ``hce_c8`` that inverts a bit of
  the contexts unit's closing mask (``closing[4]``), which survived in
  releases 1.1 and 1.2: the control mutants of ``hce_c8`` are now caught 20
  of 20.
* ``make power-breakdown`` counts the pin buffer with the tree buffers and
  matches the sign-off's clock power and area within 0.05%.

Figures
-------

Figures are from run 36 and release 1.2's from run 31.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` 1.2
     - ``hce`` 1.2.1
     - ``hce_c8`` 1.2
     - ``hce_c8`` 1.2.1
   * - Sign-off, release bars
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
   * - Release checks
     - 8 of 9
     - 9 of 9
     - 8 of 9
     - 9 of 9
   * - Reset row of the views against the flat block
     - 8.7 ps better
     - 0.1 ps better
     - 5.5 ps better
     - 0.1 ps better
   * - Clock pin capacitance in the views at SS (TT, FF)
     - 13.6 fF
     - 2.34 fF (2.50, 2.76)
     - 10.0 fF
     - 2.33 fF (2.50, 2.75)
   * - Setup slack, func, SS
     - +51.9 ps
     - +53.9 ps
     - +57.9 ps
     - +54.0 ps
   * - Hold slack, FF
     - +2.5 ps
     - +1.6 ps
     - +0.8 ps
     - +2.0 ps
   * - Port skew at SS, TT, FF
     - 17.1, 12.6, 11.6 ps
     - 15.4, 10.6, 8.9 ps
     - 17.1, 11.6, 10.5 ps
     - 26.0, 19.4, 17.0 ps
   * - Register arrivals at SS, spread
     - 73.7 ps
     - 71.3 ps
     - 48.5 ps
     - 73.1 ps
   * - Hold cells, all RVT
     - 672
     - 609
     - 703
     - 831
   * - SLVT share
     - 1.26%
     - 0.89%
     - 1.08%
     - 2.29%
   * - Clock network power, TT, workload
     - 5.225 mW
     - 5.248 mW
     - 5.252 mW
     - 5.309 mW
   * - Standard-cell power
     - 23.978 mW
     - 24.021 mW
     - 22.633 mW
     - 22.496 mW
   * - Standard-cell area
     - 13,446 um2
     - 13,450 um2
     - 15,176 um2
     - 15,080 um2
   * - Static drop, worst rail
     - 1.20%
     - 1.20%
     - 1.33%
     - 1.07%

Release 1.1's clock pin capacitance in the views was 2.9 fF (``hce``) and
2.3 fF (``hce_c8``). The lookup takes 8 cycles at the converter on both final
netlists, the bench's runs pass with no excess ingress stall, scan shift
passes through 16 chains, and DRC and LVS are clean.

What moved
----------

``hce`` kept release 1.2's figures or improved them. ``hce_c8`` got a
different tree from the same flow, and five of its figures moved by more than
2%: the spread (73.1 ps against 48.5 ps, behind the contexts unit's context 6
local gate, now tapped from a leaf 60 um away), the port skew (26.0 ps, within
the 50 ps bar and release 1.2's 40 ps target), the hold cells (831, with 69 of
them from the ECO stage's larger margin), the SLVT share (2.29%, above
release 1.1's 1.88%, so release 1.2's target of no higher is missed) and the
clock skew that the sign-off reports (70 ps against 45 ps). The SLVT cells
came from the flow's repair after global routing, which sizes every cell
together even where setup meets its margin. The run record gives each figure
by stage.

What stays open
---------------

* Clock network power is 3.2% (``hce``) and 6.3% (``hce_c8``) below release
  1.1's, against release 1.2's target of 20%.
* The spread is above 60 ps in both products (71.3 and 73.1 ps).
* ``hce_c8``'s SLVT share is above release 1.1's.
* ``hce``'s setup slack is 10.6 ps below release 1.1's, by the power
  recovery, on the path from ``eg0_tready`` into egress 0's credits.
* Hold at sign-off stays within 2 ps of zero (+1.6 and +2.0 ps, into SRAM
  write data), though the ECO stage's own extraction reads +7.0 ps.
* The speed grade ``hce_1g2`` is prepared, not laid out or released (design
  status, section Speed grade hce_1g2).
* Release 1.2's other open items hold (design status, section Open items).
