Hold slack on the ECO stage's extraction and the sign-off's (run 36)
=====================================================================

The ECO stage repairs hold on its own extraction of the routed layout to
``HCE_ECO_HOLD_MARGIN``, 8 ps above the 8 ps hold uncertainty of the
constraints. The sign-off then extracts the final layout again and times it on
that extraction. In run 36 the stage ended at +7.0 ps of hold in both
products, and the sign-off read +1.6 ps (``hce``) and +2.0 ps (``hce_c8``) at
FF, both into SRAM write data. We measured the difference endpoint by endpoint
on run 36's final layouts, to set the margin from data.

How it was measured
-------------------

``make hold-gap`` runs flow/hold_gap.tcl twice through the flow's ``run``
target, each time in a session of its own with the fast corner's libraries
alone, the final database and the ECO stage's constraints (5_route.sdc). The
first session extracts the database with the ECO stage's commands in its
order (``define_process_corner``, ``extract_parasitics`` with the platform's
rules, ``write_spef``, ``read_spef``). The second reads the sign-off's
FF.spef. Each writes the hold slack of every endpoint, and
scripts/hold_gap.py joins the two tables by endpoint and classes each endpoint
by its cell and pin. The fakeram macros' ``wd_in`` pins are the SRAM write
data, and ``addr_in``, ``ce_in`` and ``we_in`` its address and enables. The
difference is the sign-off's slack minus the ECO stage's, so a negative
figure is an endpoint that the sign-off reads worse.

The commands ran at commit a481c22 on run 36's build, which is kept read-only
in /var/cache/hce-rel121. Each product took 18 s on 4 threads, the two side
by side.

::

   RUN36=/var/cache/hce-rel121
   make hold-gap \
     HOLD_GAP_DB=$RUN36/flow/results/asap7/hce/eco/6_final.odb \
     HOLD_GAP_SDC=$RUN36/flow/results/asap7/hce/eco/5_route.sdc \
     HOLD_GAP_SPEF=$RUN36/signoff/hce/parasitics/FF.spef \
     HOLD_GAP_REPORT=$RUN36/signoff/hce/timing/func/FF/sta.tsv
   make DESIGN=hce_c8 hold-gap \
     HOLD_GAP_DB=$RUN36/hce_c8/flow/results/asap7/hce_c8/eco/6_final.odb \
     HOLD_GAP_SDC=$RUN36/hce_c8/flow/results/asap7/hce_c8/eco/5_route.sdc \
     HOLD_GAP_SPEF=$RUN36/signoff/hce_c8/parasitics/FF.spef \
     HOLD_GAP_REPORT=$RUN36/signoff/hce_c8/timing/func/FF/sta.tsv
   make test-hold-gap
   make DESIGN=hce_c8 test-hold-gap

The inputs, with their paths in run 36's build (the ECO stage's own
5_route.spef was read only for the check below):

::

   26da0b883e5a270e16cdfe68a385d40c0a0084f01e5c474ecebc99b67866e8c9  flow/results/asap7/hce/eco/6_final.odb
   9d568b86de4896f5160dae45319cd9b9a3e693643c08ae9fc6c365a869e7f4d6  flow/results/asap7/hce/eco/5_route.sdc
   2bd90f76332f63dd417eead1b74806d8f8df439b7940ae9f7b985821bf542740  signoff/hce/parasitics/FF.spef
   3255aee8653f5fc06d6aaa5660d6ca03c40c7dd855ce06f21516f7e743e4d847  signoff/hce/timing/func/FF/sta.tsv
   0ea85b9a5e525c1ab2b83653bbe67879bf5b9b2148c9562e48e70768a8ea592b  flow/results/asap7/hce/eco/5_route.spef
   ea857bcf34dd11be3890d265aa64e630f46392c65e6778ef3b5c0073110c35b4  hce_c8/flow/results/asap7/hce_c8/eco/6_final.odb
   ccbe2cfe974077c9c6a8d8c41df6e1383d9112584cbbf248fc496fbe96136b1f  hce_c8/flow/results/asap7/hce_c8/eco/5_route.sdc
   761a2550e0f5d5816add45bc75cd0c625caeab360809dabd67cfd5c108cc6825  signoff/hce_c8/parasitics/FF.spef
   787c50f57a990febbc3d29d2dd38237757b856c6760743f87e658b166ee3c49f  signoff/hce_c8/timing/func/FF/sta.tsv
   4084af9c5273a13d0e5a0fcfda431fc8f8f784c7092b8a2e7c874e0e77ea361e  hce_c8/flow/results/asap7/hce_c8/eco/5_route.spef

