Release 1.2.1: the clock pin of the hand-off views
==================================================

Release 1.2 signed off both products, but ``make handoff-compare`` failed on
the reset row: the views read the ``rst_n`` bound 5.5 ps (``hce_c8``) and
8.7 ps (``hce``) better than the flat block, against 5 ps allowed. The tree
builder had put its root buffer 78 and 92 um from the clock pin, so the pin
drove that wire (10.0 and 13.6 fF), and the views' arc from ``clk``,
tabulated over the pin's transition, no longer matched the insertion measured
on the flat block. Release 1.2.1 puts a buffer of the root cell at the pin and
builds the tree from its output (design plan, Release 1.2.1: the clock pin of
the hand-off views). Runs 34 and 35 are the attempts, judged on the sign-off's
timing and the hand-off comparison, and run 36 is the release run from one
clean checkout. The RTL of ``hce`` and the synthesized netlists are release
1.2's.

The pin buffer
--------------

Before the tree, cts_prepare.tcl moves every load of the clock port's net to
a new net ``clk_pin`` and drives it from ``clk_pin_buffer``, a
BUFx16f_ASAP7_75t_R (the root cell of the tree builder's settings), placed at
the core edge next to the pin, legalized, fixed and kept from resizing. The
builder then treats ``clk`` as the clock's root and still puts a root buffer
of its own on it, ``clkbuf_0_clk``, at the centre of its one load, 0.3 um
from the pin buffer. The first trial kept it (two BUFx16f in series at the
pin). Since release 1.2.1, cts_finish.tcl takes it out and joins the port to
the pin buffer again, and reports the pin's load on global routes:

::

   clock: clkbuf_0_clk (BUFx16f_ASAP7_75t_R) taken out between the clock port and clk_pin_buffer
   clock: pin load 1.86 fF, clk_pin_buffer at 2.16 3.51 um drives clkbuf_0_clk_pin (BUFx16f_ASAP7_75t_R) at 63.23 36.72 um, 94.3 um away
   clock: reset register u_hce.u_reset_sync.sync[0]$_DFF_P_/CLK, early insertion 214.3 ps

(``hce_c8``; ``hce``: 1.87 fF, the pin buffer 2.8 um from the pin, the tree
root 176.4 um from it, early insertion 197.2 ps.)

Run 34: hold into SRAM write data
---------------------------------

Run 34 laid both products out with the pin buffer and release 1.2's ECO stage
and ran the sign-off's timing alone on them (``--only timing``). The views'
pin load was as intended, but both missed hold at FF:

::

   fail hold/func/FF: -0.011363 ns (at least 0), u_front.u_lookup.g_bank[4].u_bank.write_entry_held[20]$_DFF_P_/QN to u_front.u_lookup.g_bank[4].u_bank.u_sram.u_macro/wd_in[20]; 4 of 46616 endpoints miss
   fail hold/func/FF: -0.001881 ns (at least 0), u_hce.u_drain.gen_buffer[7].u_buffer.data_q[1]$_DFF_P_/QN to u_hce.u_drain.gen_buffer[7].u_buffer.u_sram.u_macro/wd_in[1]; 4 of 50940 endpoints miss

In ``hce`` the ECO stage's hold repair had left bank 4's write data at
+5.2 ps, and the slew repair after it then resized the new hold cell into a
BUFx2_ASAP7_75t_SL (``hold10376``), so the path read -6.0 ps on the stage's
own extraction and -11.4 ps at sign-off. The final layout held four SLVT hold
buffers in ``hce`` and five in ``hce_c8``, where release 1.2 had none. In
``hce_c8`` the stage's extraction read its worst hold at +4.6 ps, and the
sign-off's read buffer 7's write data 6.5 ps worse.

The ECO stage was changed for both products. It mends slew before the hold
repair as well as after it, makes the new hold cells RVT and keeps them from
resizing as the tree stage does (one procedure, ``keep_hold_cells``, for
both), repairs hold to 8 ps instead of 5 ps, and repairs once more on the
routed extraction where hold reads under half of that.

Run 35: the check before the release
------------------------------------

Run 35 laid both products out again with the changed ECO stage and ran the
sign-off's timing, the hand-off views, ``handoff-check`` and
``handoff-compare`` on them. The ECO stage ended at +7.0 ps of hold in both
products, with no SLVT hold cell. The sign-off's slack passed 36 of 36 items
in both, and the reset row read +0.1 ps against the flat block in both. Run 36
reproduced run 35's ``hce_c8`` layout exactly (the DEF's SHA-256 is the same,
e7324ad6...).

The release run
---------------

Run 36 built both products from one clean clone of commit 1c4d149 with the
locked files beside it and an empty build folder, in this order:
``make DESIGN=hce_c8 signoff SIGNOFF_RECORD=--record``,
``make DESIGN=hce_c8 handoff release-checks``, ``make signoff
SIGNOFF_RECORD=--record``, ``make handoff release-checks``, runs/signoff.csv
committed in the clone (9f34537), then ``signoff run signoff/hce_c8.toml
--release`` and ``signoff run signoff/hce.toml --release``.

.. list-table::
   :header-rows: 1

   * - Step (run 36)
     - ``hce_c8``
     - ``hce``
   * - ``make signoff SIGNOFF_RECORD=--record``
     - SIGNOFF PASS, 28 checks, own checks 13 of 13 (50.7 min)
     - SIGNOFF PASS, 28 checks, own checks 13 of 13 (39.9 min)
   * - ``make handoff release-checks``
     - 9 of 9
     - 9 of 9
   * - ``signoff run ... --release``
     - SIGNOFF PASS, 29 checks, the record included (45.9 min)
     - SIGNOFF PASS, 29 checks, the record included (36.4 min)

