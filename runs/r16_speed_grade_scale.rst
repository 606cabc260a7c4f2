Speed grade at 1.2 GHz: timing at placement
===========================================

The speed grade ``hce_1g2`` is ``hce`` at six contexts closed at 833 ps
instead of 1,000 ps. Before any layout lever or RTL change we timed two placed
databases at 833 ps to see how far off the job is. Run 32 is ``hce``'s placed
database of release 1.2 (run 31), which release 1.2.1 shares up to placement,
since it changes the flow only from the clock tree on. Run 33 is ``hce_1g2``'s
own placed database, synthesized and placed at 833 ps by the speed grade's
flow. Both have the same 14 SRAM macros (8 station banks and 6 buffers) and
46,877 timing endpoints.

How it was timed
----------------

``make speed-scale`` (``make DESIGN=hce_1g2 speed-scale`` for the speed grade)
reads the product's ``3_place.odb`` in the router with the slow corner alone
(SS, 0.63 V, 100 C) and ``constraints/hce_func.sdc`` with only the period of
``clk`` changed to ``SCALE_PERIOD`` (833 by default). So scan flops and clock
gates are in, ``scan_en`` is held at 0, the derates are 5% early and late on
cells and nets and 10% on the SRAMs, setup uncertainty is 30 ps, and the port
budgets stay in picoseconds. As in the placed report, the clock is ideal and
the wires are placement estimates. The placed report reads
``3_3_place_gp.odb``, before the flow's placement repair and detailed
placement; this study reads ``3_place.odb``, after them. The rule lives in
speed_scale.mk and runs flow/speed_scale.tcl through the flow's ``run``
target, then scripts/speed_scale.py for the tables in
``build/flow/speed_scale_833`` (``build/hce_1g2/flow/...`` for ``hce_1g2``).

The script writes each endpoint's worst path with its class and unit, reports
the worst path of each class in full, runs flow/lookup_stages.tcl for the
lookup's stages at each bank, and then repairs a copy in memory with a plain
``repair_timing -setup`` and times it again. The repair keeps to the flow's
``DONT_USE_CELLS``, as every sizing stage of the flow does, and to nothing
else of the flow's own. The unit is the endpoint
register's block (``u_aggregate.g_pipe[0].u_converter`` is converter 0), or
the interface of an output port. The class is the first of these that fits a
path:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - reset
     - from ``rst_n`` or a register of the reset synchronizer
   * - ready inputs
     - from ``eg0_tready``, ``eg1_tready`` or ``desc_ready``
   * - ingress inputs
     - from ``ig0_*`` and ``ig1_*``
   * - other inputs
     - from ``scan_en`` and ``scan_in``
   * - ingress ready outputs
     - to ``ig0_tready`` and ``ig1_tready``
   * - egress and descriptor outputs
     - to ``eg*`` and ``desc*`` outputs
   * - scan outputs
     - to ``scan_out``
   * - clock gate enables
     - to the enable of an ICG
   * - scan chains
     - to the SI pin of a scan flop
   * - SRAM reads
     - from a macro's read data
   * - SRAM inputs
     - to a macro's address, data or enable
   * - lookup
     - to a register of the lookup unit (hash, bank request, return, result
       FIFO)
   * - write crossbar
     - from or to a register of the write crossbar
   * - read chain
     - from or to a register of the read chain
   * - converter
     - to a register of a converter
   * - other registers
     - any other path between registers

The tables count an endpoint once, by its worst path. The script cross-checks
its failing count against the timer's own, and ``make test-speed-scale``
showed it failing on each bad input:

::

   MISS: no placed database at .../speed_scale_bad/none.odb
   speed_scale: failed, see .../8_speed_scale_bad_cut.log
   speed_scale: failed, see .../8_speed_scale_bad_port.log
   MISS: .../speed_scale_bad/clock.sdc has no single create_clock of clk to set to 833 ps
   MISS: the placed table has 999 endpoints and 98 failing, the log 46877 and 98
   MISS: .../speed_scale_bad/tables/cut.log does not end with 'speed_scale: done'

