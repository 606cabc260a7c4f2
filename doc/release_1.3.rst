Release 1.3
===========

Release 1.3 closes the speed grade ``hce_1g2`` (``hce`` at six contexts and
833 ps, in ``hce``'s outline, pin order, macros and grid) on its routed layout
and releases it beside ``hce`` and ``hce_c8``, which are laid out and signed
off again from the same flow and RTL. All three products gain a skid stage at
the ready inputs ``eg0_tready``, ``eg1_tready`` and ``desc_ready``. The flow
keeps the platform's barred cells out of every netlist, limits the repair
after global routing to failing paths, and sets the ECO stage's hold margins
from the measured gap to the sign-off's extraction. The outlines, pin order,
port budgets, macros and grid are unchanged. The release run is run 41
(runs/r19_release_1.3.rst), from one clean clone of commit bc5bbd8 with the
locked files beside it.

What changed
------------

* Skid stage (design plan, Release 1.3). Each egress port holds a skid
  register behind its output registers, and its FIFO pops whenever the skid
  register is free, so pop, count, credits and the read pointer follow
  registers. ``tready`` only selects load or hold at the output registers and
  updates ``tvalid``. The descriptor queue's head register opens on the spare
  entry or a push, and ``desc_ready`` selects load or hold. A beat that finds
  the output registers empty goes straight into them, so the idle latency
  of a two-beat frame (26 or 27 cycles in ``hce`` and ``hce_1g2``, 27 or 28
  in ``hce_c8``) and the lookup
  figure of 8 cycles are unchanged. The locked bench passes unchanged in all
  three products, and ``make test-skid-stage`` shows it failing copies of the
  RTL that read a registered ``tready`` or a registered ``desc_ready``.
* Barred cells. The platform's barred list now applies before the floorplan
  stage's setup repair, which in release 1.2.1 had left 4,665 cells of barred
  fractional sizes in ``hce``'s placed netlist. ``make barred-cells`` counts
  them by master in the placed and final netlists, in ``make
  signoff-scripts`` and, on the placed netlist of each product, in CI.
* The setup repair after global routing changes only the cells of failing
  paths. In release 1.2.1 it sized every cell of ``hce_c8`` while setup met
  its margin.
* The ECO stage repairs hold to 12 ps at SRAM inputs and to 6 ps elsewhere,
  from ``make hold-gap`` (runs/hold_gap_run36.rst): the sign-off's extraction
  read SRAM inputs up to 10.9 ps and registers up to 4.2 ps worse than the
  ECO stage's, and its timer up to 1.0 ps worse. No hold repair takes setup
  below the 20 ps margin, and a second round runs where routing leaves an end
  under its margin.

Figures
-------

Figures are from run 41 and release 1.2.1's from run 36. Spread and hold
cells come from the project's clock tables on the sign-off's extraction,
power from the sign-off's power run broken down by ``make power-breakdown``
(runs/breakdown_release_1.3_NAME.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` 1.2.1
     - ``hce`` 1.3
     - ``hce_c8`` 1.2.1
     - ``hce_c8`` 1.3
     - ``hce_1g2`` 1.3
   * - Clock period
     - 1,000 ps
     - 1,000 ps
     - 1,000 ps
     - 1,000 ps
     - 833 ps
   * - Sign-off, release bars
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
   * - Release checks
     - 9 of 9
     - 9 of 9
     - 9 of 9
     - 9 of 9
     - 9 of 9
   * - Largest interface that the views read better than the flat block
     - 0.8 ps
     - 1.1 ps
     - 2.8 ps
     - 2.6 ps
     - 0.5 ps
   * - Clock pin capacitance in the views at SS, TT, FF
     - 2.34, 2.50, 2.76 fF
     - 2.34, 2.50, 2.76 fF
     - 2.33, 2.50, 2.75 fF
     - 2.33, 2.50, 2.76 fF
     - 2.34, 2.50, 2.76 fF
   * - Setup slack, func, SS
     - +53.9 ps
     - +55.1 ps
     - +54.0 ps
     - +52.3 ps
     - +28.2 ps
   * - Hold slack, FF
     - +1.6 ps
     - +3.9 ps
     - +2.0 ps
     - +5.1 ps
     - +4.1 ps
   * - Port skew at SS, TT, FF
     - 15.4, 10.6, 8.9 ps
     - 36.6, 28.4, 24.1 ps
     - 26.0, 19.4, 17.0 ps
     - 26.7, 19.2, 15.3 ps
     - 29.8, 25.7, 23.8 ps
   * - Register arrivals at SS, spread
     - 71.3 ps
     - 90.7 ps
     - 73.1 ps
     - 67.2 ps
     - 69.4 ps
   * - Hold cells, all RVT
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
   * - Barred cells in the placed and final netlists
     - 4,665 placed
     - none
     - not counted
     - none
     - none
   * - Clock network power, TT, workload
     - 5.248 mW
     - 5.425 mW
     - 5.309 mW
     - 5.380 mW
     - 6.660 mW
   * - Standard-cell power
     - 24.021 mW
     - 24.713 mW
     - 22.496 mW
     - 23.108 mW
     - 30.108 mW
   * - Power, TT, workload
     - 117.8 mW
     - 118.5 mW
     - 131.9 mW
     - 132.5 mW
     - 142.2 mW
   * - Standard-cell area
     - 13,450 um2
     - 13,634 um2
     - 15,080 um2
     - 15,263 um2
     - 13,729 um2
   * - Static drop, VDD and VSS
     - 1.20%, 0.97%
     - 1.20%, 0.92%
     - 1.07%, 0.92%
     - 1.07%, 0.92%
     - 1.43%, 1.15%
   * - Scan shift at 100 MHz, 16 chains, slack
     - not read
     - +399.1 ps
     - not read
     - +403.8 ps
     - +400.7 ps

``hce_1g2``'s figure of 142.2 mW holds 112.1 mW of macro power, at the
requirements' 3.6 and 6.0 mW a macro. The lookup takes 8 cycles at the
converter on every final netlist, the bench's runs pass with no excess
ingress stall, scan shift passes through 16 chains, DRC and LVS are clean,
and signals stay on M1 to M7 in every product. The hand-off views of each
product (GDS, LEF, Liberty at SS, TT and FF for operation and scan shift,
netlist, SPEF and the constraints of both modes) carry the product's name;
``hce_1g2``'s stand-alone constraints are at 833 ps (integration notes,
section Speed grade hce_1g2).

What moved
----------

The skid stage adds 294 registers to every product, and the power of the
standard cells rose with them by more than 2%: in ``hce_c8`` by 2.7% (22.496
to 23.108 mW, of which registers 0.343 mW, combinational logic 0.192 mW and
the clock network 0.071 mW) and in ``hce`` by 2.9% (24.021 to 24.713 mW, of
which registers 0.438 mW, the clock network 0.177 mW and hold cells
0.049 mW). The products' power with the macros moved by less than 1%.
In ``hce_c8`` the setup slack fell 1.7 ps to +52.3 ps, above the 50 ps from
which the ECO stage's power recovery gives slack back, and the port skew at
SS rose 0.7 ps to 26.7 ps. Its other figures stay within 2% of release 1.2.1
or are better. ``hce`` moved further:

* Hold cells rose from 609 to 1,101. With the barred fractional cells gone,
  short paths are faster, and the skid stage's output registers take their
  load select straight from a pin that has no input delay for hold. The
  tree stage placed 937 and the ECO stage 164.
* The register arrivals spread over 90.7 ps (71.3 ps), and the port skew at
  SS is 36.6 ps (15.4 ps), within the sign-off's 50 ps. The latest registers
  sit behind one part of buffer 1's input gate, which the gate split leaves
  whole.
* The SLVT share rose from 0.89% to 1.49%, far below the limit of 25%.
* Clock network power rose 3.4%: the skid stage adds 294 registers behind
  two new clock gates, and the tree 74 buffers.

``hce_c8``'s mean register clock arrival at SS rose from 391.1 to 410.8 ps
with its new tree (integration notes, section Derivative hce_c8); a top that
balances its clock against the block takes the new figure from the hand-off
constraints. The closure record (runs/r18_release_1.3_closure.rst) gives each
move by stage.

What stays open
---------------

* Clock network power is 0.1% above (``hce``) and 5.0% below (``hce_c8``)
  release 1.1's, against release 1.2's target of 20% below.
* The register arrivals spread over more than 60 ps in every product (90.7,
  67.2 and 69.4 ps).
* ``hce_c8``'s SLVT share of 2.09% is above release 1.1's 1.88%.
* ``hce``'s setup slack is 9.4 ps below release 1.1's; the ECO stage's
  power recovery gives back slack above 50 ps.
* ``hce``'s hold cells and spread regressed against release 1.2.1, as above.
* The ECO stage's extraction reads 8% more wire capacitance than the
  sign-off's, from the same rules by another engine, and the SRAM clock nets
  on M7 up to 28% less, so hold at SRAM inputs reads up to 14 ps worse at
  sign-off. The ECO stage's margins cover it (runs/r19_release_1.3.rst).
* Release 1.2.1's other open items hold (design status, section Open items).
