Clock tree skew limit
=====================

After the grid change of run 13 the clock tree came out longer (latency 417 ps
and skew 136 ps at SS in sign-off, against 382 ps and 98 ps in run 11), and
setup slack fell to +28.5 ps with hold at +6.1 ps. The tree builder's own
report of run 15 gave the reason for its choices:

::

   [INFO CTS-0911] The tree is balanced: 63 ps are kept back for what cells, legalizing and
   routing may add to a tree with skew on purpose (they mostly add less), which takes up the
   limit of 30 ps. A limit of about 74 ps leaves room.
   [INFO CTS-0102]  Path depth 8 - 11
   [INFO CTS-0901]  Latency 439.3 - 516.8 ps, skew 77.5 ps, largest slew at a register 44.7 ps

With ``-max_skew 30`` the builder had no room left for its own balancing. We
built the tree again on the placement of run 15 with ``-max_skew 74``, the
builder's estimate, and nothing else changed. At the tree the paths were 8 to
10 levels deep with a latency of 414.8 to 494.7 ps. At global route the setup
slack was +26.4 ps against +7.9 ps, and in the ECO stage on extracted
parasitics +41.2 ps against +27.3 ps, with hold at +11.2 ps against +5.4 ps.
The limit went into flow/config.mk (bafd20c).

Run 16 is ``make signoff SIGNOFF_RECORD=--record`` and ``make handoff`` from a
fresh clone of that commit, 31 minutes in all. The sign-off command gave
SIGNOFF PASS with 28 checks passed, and the 11 own checks passed.

::

   PASS  lvs          7 of 7 items passed, 341 s
   PASS  electrical   13 of 13 items passed, 357 s
   PASS  slack        36 of 36 items passed, 360 s
   PASS  ir           2 of 2 items passed, 1096 s
   PASS  routing      6 of 6 items passed, 1109 s
   PASS  gatesim      24 of 24 items passed, 1286 s
   PASS  clocks       10 of 10 items passed, 1462 s
   PASS  mutants      2 of 2 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1561 s
   SIGNOFF PASS hce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-scripts: 11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (b87413c, limit 30 ps)
     - Run 16 (bafd20c, limit 74 ps)
   * - Setup slack, func at SS
     - +28.5 ps
     - +51.0 ps
   * - Hold slack, FF
     - +6.1 ps
     - +9.9 ps
   * - Clock latency, skew (SS)
     - 417 ps, 136 ps
     - 393 ps, 109 ps
   * - Port skew, clock slew
     - 20.1 ps, 31.7 ps
     - 17.3 ps, 35.0 ps
   * - Hold cells
     - 5,149
     - 6,119
   * - Placed cells, cell area
     - 74,146, 13,381 um2
     - 74,776, 13,434 um2
   * - Signal wire
     - 901,243 um
     - 864,409 um
   * - Static drop, VDD and VSS
     - 1.27%, 0.92%
     - 1.20%, 1.00%
   * - Power (workload, TT)
     - 118.4 mW
     - 117.6 mW
   * - SLVT share of standard cells (own check)
     - 2.7%
     - 2.1%

The shorter tree costs about 970 more hold cells, since the registers'
arrivals are still spread over 151 ps by the timer (CTS-0928). The builder
also reports that the clock reaches a clock gate 243 ps before the last
register (CTS-0927). The spread has not been taken apart further.