On the cut database the router stopped while reading it, and on the
constraints that name ``desc_ack`` the script stopped on the timer's warning
that no such port exists, with a ``FAIL constraint`` line. The legality
verdict on the repaired copy comes from ``check_placement``, which failed on
two registers placed on top of each other by hand in a separate try.

Each study took about half a minute on 4 threads: 4 s to load and time, and
9 to 28 s for the repair, depending on the load of the machine.

Results
-------

.. list-table:: Setup at SS, ideal clock, placement wires (runs 32 and 33)
   :header-rows: 1

   * - Figure
     - Run 32 at 1,000 ps
     - Run 32 at 833 ps
     - Run 33 at 833 ps
   * - Worst slack (ps)
     - +54.8
     - -112.2
     - -13.6
   * - Total negative slack (ps)
     - 0
     - -2,841.8
     - -39.8
   * - Failing endpoints
     - 0
     - 98
     - 6
   * - Endpoints from 0 to +100 ps
     - 13
     - 2,846
     - 804
   * - After the plain repair: worst slack (ps), failing
     - +59.7, 0
     - -0.5, 1
     - +14.4, 0
   * - SLVT share, placed and repaired
     - 2.59%, 1.99%
     - 2.59%, 3.94%
     - 5.62%, 3.76%
   * - LVT share, placed and repaired
     - 5.21%, 3.20%
     - 5.21%, 7.86%
     - 12.67%, 8.19%
   * - Standard-cell area (um2), placed and repaired
     - 13,067.4, 13,143.1
     - 13,067.4, 13,041.4
     - 13,066.3, 13,076.4

At 1,000 ps every endpoint of run 32 reads 167.0 ps better than at 833 ps,
because the port budgets, the uncertainty and the setup times do not move with
the period. The one exception is the synchronizer's first stage, which only
the 500 ps bound on ``rst_n`` times. So the 98 endpoints that fail at 833 ps
are exactly those below +167 ps at 1,000 ps. The SLVT shares count standard
cells with taps, fill and decaps aside, as ``make slvt-share`` does.