The sign-off extracts each layout once and writes the result as SS.spef,
TT.spef and FF.spef, which are one file by content. Its report gives the same
wire capacitance at all three corners. The router read FF.spef without a
warning, and in every session all drivers had parasitics except 11 buffers in
``hce`` and 12 in ``hce_c8`` that the slew repair left without loads.

The session's extraction of 6_final.odb is the final stage's 6_final.spef
byte for byte, and the ECO stage's own 5_route.spef, read in its place, gives
every endpoint the same slack within 0.001 ps. The ECO column is therefore
what the stage saw at its end. Its worst endpoints are those of the stage's
log, ``saved_tail[44]`` (SI) at +7.02 ps in ``hce`` and
``g_hold[0].entry_data[113]`` (SI) at +6.99 ps in ``hce_c8``.

Both sessions timed the same 69,766 endpoints in ``hce`` and 76,118 in
``hce_c8``. The sign-off's own table holds 46,991 and 51,315 of them. The
flow's constraints have no case analysis on ``scan_en``, so the scan enable
pins of registers and clock gates are timed here too. The constraints that
the flow writes name the slow library for the port drivers, and the script
takes those cells from the fast library, as the sign-off's constraints do.

The difference by class
-----------------------

.. list-table:: ``hce``: sign-off's extraction minus the ECO stage's (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Min
     - 5th pct.
     - Median
     - Max
     - Worse by more than 2
     - 4
     - 6
     - 8
     - Worst sign-off
   * - SRAM write data
     - 1,280
     - -12.0
     - -7.6
     - -4.5
     - 3.5
     - 1,200
     - 790
     - 269
     - 46
     - 1.7
   * - SRAM address and enable
     - 140
     - -6.9
     - -6.0
     - -2.9
     - 4.9
     - 97
     - 42
     - 7
     - 0
     - 6.9
   * - Register D
     - 22,421
     - -13.1
     - -3.8
     - -1.4
     - 9.0
     - 6,711
     - 931
     - 211
     - 43
     - 6.7
   * - Scan SI
     - 22,459
     - -10.1
     - -1.8
     - -0.7
     - 5.0
     - 861
     - 156
     - 45
     - 8
     - 6.4
   * - Scan enable
     - 22,459
     - -5.0
     - -2.4
     - -0.6
     - 3.1
     - 2,990
     - 31
     - 0
     - 0
     - 14.0
   * - Clock gate enable
     - 316
     - -10.6
     - -5.5
     - -3.0
     - 2.2
     - 246
     - 68
     - 10
     - 1
     - 58.2
   * - Clock gate scan enable
     - 316
     - -3.5
     - -2.9
     - -1.2
     - 1.2
     - 78
     - 0
     - 0
     - 0
     - 106.4
   * - Output port
     - 359
     - -7.1
     - -3.7
     - -1.2
     - 11.7
     - 84
     - 14
     - 1
     - 0
     - 32.2
   * - Scan output
     - 16
     - -5.9
     - -4.2
     - -0.8
     - 3.4
     - 3
     - 1
     - 0
     - 0
     - 38.3
   * - All endpoints
     - 69,766
     - -13.1
     - -3.2
     - -0.9
     - 11.7
     - 12,270
     - 2,033
     - 543
     - 98
     - 1.7

.. list-table:: ``hce_c8``: sign-off's extraction minus the ECO stage's (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Min
     - 5th pct.
     - Median
     - Max
     - Worse by more than 2
     - 4
     - 6
     - 8
     - Worst sign-off
   * - SRAM write data
     - 1,536
     - -14.1
     - -9.5
     - -5.0
     - 4.6
     - 1,448
     - 1,060
     - 559
     - 200
     - 1.9
   * - SRAM address and enable
     - 160
     - -9.6
     - -7.4
     - -3.6
     - 1.8
     - 130
     - 73
     - 29
     - 5
     - 5.6
   * - Register D
     - 24,441
     - -14.8
     - -4.1
     - -1.6
     - 11.3
     - 8,583
     - 1,348
     - 284
     - 72
     - 6.1
   * - Scan SI
     - 24,479
     - -9.8
     - -1.8
     - -0.7
     - 5.3
     - 954
     - 111
     - 20
     - 5
     - 5.7
   * - Scan enable
     - 24,479
     - -5.0
     - -1.8
     - -0.0
     - 3.9
     - 749
     - 35
     - 0
     - 0
     - 40.8
   * - Clock gate enable
     - 324
     - -8.1
     - -5.7
     - -3.1
     - 1.7
     - 254
     - 77
     - 14
     - 1
     - 59.7
   * - Clock gate scan enable
     - 324
     - -4.4
     - -2.8
     - -0.8
     - 1.9
     - 65
     - 5
     - 0
     - 0
     - 118.0
   * - Output port
     - 359
     - -5.6
     - -4.0
     - -2.2
     - 0.6
     - 208
     - 17
     - 0
     - 0
     - 30.5
   * - Scan output
     - 16
     - -7.3
     - -4.0
     - -1.8
     - 9.5
     - 5
     - 1
     - 1
     - 0
     - 48.5
   * - All endpoints
     - 76,118
     - -14.8
     - -3.5
     - -0.8
     - 11.3
     - 12,396
     - 2,727
     - 907
     - 283
     - 1.9

The sign-off's extraction reads almost every SRAM write data endpoint worse,
by 4.5 ps (``hce``) and 5.0 ps (``hce_c8``) at the median, against 1.4 and
1.6 ps on register D inputs. The largest differences lie in the drain's buffers
(``u_drain.gen_buffer[N]``), on the SRAM write data and on the data registers
that feed it, at 45 ps or more of slack on the ECO stage's extraction. The
worst is ``gen_buffer[6].u_buffer.data_q[119]`` in ``hce_c8``, at +189.1 ps
there and +174.3 ps on the sign-off's extraction.

The difference grows with the ECO stage's slack:

.. list-table:: The difference by the ECO stage's own slack (ps)
   :header-rows: 1

   * - Endpoints
     - ECO slack (ps)
     - ``hce``
     - Min
     - 5th pct.
     - ``hce_c8``
     - Min
     - 5th pct.
   * - SRAM inputs
     - under 10
     - 9
     - -6.9
     - -6.5
     - 13
     - -7.9
     - -7.3
   * - SRAM inputs
     - 10 to 20
     - 143
     - -7.6
     - -5.9
     - 158
     - -10.9
     - -8.3
   * - SRAM inputs
     - 20 to 50
     - 813
     - -9.8
     - -7.2
     - 887
     - -11.4
     - -9.2
   * - SRAM inputs
     - 50 and more
     - 455
     - -12.0
     - -8.4
     - 638
     - -14.1
     - -9.8
   * - Registers (D, SI)
     - under 10
     - 34
     - -2.1
     - -1.7
     - 38
     - -2.8
     - -2.0
   * - Registers (D, SI)
     - 10 to 20
     - 1,048
     - -4.2
     - -2.3
     - 816
     - -3.5
     - -1.9
   * - Registers (D, SI)
     - 20 to 50
     - 30,414
     - -5.2
     - -2.3
     - 32,252
     - -6.0
     - -2.3
   * - Registers (D, SI)
     - 50 and more
     - 13,384
     - -13.1
     - -4.6
     - 15,814
     - -14.8
     - -4.7

The two extractions differ mainly in capacitance. The sign-off's extraction
holds 165.8 pF of wire capacitance in ``hce`` against 180.0 pF in the ECO
stage's, and 197.6 pF against 214.6 pF in ``hce_c8``, 8% less in both. Its
resistance is 1.7% higher in total.

The worst endpoints at sign-off are all SRAM write data. The last column is
the sign-off's own timing table:

.. list-table:: The worst hold slacks on the sign-off's extraction
   :header-rows: 1

   * - Product
     - Endpoint
     - ECO stage (ps)
     - Sign-off's extraction (ps)
     - Sign-off's own table (ps)
     - Difference (ps)
   * - ``hce``
     - ``u_front.u_lookup.g_bank[4].u_bank.u_sram.u_macro/wd_in[3]``
     - 8.5
     - 1.7
     - 1.6
     - -6.9
   * - ``hce``
     - ``u_front.u_lookup.g_bank[4].u_bank.u_sram.u_macro/wd_in[9]``
     - 7.8
     - 1.9
     - 1.8
     - -6.0
   * - ``hce``
     - ``u_drain.gen_buffer[5].u_buffer.u_sram.u_macro/wd_in[10]``
     - 8.5
     - 3.4
     - 3.4
     - -5.2
   * - ``hce``
     - ``u_drain.gen_buffer[5].u_buffer.u_sram.u_macro/wd_in[0]``
     - 9.6
     - 3.7
     - 3.7
     - -5.9
   * - ``hce``
     - ``u_drain.gen_buffer[5].u_buffer.u_sram.u_macro/wd_in[54]``
     - 8.6
     - 4.3
     - 4.3
     - -4.3
   * - ``hce_c8``
     - ``u_hce.u_drain.gen_buffer[7].u_buffer.u_sram.u_macro/wd_in[22]``
     - 9.8
     - 1.9
     - 2.0
     - -7.9
   * - ``hce_c8``
     - ``u_hce.u_drain.gen_buffer[5].u_buffer.u_sram.u_macro/wd_in[89]``
     - 9.0
     - 2.2
     - 2.3
     - -6.8
   * - ``hce_c8``
     - ``u_hce.u_drain.gen_buffer[7].u_buffer.u_sram.u_macro/wd_in[72]``
     - 9.3
     - 2.3
     - 2.5
     - -7.0
   * - ``hce_c8``
     - ``u_hce.u_drain.gen_buffer[7].u_buffer.u_sram.u_macro/wd_in[86]``
     - 10.7
     - 2.4
     - 2.4
     - -8.3
   * - ``hce_c8``
     - ``u_hce.u_drain.gen_buffer[7].u_buffer.u_sram.u_macro/wd_in[26]``
     - 8.8
     - 2.8
     - 2.8
     - -6.0

On the same extraction, the sign-off's own timer reads hold at most 1.0 ps
worse than the router (0.5 ps on SRAM write data), and the median difference
is 0.0 ps. It reads better by more than 2 ps on the output ports and on about
5,500 (``hce``) and 5,900 (``hce_c8``) register D inputs, by up to 26.8 ps.
Its constraints hold ``scan_en`` at 0 and count the port budgets from a
reference register, where the flow's do neither.

The margin
----------

The ECO stage stops its repair at the margin. An endpoint that ends there
meets hold at sign-off only if the margin covers its difference, plus the
1.0 ps by which the sign-off's own timer can read worse than the router. The
endpoints that end near the margin are those that the stage leaves under
about 20 ps. Among them the SRAM inputs read up to 7.6 ps worse in ``hce``
and 10.9 ps worse in ``hce_c8`` (buffer 7's ``wd_in[78]``, at +18.1 ps on the
ECO stage's extraction), and the registers up to 4.2 ps. We would set
``HCE_ECO_HOLD_MARGIN`` to 12 ps, which is 10.9 ps and the timer's 1.0 ps,
rounded up.

Run 36 met hold at 8 ps because the endpoints that the stage left at its
margin had small differences. In ``hce_c8``, 158 SRAM inputs lie between 10
and 20 ps, with differences up to 10.9 ps. A layout that leaves one of them at
8 ps would read about -3 ps at sign-off.

A margin of 12 ps covers the 95th percentile of the difference on SRAM write
data over all endpoints (7.6 and 9.5 ps) and leaves the registers, which need
about 5 ps, some 7 ps to spare. It does not cover the largest differences,
14.1 ps on SRAM write data and 14.8 ps on register D inputs, which lie at
45 ps or more of slack where the repair never works. The repair takes one
margin for every endpoint, so the registers are padded to 12 ps as well. In
run 36 the stage left 28 SRAM inputs and 88 register D and SI inputs of
``hce`` under 12 ps, and 34 and 111 of ``hce_c8``, which it would have
repaired further.

What was not measured
---------------------

* The speed grade ``hce_1g2``, whose layout is not in run 36's build.
* The slow and typical corners. The sign-off times them on the same
  extraction, and hold there is above 12 ps in both products.
* The shift mode, and the output ports under the sign-off's constraints.
  The output port rows above are timed with the flow's constraints.
* The hold cells that a 12 ps margin adds, and the difference on their wires.
  ``make hold-gap`` on the first layouts with the new margin must show it.
* Which layers and nets make the 8% of capacitance, and how the difference
  splits between the data and the clock side of each check.
* Which of the sign-off's constraints makes its own timer read register D
  inputs better than the router on the same extraction.
