Release 1.0.1
=============

Release 1.0.1 hands chip integration new timing views and hand-off
constraints for the engine of release 1.0. The layout, the RTL, the outline
and the pin order are those of release 1.0. The release commit is 37566c3 and
its release run is run 19 (runs/r10_release_1.0.1.rst).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.0.1
   * - Liberty views in operation (hce_slow.lib, hce_typical.lib,
       hce_fast.lib)
     - Written without on-chip variation, so setup and hold arcs at the inputs
       carried none
     - Written with the block's derates, 5% on cells and nets and 10% on the
       SRAMs (constraints/hce_views.sdc)
   * - Liberty views in scan shift
     - None
     - hce_shift_slow.lib, hce_shift_typical.lib, hce_shift_fast.lib, cell
       ``hce`` (constraints/hce_views_shift.sdc)
   * - Port budgets in hce_func.sdc and hce_shift.sdc
     - Counted from the plain mean clock arrival (385.8 ps at SS)
     - Counted from the reference register's late arrival for ``-max`` and
       early arrival for ``-min``, as the block's own constraints do (417.6
       and 353.9 ps at SS, 228.3 and 196.7 ps at FF)
   * - ``rst_n`` bound at the top
     - 500 ps, which the views' arc lengthened by the tree's insertion
     - 500 ps less the early insertion to the synchronizer (146.9 ps at SS,
       242.0 ps at TT, 296.4 ps at FF)
   * - ``make handoff-check``
     - Operation only, unconstrained paths fail
     - Operation and scan shift at SS, TT and FF; unconstrained paths and
       negative slack fail, ``rst_n`` included
   * - ``make handoff-compare``
     - Table only
     - Fails where a view reads better than the flat block by more than
       5 ps; a reset row

Boundary table
--------------

The worst boundary slack of the views at a top level against the flat
block's own sign-off, per interface, view less flat (run 19):

.. include:: integration_boundary.rst

No row reads more than 2.7 ps better than the flat block. Outputs read 5 to
11 ps worse at setup, from the two extractions (doc/integration.rst, Timing
at the top). With release 1.0's views, test-handoff-compare reads inputs up to
32.3 ps better, and release 1.0's reset bound 354.9 ps better, and fails on
both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Sign-off verdict (run 19)
     - SIGNOFF PASS, 28 checks passed; release bars: SIGNOFF PASS with 29
       checks, the record included
   * - Own checks (run 19)
     - 11 of 11, and 8 of 8 release checks
   * - Layout against release 1.0 (run 18)
     - Synthesized and final netlist, final DEF and SPEF equal by SHA-256;
       merged GDS equal without its time stamps
   * - Setup slack at SS, hold slack at FF
     - +71.6 ps, +11.4 ps, as in release 1.0

Every other figure is that of release 1.0 (doc/release_1.0.rst).

Open items
----------

- The views' delay arcs to the outputs are nominal and take the top's
  derate; a top with other derates must give the ``hce`` cell 5% on them.
- Outputs read 5 to 11 ps worse at setup at the top than in the flat
  sign-off, and inputs up to 8 ps worse, from the extractions.
- The hand-off constraints choose their reference register on the flow's
  extraction; its arrivals lie within 1.2 ps of those of the sign-off's
  register.
- Scan shift is read at the top against the hand-off budgets, not compared
  with the flat block's shift timing.
- The open items of release 1.0 stand: the spread of clock arrivals, the
  mutant proof in operation only, the lookup latency at its limit, the DRC
  sample of 112 windows, the drop with every M9 strap fed, one open stream
  per pipe at six contexts, and the egress condition.