``hce_1g2``'s own synthesis and placement at 833 ps take the worst slack from
-112.2 to -13.6 ps and the failing endpoints from 98 to 6, at the same area
and with 5.62% SLVT cells at placement where ``hce`` has 2.59%. (Release 1.2's
signed-off layout has 1.26%, after the power recovery of its ECO stage.) The
plain repair then brings ``hce`` to one failing endpoint (-0.5 ps, converter
0's ``spare_room[10]``) and ``hce_1g2`` to +14.4 ps, with 3.94% and 3.76% SLVT
cells, far within the 25% cap, and leaves a legal placement. Where nothing
fails it still swaps cells: at 1,000 ps it ends at +59.7 ps with 1.99% SLVT
cells and 76 um2 more area.
These figures are on an ideal clock and placement wires, so they only say that
no path is out of reach of sizing and threshold voltage at placement. The
repair's own account, which takes the wires a little worse, ended ``hce`` at
-6.9 ps on the enable of egress 0's output gate.

.. list-table:: Endpoints by class at 833 ps (failing, 0 to +100 ps, worst slack in ps)
   :header-rows: 1

   * - Class
     - Run 32
     - Run 33
     - Run 32 repaired
     - Run 33 repaired
   * - write crossbar
     - 37, 45, -112.2
     - 0, 21, +29.9
     - 0, 1, +77.6
     - 0, 0, +133.9
   * - converter
     - 29, 850, -82.9
     - 0, 272, +23.7
     - 1, 329, -0.5
     - 0, 293, +23.9
   * - ready inputs
     - 5, 120, -65.3
     - 5, 99, -13.6
     - 0, 107, +16.7
     - 0, 100, +20.1
   * - scan outputs
     - 1, 0, -30.2
     - 0, 0, +238.6
     - 0, 0, +203.8
     - 0, 0, +190.1
   * - other registers
     - 16, 1,478, -17.8
     - 1, 249, -7.0
     - 0, 442, +19.9
     - 0, 158, +41.0
   * - lookup
     - 10, 38, -11.0
     - 0, 21, +53.9
     - 0, 38, +18.6
     - 0, 37, +14.4
   * - SRAM inputs
     - 0, 31, +8.8
     - 0, 0, +102.4
     - 0, 0, +131.7
     - 0, 0, +153.7
   * - reset
     - 0, 7, +10.6
     - 0, 0, +111.2
     - 0, 0, +145.9
     - 0, 0, +162.1
   * - egress and descriptor outputs
     - 0, 272, +16.4
     - 0, 142, +22.8
     - 0, 229, +37.6
     - 0, 143, +46.5
   * - read chain
     - 0, 3, +93.1
     - 0, 0, +167.6
     - 0, 0, +138.1
     - 0, 0, +165.6
   * - clock gate enables
     - 0, 2, +97.6
     - 0, 0, +153.2
     - 0, 0, +146.9
     - 0, 0, +144.7
   * - ingress ready outputs
     - 0, 0, +158.3
     - 0, 0, +170.5
     - 0, 0, +157.7
     - 0, 0, +170.5
   * - other inputs
     - 0, 0, +230.1
     - 0, 0, +260.4
     - 0, 0, +311.0
     - 0, 0, +266.8
   * - ingress inputs
     - 0, 0, +276.6
     - 0, 0, +277.8
     - 0, 0, +276.6
     - 0, 0, +277.8
   * - scan chains
     - 0, 0, +365.2
     - 0, 0, +347.7
     - 0, 0, +280.3
     - 0, 0, +367.1
   * - SRAM reads
     - 0, 0, +486.1
     - 0, 0, +485.8
     - 0, 0, +486.1
     - 0, 0, +485.8

.. list-table:: Endpoints by unit at 833 ps (failing, 0 to +100 ps, worst slack in ps)
   :header-rows: 1

   * - Unit
     - Run 32
     - Run 33
   * - buffers (input registers)
     - 37, 55, -112.2
     - 1, 29, -7.0
   * - converter 0
     - 20, 468, -82.9
     - 0, 116, +24.0
   * - egress 0
     - 4, 224, -65.3
     - 5, 117, -13.6
   * - converter 1
     - 9, 388, -61.4
     - 0, 156, +23.7
   * - egress 1
     - 2, 202, -52.2
     - 0, 97, +7.0
   * - scan ports
     - 1, 0, -30.2
     - 0, 0, +238.6
   * - lookup (hash, return, result FIFO)
     - 10, 38, -11.0
     - 0, 21, +53.9
   * - parser 0
     - 1, 16, -7.9
     - 0, 2, +50.8
   * - contexts
     - 1, 983, -6.7
     - 0, 64, +62.3
   * - flush
     - 13, 307, -5.1
     - 0, 119, +57.1
   * - descriptor
     - 0, 131, +3.0
     - 0, 82, +31.7
   * - parser 1
     - 0, 7, +3.9
     - 0, 1, +79.1
   * - lookup banks
     - 0, 24, +8.8
     - 0, 0, +102.4
   * - read chain
     - 0, 3, +93.1
     - 0, 0, +180.4
   * - config
     - 0, 0, +124.2
     - 0, 0, +123.0
   * - write crossbar
     - 0, 0, +269.5
     - 0, 0, +461.0
   * - reset sync
     - 0, 0, +362.7
     - 0, 0, +351.4

In run 32 the 98 failing endpoints are these: 37 from the write crossbar into
the buffers' input registers (22 in buffer 3, 14 in buffer 2 and 1 in buffer
1), 29 in the converters (20 in converter 0), 13 from the contexts' TID into
the flush scheduler's ``blocked``, 10 in the lookup (9 of them the hash at t+1
and one the result FIFO's count), 5 from the ready inputs (4 of them into
egress 0), and one each into the contexts, egress 1, parser 0 (``in_tready``)
and ``scan_out[15]``. In run 33 they are five from ``eg0_tready`` into egress
0's count and credits, and one from the contexts unit's local write port into
buffer 2.