The two GDS digests without time stamps are b23cdf4c... (``hce``) and
795430d9... (``hce_c8``).

The bench of run 36 has the review run's new section for dropped opening
frames. Coverage is 99.77% of lines and 99.2% of branches in both products.
The mutation check catches 29 of 30 and 20 of 20 in ``hce`` and 28 of 30 and
20 of 20 in ``hce_c8``, where releases 1.1 and 1.2 caught 19 of 20 in control
logic. Its table names the review run as the catch of the ``closing[4]``
mutant:

::

   102,control,caught,"test=review,seed=10","rtl/hce_contexts.sv:523: u_hce.u_aggregate.g_pipe[0].u_converter.closing[4] inverted in 'if (release_free) begin', in the logic of u_hce.u_aggregate.u_contexts.closing"

Figures against release 1.2
---------------------------

Release 1.2's figures are from run 31. Spread and hold cells come from the
project's clock tables on the sign-off's extraction, power from the sign-off's
power run broken down by ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hce`` 1.2
     - ``hce`` 1.2.1
     - ``hce_c8`` 1.2
     - ``hce_c8`` 1.2.1
   * - Clock pin load in the views, SS, TT, FF
     - 13.6 fF at SS
     - 2.34, 2.50, 2.76 fF
     - 10.0 fF at SS
     - 2.33, 2.50, 2.75 fF
   * - Reset row of ``make handoff-compare``, view against flat
     - +8.7 ps
     - +0.1 ps
     - +5.5 ps
     - +0.1 ps
   * - Early insertion to the reset synchronizer in the hand-off
       constraints, SS, TT, FF
     - 340.0, 238.9, 181.5 ps
     - 328.0, 237.9, 185.4 ps
     - 348.6, 251.2, 195.3 ps
     - 347.2, 249.9, 194.4 ps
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
   * - Clock latency and skew at SS (sign-off)
     - 395, 67 ps
     - 372, 69 ps
     - 395, 45 ps
     - 391, 70 ps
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
   * - Hold cells (after the tree, in the ECO stage)
     - 672 (663, 15)
     - 609 (569, 40)
     - 703 (686, 17)
     - 831 (762, 69)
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

The RTL and the synthesized netlists are release 1.2's (synthesis of ``hce``
63,310 cells and of ``hce_c8`` 72,339, as in run 31), and so are the placed
databases: both products' 3_place.odb of run 36 equal run 31's byte for byte
(SHA-256 88df39fa... and 608f227b...), so every difference starts at the
tree. The lookup takes 8 cycles
at the converter on both final netlists, the bench's runs pass with no excess
ingress stall, scan shift passes through 16 chains, and DRC and LVS are
clean.

Where a figure moved by more than 2%
------------------------------------

``hce`` stays within 2% of release 1.2 or is better, except for hold
(+1.6 ps against +2.5 ps, a move of 0.9 ps on a figure near zero) and the
hold cells (609, 9% fewer). ``hce_c8`` moved further on five figures:

* Register arrivals spread over 73.1 ps at SS (48.5 ps), above the aim of
  60 ps that release 1.2 met in this product. The latest registers are those
  of the contexts unit's context 6 local gate, 68 at 464.6 ps on average
  (423.1 ps in run 31). The tree now taps that gate's clock pin from a leaf
  buffer 60 um away (4 um in run 31), so the gate's clock comes at 324.5 ps
  instead of 288.9 ps. The builder's clusters and taps differ from run 31's
  because its root now stands behind the pin buffer's 94 um wire.
* Port skew at SS is 26.0 ps (17.1 ps), within the sign-off's 50 ps and the
  40 ps target of release 1.2. The furthest port register is
  ``u_parser1.port_data[93]``, 27.7 ps before the mean on the project's
  tables. Parser 1's port gate is tapped 11 ps earlier than in run 31 (292.7
  against 303.7 ps), while the mean moved 3.5 ps the other way.
* Hold cells rose to 831 (703). The tree stage's repair placed 762 (686),
  and the ECO stage 69 (17), since it now repairs to 8 ps instead of 5 ps.
* The SLVT share is 2.29% (1.08%), above release 1.1's 1.88%, so release
  1.2's target of keeping it no higher is missed in ``hce_c8``. Counted by
  stage, the share was 3.64% after the tree (run 31: 3.17%). The flow's
  repair after global routing, which starts at +42.7 ps against its 20 ps
  margin and sizes every cell together for slack and area, then took it to
  4.36% (run 31: down to 2.21%), and the ECO stage's power recovery to
  2.29% (run 31: 1.08%). In ``hce`` the same repair took the share down, from
  1.77% to 1.42%. A repair after global routing that changes only failing
  ends, or none when setup meets its margin, is the fix to try.
* The clock network power rose 1.1%, within 2%, and the clock skew that the
  sign-off reports rose from 45 to 70 ps with the spread.

The change of hold cells and spread in ``hce_c8`` follows from a different
tree, not from a setting made for one product. The same flow gave ``hce`` a
smaller spread and fewer hold cells than release 1.2.

What was not run or not met
---------------------------

* ``hce_c8``'s SLVT share and spread miss release 1.2's targets, as above.
  Both are listed in signoff/pending.
* Only the first trial of the pin buffer, with the builder's root buffer
  left beside it, was laid out and not timed. Runs 34 and 35 ran the
  sign-off's timing alone, not the whole sign-off.
* The ECO stage's second hold round did not run in run 36, since the routed
  extraction read +7.0 ps in both products. It has not been seen to run on a
  real layout.
* The hold slack at sign-off stays within 2 ps of zero in both products
  (+1.6 and +2.0 ps), against +7.0 ps on the ECO stage's own extraction. The
  difference between the two extractions on SRAM write-data paths was not
  traced further.
