Layout runs
===========

One row for each layout run that decided something, newest last. Slack is
setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps
setup uncertainty and ideal clocks unless the stage says otherwise. The records
beside this file give the cause and the fix of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 994bea1 (uncommitted flow edits)
     - synthesis to database
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_trial_placement.rst
   * - 2
     - 994bea1 (uncommitted flow edits)
     - global placement
     - -847
     - -29,109
     - not run
     - 0.099 (placement)
     - not run
     - 12,520
     - r01_trial_placement.rst
   * - 3
     - 994bea1
     - global placement
     - +73
     - 0
     - not run
     - 0.099 (placement)
     - not run
     - 12,520
     - r01_trial_placement.rst
   * - 4
     - a850b29 (uncommitted flow edits)
     - clock tree
     - +0
     - 0
     - -207
     - not run
     - not run
     - 
     - r02_first_route.rst
   * - 5
     - a850b29 (uncommitted flow edits)
     - clock tree
     - +4
     - 0
     - +1
     - not run
     - not run
     - 
     - r02_first_route.rst
   * - 6
     - a850b29 (uncommitted flow edits)
     - global route (stopped)
     - +21 (tree)
     - 0
     - +10 (tree)
     - not run
     - not run
     - 
     - r02_first_route.rst
   * - 7
     - a850b29 (uncommitted flow edits)
     - GDS (ECO found nothing to do)
     - +32 (extracted)
     - 0
     - +4 (extracted)
     - 0 (543 over the adjusted capacity)
     - 0
     - 14,198
     - r02_first_route.rst
   * - 8
     - fe6d6c2 (uncommitted flow edits)
     - GDS (ECO found nothing to do)
     - +38 (extracted)
     - 0
     - +3.5 (extracted)
     - 0 (1,253 over the adjusted capacity)
     - 0
     - 13,519
     - r03_scan_order.rst
   * - 9
     - fe6d6c2 (uncommitted flow edits)
     - GDS, trial of the strap offset in build/route-grid
     - +47 (extracted)
     - 0
     - +8 (extracted)
     - 0 (589 over the adjusted capacity)
     - 0
     - 13,658
     - r04_grid_offset.rst
   * - 10
     - fe6d6c2 (uncommitted flow edits)
     - GDS (ECO found nothing to do)
     - +47 (extracted)
     - 0
     - +8 (extracted)
     - 0 (589 over the adjusted capacity)
     - 0
     - 13,658
     - r04_grid_offset.rst
   * - 11
     - 455e93c
     - GDS and the whole sign-off (``make signoff``)
     - +58.6 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0
     - 13,460
     - r05_first_signoff.rst
   * - 12
     - 9a165e7
     - GDS, sign-off of structure, crossings, equiv and rtl only
     - +47 (extracted)
     - 0
     - +8 (extracted)
     - 0
     - 0
     - not recorded
     - r05_first_signoff.rst
   * - 13
     - 9173b58
     - GDS and the whole sign-off from a clean clone (FAIL on a stale pending row only)
     - +28.5 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 13,381
     - r06_soc_straps.rst
   * - 14
     - acab1c8
     - GDS and the whole sign-off from a clean clone (PASS)
     - +28.5 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 13,381
     - r06_soc_straps.rst
   * - 15
     - b87413c
     - GDS, the whole sign-off (PASS) and every own check, from a clean clone
     - +28.5 (sign-off, SS)
     - 0
     - +6.1 (sign-off, FF)
     - 0
     - 0
     - 13,381
     - r06_soc_straps.rst
   * - 16
     - bafd20c
     - GDS, the whole sign-off (PASS) and every own check, from a clean clone
     - +51.0 (sign-off, SS)
     - 0
     - +9.9 (sign-off, FF)
     - 0
     - 0
     - 13,434
     - r07_tree_skew_limit.rst
   * - Tree attempts
     - uncommitted, on the netlist of run 16
     - GDS through the ECO stage, eight variants of the clock tree steps
     - +32.0 to +53.6 (ECO stage, SS)
     - 0
     - +0.5 to +12.0 (ECO stage, FF)
     - 0
     - 
     - 
     - r08_clock_tree_causes.rst
   * - 17
     - 349bc84
     - GDS and the whole sign-off (PASS) from a clean clone, own checks 10 of 11
       (scan trace fault in the check, fixed in faa38b3)
     - +71.6 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 13,173
     - r08_clock_tree_causes.rst
   * - 18
     - 1db140e (release 1.0)
     - GDS, the whole sign-off (PASS, 28 checks), every own check, hand-off and
       release checks, and the release bars, from a clean clone
     - +71.6 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 13,173
     - r09_release_1.0.rst
   * - 19
     - 37566c3 (release 1.0.1)
     - GDS, the whole sign-off (PASS, 28 checks), every own check, the new
       hand-off views and release checks, and the release bars, from a clean
       clone; layout equal to run 18
     - +71.6 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0
     - 0
     - 13,173
     - r10_release_1.0.1.rst
   * - 20
     - afd2fb1 (hce_c8)
     - GDS of the derivative and its first whole sign-off (OPEN, 23 checks
       passed), own checks 11 of 11, in the working tree
     - +76.0 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - 567 at global route (305 in the layout of run 19)
     - 0
     - 14,442
     - r11_hce_c8_first_signoff.rst
   * - 21
     - afd2fb1 (hce)
     - GDS and the whole sign-off of release 1.0 from a clean clone after the
       derivative's changes (PASS, 29 checks with the record), own checks 11
       of 11; layout equal to run 18
     - +71.6 (sign-off, SS)
     - 0
     - +11.4 (sign-off, FF)
     - as run 19
     - 0
     - 13,173
     - r11_hce_c8_first_signoff.rst
   * - 22
     - fc0916b (hce_c8)
     - the derivative's GDS and whole sign-off from a clean clone (OPEN, 23
       checks passed, the same figures as run 20), own checks 11 of 11;
       layout equal to run 20
     - +76.0 (sign-off, SS)
     - 0
     - +9.2 (sign-off, FF)
     - as run 20
     - 0
     - 14,442
     - r11_hce_c8_first_signoff.rst
   * - 23
     - c25812e, hand-off and release bars at d03b5be (hce)
     - release 1.1: GDS and the whole sign-off from a clean clone (PASS, 28
       checks; release bars at d03b5be PASS, 29 checks), own checks 13 of
       13, release checks 9 of 9
     - +64.5 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 496 at global route (305 in run 19)
     - 0
     - 13,743
     - r12_release_1.1.rst
   * - 24
     - 2a1b25a (hce_c8)
     - the derivative from release 1.1's RTL: GDS and the whole sign-off from
       a clean clone (FAIL on one item, port skew 51.0 ps at SS against 50),
       own checks 13 of 13
     - +27.9 (sign-off, SS)
     - 0
     - +7.3 (sign-off, SS)
     - see the record
     - 0
     - 15,553
     - r13_hce_c8_release_1.1.rst
   * - 25
     - 816d2b3, records committed as 572e2f3 in the clone (hce_c8 and hce)
     - both products from one clean clone: GDS and the whole sign-off of
       each (PASS, 28 checks each), own checks 13 of 13 and release checks 9
       of 9 each, release bars PASS with 29 checks each; hce's layout equal to run 23's
     - +43.4 (hce_c8), +64.5 (hce) (sign-off, SS)
     - 0
     - +10.3 (hce_c8), +9.5 (hce) (sign-off, FF)
     - 730 (hce_c8), 496 (hce) at global route
     - 0
     - 15,432 (hce_c8), 13,743 (hce)
     - r14_release_hce_c8.rst
   * - 26
     - 7806e98 (uncommitted flow edits)
     - both products to GDS, first attempt of release 1.2 (smaller tree
       cells, hold guard band of 3 ps, scan leaf runs by arrival)
     - +47.2 (hce_c8), +47.3 (hce) (ECO stage, SS)
     - 0
     - +9.2, +2.1 (ECO stage)
     - 2,141 (hce_c8), 843 (hce) at global route
     - not run
     - 15,216 (hce_c8), 13,624 (hce) (estimate at global route)
     - r15_release_1.2.rst
   * - 27
     - 7806e98 (uncommitted flow edits)
     - both products to GDS, judged on global routes after the tree, no hold
       padding
     - +37.7 (hce_c8), +41.6 (hce) (ECO stage, SS)
     - 0
     - +2.5, +2.4 (ECO stage)
     - 2,175 (hce_c8), 1,186 (hce)
     - not run
     - 15,110 (hce_c8), 13,513 (hce) (estimate at global route)
     - r15_release_1.2.rst
   * - 28
     - the flow files of 3a20559, before the commit
     - both products to GDS, clock gates split by cluster
     - +52.4 (hce_c8), +70.5 (hce) (ECO stage, SS)
     - 0
     - +2.6, +2.8 (ECO stage)
     - 2,459 (hce_c8), 854 (hce)
     - not run
     - 15,302 (hce_c8), 13,530 (hce) (estimate at global route)
     - r15_release_1.2.rst
   * - 29
     - the flow files of 3a20559 with another tree cell list
     - both products to GDS, BUFx12 root and 55 ps leaf slew
     - +44.0 (hce_c8), +47.3 (hce) (ECO stage, SS)
     - 0
     - +2.3, +2.1 (ECO stage)
     - 2,322 (hce_c8), 569 (hce)
     - not run
     - 15,163 (hce_c8), 13,452 (hce) (estimate at global route)
     - r15_release_1.2.rst
   * - 30
     - c9f14f6 (clean clone)
     - hce_c8's whole sign-off (PASS, 28 checks), stopped: SLVT share 2.21%
       above release 1.1's, reset row of the views 5.7 ps off
     - +65.2 (hce_c8) (sign-off, SS)
     - 0
     - +0.9 (sign-off, FF)
     - 2,459 (hce_c8)
     - 0
     - 15,302 (hce_c8)
     - r15_release_1.2.rst
   * - 31
     - 816a1de (clean clone), records committed as 8d307fe in the clone
     - both products from one clean clone: the whole sign-off of each (PASS,
       28 checks each), release checks 8 of 9 each (the views' reset row),
       release bars PASS with 29 checks each
     - +57.9 (hce_c8), +51.9 (hce) (sign-off, SS)
     - 0
     - +0.8 (hce_c8), +2.5 (hce) (sign-off, FF)
     - 2,459 (hce_c8), 854 (hce) at global route
     - 0
     - 15,176 (hce_c8), 13,446 (hce)
     - r15_release_1.2.rst
   * - 32
     - 67a0ed0 on run 31's placed database
     - placement of ``hce`` timed at 833 ps (and at 1,000 ps), then a plain
       setup repair of a copy
     - -112.2 (placement, 833 ps), -0.5 after the repair
     - -2,841.8
     - not run
     - not run
     - not run
     - 13,067 (placement), 13,041 after the repair
     - r16_speed_grade_scale.rst
   * - 33
     - 67a0ed0 on ``hce_1g2``'s own placed database (sha256 a0bcff2b...)
     - placement of ``hce_1g2``, synthesized and placed at 833 ps, timed at
       833 ps, then a plain setup repair of a copy
     - -13.6 (placement, 833 ps), +14.4 after the repair
     - -39.8
     - not run
     - not run
     - not run
     - 13,066 (placement), 13,076 after the repair
     - r16_speed_grade_scale.rst
   * - 34
     - working tree of 70e4b51 with the clock tree change of 1c4d149 and
       release 1.2's ECO stage
     - both products laid out with the clock pin buffer; the sign-off's
       timing alone: hold missed at FF into SRAM write data
     - +52.0 (hce_c8), +56.4 (hce) (sign-off, SS)
     - 0
     - -1.9 (hce_c8), -11.4 (hce) (sign-off, FF)
     - not read
     - not run
     - not read
     - r17_release_1.2.1.rst
   * - 35
     - working tree of 70e4b51 with the flow of 1c4d149 (two comments aside)
     - both products laid out again with the changed ECO stage; the sign-off's
       timing, hand-off views, handoff-check and handoff-compare (reset row
       +0.1 ps in both)
     - +54.0 (hce_c8), +53.9 (hce) (sign-off, SS)
     - 0
     - +2.0 (hce_c8), +1.6 (hce) (sign-off, FF)
     - not read
     - not run
     - 15,080 (hce_c8), 13,450 (hce)
     - r17_release_1.2.1.rst
   * - 36
     - 1c4d149 (clean clone), records committed as 9f34537 in the clone
     - both products from one clean clone: the whole sign-off of each (PASS,
       28 checks each), release checks 9 of 9 each, release bars
       PASS with 29 checks each
     - +54.0 (hce_c8), +53.9 (hce) (sign-off, SS)
     - 0
     - +2.0 (hce_c8), +1.6 (hce) (sign-off, FF)
     - 1,682 (hce_c8), 889 (hce) at global route
     - 0
     - 15,080 (hce_c8), 13,450 (hce)
     - r17_release_1.2.1.rst
   * - 37
     - working tree of 807116e with a3b42ad's flow (barred list before the
       floorplan repair, repair after global routing on failing paths alone)
     - all three products to the ECO stage; ``hce_1g2`` misses 833 ps at the
       ready inputs (output gate enable, count and credits)
     - -16.5 (hce_1g2 at 833 ps), +44.5 (hce_c8), +20.5 (hce)
     - -84.5 (hce_1g2)
     - +7.8 (hce_1g2), +6.4 (hce_c8), +6.1 (hce)
     - 1,698 (hce_1g2), 2,327 (hce_c8), 665 (hce) at global route
     - 0
     - not read
     - r18_release_1.3_closure.rst
   * - 38
     - working tree of 425af29 (skid stage at the ready inputs)
     - all three products to the ECO stage; ``hce_1g2`` routes at +23.8 ps
       and its ECO hold repair takes setup to +1.8 ps
     - +1.8 (hce_1g2 at 833 ps), +43.5 (hce_c8), +41.9 (hce)
     - 0
     - +8.1 (hce_1g2), +6.2 (hce_c8), +7.9 (hce)
     - 900 (hce_1g2), 2,176 (hce_c8), 368 (hce) at global route
     - 0
     - not read
     - r18_release_1.3_closure.rst
   * - 39
     - 6d64854 (hold margin 12 ps, hold repair keeps 20 ps of setup)
     - all three products to the ECO stage, the sign-off's timing of
       ``hce_1g2`` (36 of 36 slack items, port skew 30.2 ps at SS)
     - +23.8 (hce_1g2 at 833 ps, sign-off), +44.2 (hce_c8), +46.0 (hce)
     - 0
     - +6.7 (hce_1g2, sign-off), +12.1 (hce_c8), +12.1 (hce)
     - 890 (hce_1g2), 2,497 (hce_c8), 413 (hce) at global route
     - 0
     - not read
     - r18_release_1.3_closure.rst
   * - 40
     - 0e6b6dd (ECO hold margin 12 ps at SRAM inputs, 6 ps elsewhere)
     - all three products through ``make signoff`` and ``make handoff
       release-checks`` on the working build: SIGNOFF PASS with 29 checks
       (``hce_c8``, ``hce``), 28 of 29 for ``hce_1g2`` (no record row yet),
       release checks 9 of 9 each
     - +28.2 (hce_1g2 at 833 ps), +52.3 (hce_c8), +55.1 (hce) (sign-off, SS)
     - 0
     - +4.1 (hce_1g2), +5.1 (hce_c8), +3.9 (hce) (sign-off, FF)
     - 890 (hce_1g2), 2,497 (hce_c8), 413 (hce) at global route
     - 0
     - 13,729 (hce_1g2), 15,263 (hce_c8), 13,634 (hce)
     - r18_release_1.3_closure.rst
   * - 41
     - bc5bbd8 (clean clone), records committed as 2d0fa4f in the clone
     - all three products from one clean clone, the same layouts as run 40:
       the whole sign-off of each (PASS, 28 checks each), release checks 9 of
       9 each, release bars PASS with 29 checks each
     - +28.2 (hce_1g2 at 833 ps), +52.3 (hce_c8), +55.1 (hce) (sign-off, SS)
     - 0
     - +4.1 (hce_1g2), +5.1 (hce_c8), +3.9 (hce) (sign-off, FF)
     - 890 (hce_1g2), 2,497 (hce_c8), 413 (hce) at global route
     - 0
     - 13,729 (hce_1g2), 15,263 (hce_c8), 13,634 (hce)
     - r19_release_1.3.rst
   * - 42
     - 766c2b7 (clean clone), records committed afterwards; release bars at
       6c63def
     - all three products with the mended RTL, laid out anew: the whole
       sign-off of each (PASS, 28 checks each), release checks 9 of 9 each,
       release bars PASS with 29 checks each
     - +60.1 (hce), +35.3 (hce_c8), +29.3 (hce_1g2 at 833 ps) (sign-off, SS)
     - 0
     - +5.4 (hce), +4.6 (hce_c8), +2.2 (hce_1g2) (sign-off, FF)
     - 1,088 (hce), 3,100 (hce_c8), 935 (hce_1g2) at global route
     - 0
     - 13,683 (hce), 15,434 (hce_c8), 13,908 (hce_1g2)
     - r20_release_1.3.1.rst
   * - 43
     - 7662515 (clean clone), records committed in main as 79b0da4
     - all three products with the mended port choice, laid out anew:
       ``hce`` release bars PASS with 29 checks; ``hce_c8``'s release run
       passed 28 checks and failed the record check (setup slack moved by
       20.3 ps), its repeat not finished; ``hce_1g2`` PASS with 28 checks,
       release bars not run; own checks 16 of 16 and release checks 9 of 9
       each
     - +53.7 (hce), +55.5 (hce_c8), +19.1 (hce_1g2 at 833 ps) (sign-off, SS)
     - 0
     - +3.5 (hce), +5.1 (hce_c8), +4.4 (hce_1g2) (sign-off, FF)
     - 587 (hce), 2,263 (hce_c8), 1,049 (hce_1g2) at global route
     - 0
     - 13,691 (hce), 15,314 (hce_c8), 13,765 (hce_1g2)
     - r22_port_choice.rst
   * - 44
     - 90efaca (clean clone); no input of the layout changed after 7662515
     - the same layouts as run 43 (equal GDS digests): ``hce_c8`` and
       ``hce_1g2`` release bars PASS with 29 checks; own checks 17 of 17 and
       release checks 9 of 9 for all three; ``hce`` read by a partial
       sign-off run for the integration notes
     - +53.7 (hce), +55.5 (hce_c8), +19.1 (hce_1g2 at 833 ps) (sign-off, SS)
     - 0
     - +3.5 (hce), +5.1 (hce_c8), +4.4 (hce_1g2) (sign-off, FF)
     - as run 43
     - 0
     - 13,691 (hce), 15,314 (hce_c8), 13,765 (hce_1g2)
     - r22_port_choice.rst

runs/r21_throughput_rules.rst records runs of the rate probe on the RTL,
which lays out nothing and has no row above: the Throughput rules and a
dropped frame's context, measured after release 1.3.1.