.. list-table:: Endpoints by setup slack at 833 ps, 20 ps bins
   :header-rows: 1

   * - Slack (ps)
     - Run 32
     - Run 33
   * - -120 to -100
     - 2
     - 0
   * - -100 to -80
     - 6
     - 0
   * - -80 to -60
     - 11
     - 0
   * - -60 to -40
     - 11
     - 0
   * - -40 to -20
     - 14
     - 0
   * - -20 to 0
     - 54
     - 6
   * - 0 to +20
     - 178
     - 2
   * - +20 to +40
     - 378
     - 18
   * - +40 to +60
     - 493
     - 58
   * - +60 to +80
     - 698
     - 241
   * - +80 to +100
     - 1,099
     - 485

The worst paths
---------------

Each class's worst path is in ``worst_paths_placed.rpt`` beside the tables.
The lines below are from run 32 at 833 ps unless they say otherwise, with
fanout, capacitance (fF), slew, delay and time (ps).

The write crossbar's worst path decodes pipe 0's context select and drives
the row multiplexer of buffer 2. The last inverter drives 27 fF of wire to the
buffer's input register, which takes 266 ps with its slew and raises the
register's setup time to 106 ps. This is a wire along the buffer row. After
the plain repair the class reads +77.6 ps.

::

   Startpoint: u_aggregate.u_write_xbar.g_pipe[0].context_q[1]$_DFF_P_
   Endpoint: u_drain.gen_buffer[2].u_buffer.data_q[114]$_DFF_P_
        7   13.0  166.0  111.3  247.8 ^ _069275_/Y (AND5x1_ASAP7_75t_L)
       18   12.2   73.9   97.8  431.9 v rebuffer6551/Y (BUFx2_ASAP7_75t_R)
        1    7.9   67.9  111.6  543.6 v _080851_/Y (OA332x2_ASAP7_75t_R)
        1   27.3  428.0  196.5  740.1 ^ _080852_/Y (INVx1_ASAP7_75t_R)
                  465.1   69.5  809.6 ^ u_drain.gen_buffer[2].u_buffer.data_q[114]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                        -105.6  697.4   library setup time
                                -112.2   slack (VIOLATED)

The converter's worst path runs from the delay line's read pointer through 25
cells of 9 to 56 ps each, none loaded above 6.7 fF, into ``a_nowrite``. It is
logic depth, not wire, and the same kind of path was the worst of release
1.1's ``hce`` and of ``hce_c8``. In run 33 the converter's worst runs from the
read pointer to ``a_drop`` through 19 cells and reads +23.7 ps.

::

   Startpoint: u_aggregate.g_pipe[0].u_converter.u_delay.read_pointer[1]$_DFFE_PP_
   Endpoint: u_aggregate.g_pipe[0].u_converter.a_nowrite$_DFF_P_
        8    6.4   48.7   66.5   66.5 ^ .../read_pointer[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
       12    6.7   32.2   36.2  112.7 v _074729_/Y (OR2x2_ASAP7_75t_SL)
        1    0.5   23.4   55.5  641.9 v _087405_/Y (OA332x1_ASAP7_75t_R)
                   12.2    0.0  847.2 ^ u_aggregate.g_pipe[0].u_converter.a_nowrite$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                                -82.9   slack (VIOLATED)

The ready input's path starts 500 ps after the clock and goes through the
pin's buffer and nine more cells into egress 0's count. In run 33 the
synthesis at 833 ps made every cell on it SLVT, and it still misses: it takes
288 ps after the budget, where the uncertainty and the register's setup leave
275. This is the path for which step 3 of the architecture's "Speed grade at
1.2 GHz" makes the egress output stage a skid stage.

::

   Run 33
   Startpoint: eg0_tready (input port clocked by clk)
   Endpoint: u_hce.u_drain.gen_egress[0].u_egress.count[3]$_DFF_P_
                         500.0  500.0 v input external delay
        1    2.8    9.7   18.4  523.7 v input184/Y (BUFx6f_ASAP7_75t_SL)
        8   18.4   34.0   24.3  576.8 ^ rebuffer7654/Y (BUFx6f_ASAP7_75t_SL)
        3    1.7   18.2   66.4  643.3 v _066574_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.6    9.7   22.2  788.5 v _066584_/Y (AND2x2_ASAP7_75t_SL)
                                -13.6   slack (VIOLATED)

In run 32 the same path reads -65.3 ps (``eg0_tready``) and -52.2 ps
(``eg1_tready``), with RVT, LVT and SLVT cells mixed.

``scan_out[15]`` is timed in the functional mode too, with its budget of
200 ps. At placement chain 15 ends on buffer 1's ``data_q[82]`` in its macro
channel, which drives 34 fF of wire (533 ps slew) to the port's buffer, and
that buffer drives 56 fF more to the pin on the west edge. Run 33's chain ends
elsewhere and reads +238.6 ps. The flow chooses every chain's last register
again after the tree, within 30 um of its port's buffer, so this path is not
the one that sign-off will see.

::

   Startpoint: u_drain.gen_buffer[1].u_buffer.data_q[82]$_DFF_P_
   Endpoint: scan_out[15] (output port clocked by clk)
        2   33.8  533.6  272.1  272.1 ^ .../data_q[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        1   56.2  250.4  117.2  389.3 ^ scan_out_buffer_15/Y (BUFx2_ASAP7_75t_SL)
                  780.1  243.9  633.2 ^ scan_out[15] (out)
                        -200.0  603.0   output external delay
                                -30.2   slack (VIOLATED)

The other failing classes of run 32 are long in logic rather than in wire.
Egress 0's ``row[2]`` to egress 1's ``last_row[7]`` (-17.8 ps) has 23 cells.
The lookup's worst is the t+1 hash, from parser 1's ``port_data[10]`` through
two inverters (up to 7.4 fF), an AO32 and eleven XOR gates into ``row_b[0]``
(-11.0 ps). In run 33 the hash reads +53.9 ps. Run 33's one failing register
path comes from the contexts unit's ``local_valid[2]`` into buffer 2's
``data_q[122]`` (-7.0 ps), through the same kind of INVx1 driving 28 fF into
the buffer's input register as run 32's crossbar path.

Three classes pass by less than 20 ps in run 32. The SRAM inputs' worst (+8.8
ps) is bank 2's table clear. ``clear_active`` fans out through four buffers
loaded with 12 to 24 fF, and a NOR2x1 drives 21 fF to the macro's write data.
The reset's worst (+10.6 ps) runs from the synchronizer's ``stage[1]`` through
a tree of six buffers and inverters into parser 1's ``read_pointer[1]``. The
egress data outputs' worst (``eg0_tdata[19]``, +16.4 ps) is the output
register, one inverter and the port's buffer driving 18.7 fF.

The lookup stages
-----------------

flow/lookup_stages.tcl gives the request (t+2, into each bank's input
registers) and return (t+6, from the read registers to the lookup's return
registers) stages. The table adds each bank's worst path into its macro
(arbitration slot and address capture), from the SRAM inputs of the endpoint
table. Bank 0 is the farthest: ``scripts/lookup_place.py`` on run 32's
placement puts it 161 um from the hash registers, 115 um from the centre of
the bank wrappers' request registers (which stand about 34 um below the macro
row) and 111 um from the centre of the return registers.

.. list-table:: Lookup stages at 833 ps, slack in ps (runs 32 and 33)
   :header-rows: 1

   * - Bank
     - Macro at (um)
     - Request, run 32
     - Into the macro, run 32
     - Return, run 32
     - Request, run 33
     - Into the macro, run 33
     - Return, run 33
   * - 0
     - 2.1, 148.8
     - +268.4
     - +66.1
     - +337.2
     - +266.6
     - +133.6
     - +353.2
   * - 1
     - 2.1, 106.7
     - +220.9
     - +121.4
     - +358.1
     - +158.0
     - +102.4
     - +365.3
   * - 2
     - 26.8, 148.8
     - +237.4
     - +8.8
     - +352.2
     - +157.2
     - +140.2
     - +387.1
   * - 3
     - 26.8, 106.7
     - +232.6
     - +113.6
     - +395.1
     - +158.4
     - +119.6
     - +392.5
   * - 4
     - 44.5, 148.8
     - +230.8
     - +104.1
     - +386.5
     - +284.6
     - +149.2
     - +396.4
   * - 5
     - 44.5, 106.7
     - +264.7
     - +119.5
     - +357.6
     - +162.2
     - +120.9
     - +388.4
   * - 6
     - 69.3, 148.8
     - +326.9
     - +102.8
     - +353.8
     - +172.5
     - +133.6
     - +401.1
   * - 7
     - 69.3, 106.7
     - +238.2
     - +129.8
     - +392.5
     - +270.6
     - +138.6
     - +429.3

Both far-bank stages keep at least 157 ps (request) and 337 ps (return) at
833 ps, so at placement they need no spare cycle. The tightest step of the
bank path is the one from the request registers, about 34 um below the row,
into the macro (+66.1 ps at bank 0 in run 32), besides bank 2's table clear
(+8.8 ps).

Against the sign-off's estimate
-------------------------------

The architecture ("Speed grade at 1.2 GHz") estimates the port paths at
833 ps from run 31's sign-off at 1,000 ps, less 167 ps. At placement they read
far better:

.. list-table:: Port paths at 833 ps, worst slack in ps
   :header-rows: 1

   * - Path
     - Run 31's sign-off less 167 ps
     - Run 32
     - Run 33
   * - ``eg0_tready`` into egress 0
     - -105.9
     - -65.3
     - -13.6
   * - ``eg1_tready`` into egress 1
     - -115.1
     - -52.2
     - +7.0
   * - ``desc_ready`` into the descriptor
     - -99.0
     - +3.0
     - +40.4
   * - Egress data outputs, port 0 and port 1
     - -13.9 and -2.5
     - +16.4, +45.4
     - +22.8, +69.0
   * - Descriptor outputs
     - not estimated
     - +69.3
     - +107.4

The sign-off figures include the clock tree's arrival at each register
against the mean, routed and extracted wires, and the power recovery that gave
back the slack above 50 ps. Placement is the more hopeful of the two, so the
estimates from the sign-off remain the figures to plan by.

The flow's constraints
----------------------

The flow's own constraints (``constraints/hce_flow.sdc``) leave ``scan_en``
free, so a repair at 833 ps in the flow also sees the scan enable's tree at
the functional period. With the same study on that file
(``SCALE_SDC_SOURCE=constraints/hce_flow.sdc``, no repair) run 32 has 115
failing endpoints and run 33 49. Run 33's extra 43 run from ``scan_en`` to the
SE pins of buffers 2 and 3 (-34.5 ps). The speed grade's own flow constraints,
which give the scan ports 20% of 833 ps (166.6 ps), bring those to -1.2 ps,
and 10 of them still fail. Its own functional constraints give run 33 the
same 6 failing endpoints and -13.6 ps as the functional constraints of ``hce``
with the period changed.

Not measured
------------

* Propagated clocks. Release 1.2's spread (73.7 ps) is 9% of 833 ps, and the
  SRAM clocks are tapped up to 120 ps ahead of their registers, which moves
  slack from the SRAM inputs to the SRAM reads.
* Routed wires and extraction, hold at FF (faster cells shorten hold paths),
  the shift mode, and the typical and fast corners.
* A repair in the flow's own place. The plain repair ran on a copy at
  placement with an ideal clock, and the copy was not taken through the tree.
  The flow's repair hooks, its 20 ps setup margin and the power recovery were
  not used, and the hold cells that faster cells would call for were not
  counted.
* The effect of the barred cells already in both placements. The placed
  databases hold 4,661 (``hce``) and 5,204 (``hce_1g2``) cells of the
  fractional sizes that ``DONT_USE_CELLS`` bars, because the flow's floorplan
  stage runs a setup repair before any stage sets that list (6,938 such cells
  in ``hce``'s ``2_1_floorplan.odb``, none in ``1_synth.odb``). The study left
  them in place.
* Any later build of the speed grade's placed database. Run 33 timed the
  ``3_place.odb`` written at 21:35 UTC (sha256 a0bcff2b...), and run 32 the
  one of run 31 (sha256 88df39fa...).
