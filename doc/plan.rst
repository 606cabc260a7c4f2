Design plan
===========

Dresden-HCE converts Ethernet frames into A-MSDU subframes and aggregates them
per station and TID for the four radio MACs of a Wi-Fi 7 access point. It is
one flat block in ASAP7 with one 1.0 GHz clock, two 128-bit ingress pipes, an
eight-bank station table, ``NUM_CONTEXTS`` aggregation buffers and two 128-bit
egress ports. What the ports do is specified in the interface specification.
This page describes how the block is built: its units, the interfaces between
them, the lookup pipeline, clocking and reset, the floorplan and the main sizes
and margins.

Units
-----

The top ``hce`` holds the reset synchronizer and three groups of units. Each
group is one module, so that each can be built and tested on its own.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Function
   * - ``hce_front``
     - ``hce_parser`` (x2), ``hce_lookup`` with eight ``hce_bank`` wrappers
       around ``hce_sram_256x64``, ``hce_config``
     - Port registers and skid buffers, drops before the lookup, TID, station
       lookup with a result FIFO of 4 per pipe, configuration packets,
       registers and table writes
   * - ``hce_aggregate``
     - ``hce_converter`` (x2), ``hce_contexts``, ``hce_write_xbar``
     - Delay line, byte rotator and merge into 16-byte rows, contexts with
       their tail rows, join, open and close decisions, row writes to the
       buffers
   * - ``hce_drain``
     - ``hce_buffer`` (``NUM_CONTEXTS``, each around ``hce_sram_256x128``),
       ``hce_flush``, ``hce_read_chain``, ``hce_egress`` (x2),
       ``hce_descriptor``
     - Buffers, egress queue and port assignment, the read chain with equal
       latency, egress FIFOs and output registers, descriptors

Shared cells stand behind wrappers of their own: ``hce_clock_gate`` (an
ICGx1_ASAP7_75t_R with its test enable on ``scan_en``), ``hce_reset_sync`` and
the two SRAM wrappers. Each wrapper's model writes a row rather than ORing it
into the old contents, as the kit's fakeram model does.

Interfaces between the groups
-----------------------------

Frames (front to aggregate, one set per pipe). A valid and ready stream of the
frames that took a lookup, in order: runts, configuration packets and
configuration packets on ingress 1 never appear on it. ``beat_data`` holds the
raw bytes of the frame, a VLAN tag still in place. ``beat_count`` gives the
valid bytes of the beat (1 to 16), ``beat_first`` and ``beat_last`` mark the
frame's beats, and ``beat_drop`` marks a last beat that had ``tuser[1]`` set.
On the first beat ``beat_tid``, ``beat_tagged``, ``beat_length_coded`` and
``beat_type_length`` describe the frame. The TID already comes from the
programmable maps.

Lookup results (front to aggregate, one set per pipe). One result for each
frame on the frame stream, in the same order. The converter takes the beats
into its delay line as they come, and takes a frame's result with
``result_ready`` when the frame's first beat leaves the delay line. A first
beat waits there while ``result_valid`` is low. ``result_hit`` is low for a
frame whose DA matched no entry, and the frame is then dropped. The front
holds ``tready`` low while four results could be outstanding, so the result
FIFO never overflows.

Registers (front to aggregate). ``amsdu_limit``, ``max_msdu``,
``max_subframes``, ``timeout`` and the four ``bssid`` values carry the
registers after the clamps of the interface specification, so that the
aggregate side never sees a value out of range.

Buffer writes (aggregate to drain). Each pipe has a broadcast row write
(``write_valid``, ``write_context``, ``write_row``, ``write_data``). The two
pipes never write one context in the same cycle. Each context has its own
local write into its buffer (``local_valid``, ``local_row`` and ``local_data``,
one set per context). It carries row 0 of the header when the context opens,
and the held Length rows and the last partial row when it closes. A closing
context's local write waits a cycle while a row that a pipe sent to it is in
the write crossbar, so its buffer takes one access a cycle.

Close and free (between aggregate and drain). ``close_enter`` marks the
contexts whose close is decided in the cycle, and the flush queues them in the
next one, the lower context first when several close at once.
``close_slow`` marks a close that still holds two Length rows, whose pick
waits one more cycle. Its closing writes then end no later than its first read
reaches the buffer. The flush reads station, key, TID, length and count
(``context_*``) when a port takes the A-MSDU, and the port keeps its own copy
of the length, so nothing reads the context after its last read. Each buffer
pulses ``released`` in the cycle after its input register held the A-MSDU's
last read, and the contexts unit may open the context in the next cycle.

Station lookup pipeline
-----------------------

The lookup latency is counted from the edge that completes the header beat's
handshake at the ingress port (edge ``t``, when it enters the port register)
to the edge that loads station and key index at the converter side. The
result is in the pipe's FIFO at t+7 for every bank, with or without contention,
and the converter loads it at t+8. The latency is therefore 8 cycles, which is
exactly the bound.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - t
     - Header beat in the port register
   * - t+1
     - Both hashes, bank and row registered
   * - t+2
     - Request crossbar, registered in the bank wrapper beside the macro
   * - t+3
     - Arbitration slot: the second of two requests to one bank
   * - t+4
     - Macro captures the address
   * - t+5
     - Read data registered under the macro row
   * - t+6
     - Return crossbar, registered in the lookup unit
   * - t+7
     - Both entries compared, result registered in the pipe's FIFO

Runts are dropped before the lookup, so a pipe sends at most one lookup every
two cycles, and because a frame's two candidates lie in different banks, a bank
sees at most two requests in any two cycles. Each request is served by the
macro in the first or second cycle after it reaches the bank wrapper, and its
data is delayed accordingly, so the slot absorbs every conflict and the result
is always registered at t+7. Pipe 0 goes first when both pipes meet on one bank. A table write
takes a macro cycle that no request needs, so it never delays a lookup.

Clock and reset
---------------

There is one clock, ``clk``, at 1.0 ns in operation (mode ``func``) and 10 ns
during scan shift (mode ``shift``). There are no other clock domains, so the
only asynchronous input is ``rst_n``. It enters ``hce_reset_sync`` through two
flip-flops and then passes two distribution stages, and the resulting
``reset`` acts synchronously on the control state. The port handshakes
(``ig*_tready``, ``eg*_tvalid`` and ``desc_valid``) take ``port_reset``, which
rises with the first distribution stage and falls with the second, so they are
low in the cycle before the control state takes its reset. No ASAP7 scan flip-flop has
an asynchronous reset, which is why the reset is synchronous everywhere past
the synchronizer. Data registers, the SRAMs and the tail rows are not reset.

Every pipe stage's data registers and each context's registers sit behind an
``hce_clock_gate``. Its test enable is ``scan_en``, so every gate is open during
shift. The SRAM clock pins are taken off the clock net before the tree is built
and hung on the register tree afterwards, because the tree builder would
otherwise put them on a macro tree of their own, clocked well ahead of the
registers that feed them. Each SRAM gets a BUFx8 of its own beside its clock
pin, fed from the leaf of its nearest clock gate, which is mostly one of its
own wrapper's. The SRAM is then clocked slightly ahead of its input registers,
which suits its 50 ps input hold, and no long leaf wire runs up the macro edge.

The scan chains are stitched by location after global placement and then put
in order of their clock leaves once the tree exists. A chain keeps its cells
and both ends. Neighbours on one leaf need no hold cells on their scan path,
which cut the hold cells from about 14,900 to about 6,200. In ``hce_c8`` a
chain's last register, which starts the path to its ``scan_out`` port and so
counts in the port skew, is chosen again once the tree exists: where the
stitched end's clock lies more than 10 ps from the mean arrival, the chain's
cell within 30 um of the port's buffer whose arrival is nearest the mean
takes the end (run 24 missed the port skew at 51 ps on a stitched end). ``hce``
keeps the stitched ends of its release 1.1 layout.

Floorplan
---------

The macros form one row along the north edge of the core, 84 um deep, away
from the pins on the south edge. The eight station banks stand at the west end,
two per column in four columns, as two mirrored pairs whose pins face a shared
channel. The buffers follow to the east as mirrored pairs (R0 and MY), because
fakeram pins all lie on one vertical edge. The channels between facing macros
are at least 8 um wide and hold only the wrapper input registers and their
hold buffers. Read registers and the read chain sit in a strip under the row,
level with the read data pins.

Below the row, the parsers, the lookup and the converters sit in the west half
over the ingress pins. The write crossbar runs up into the buffer channels, the
read chain runs east along the row, and the egress units and the descriptor
sit in the east half over their pins. The ingress pins take the western 45% of
the south edge, egress and descriptor the rest.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Outline
     - Rectangle, width to height 1.4 to 1, core 2 um inside each edge
   * - Utilization
     - Standard cells and macros fill 52% of the core at the floorplan
   * - Signal layers
     - M2 to M7 (M1 inside cells)
   * - Grid
     - M1 and M2 rails, M5 and M6 straps, M5 over the macros to their M4
       supply pins, M7 straps
   * - SoC grid
     - M8 and M9 straps 1.6 um wide, one of each rail every 20 um, supply
       pins on M9
   * - Pins
     - South edge on M5 and M7, west edge on M4 and M6, placed from the pin
       order file flow/pin_order.txt
   * - Macro orientation
     - R0 and MY, pins facing their channel

Sizes and margins
-----------------

The macros take 8 x 16.72 x 42.0 = 5,618 um2 for the station banks and
``NUM_CONTEXTS`` x 16.72 x 84.0 um2 for the buffers, 11,236 um2 at 8 contexts,
so 16,854 um2 together. Twelve macro columns of 16.72 um and six channels of
8 um take 248.6 um of core width. The core is derived from the synthesized cell
area A as (A + 16,854) / 0.52, and the die adds 2 um on each side at a ratio of
1.4 to 1. With the six contexts chosen from the first cell counts, the buffers
take 8,427 um2 and the macros 14,045 um2 together. The freeze netlist has
12,125 um2 of cells with every flip-flop counted at its scan cell's area, which
gives a die of 270.270 x 193.050 um and a core of 266.166 x 188.730 um at
52.10%. The outline, the pin order, ``NUM_CONTEXTS`` and the RTL are fixed from
the RTL freeze on, and the flow's outline script then only reports how far a
new netlist would move the derived size.

The SRAM views are typical-only, so sign-off derates them by 10%. Their
clock-to-output is 218 ps (240 ps derated), and their setup and hold are
50 ps each. A read therefore leaves about 1,000 - 240 - 30 - 50 = 680 ps for the
wire to the read register under the row, and every macro input needs about
three HB1 hold cells at the fast corner, which is why the channels are kept
free of other logic.

The farthest station bank stands about 150 um from the lookup unit. The
request and return crossbars each take one full cycle for that distance, and
the lookup has no cycle of its bound of 8 in reserve.

Derivative hce_c8
-----------------

``hce_c8`` is a second product built from the same RTL. Its top module, in a
file of its own, instantiates ``hce`` with ``NUM_CONTEXTS`` = 8 and has the
same ports. It therefore has 16 SRAM macros (eight station banks and eight
buffers) and keeps the full ingress rate with four open streams, where six
contexts keep it for one stream on each pipe, for the traffic that meets the
Throughput rules of the interface specification. Release 1.0 stays as it is and
stays buildable, because rtl/hce.sv and the other RTL files of ``hce`` are not
touched. The derivative is built from the same Makefile with
``make DESIGN=hce_c8 <target>`` into build/hce_c8/, with its own sign-off
configuration (signoff/hce_c8.toml) and design description
(designs/hce_c8.json). Its testbench is compiled with the define ``HCE_C8``,
which puts ``hce_c8`` and eight contexts into the bench. Every hand-off view
carries the derivative's name: the LEF macro, the Liberty cell, the GDS top
cell and the netlist module are all ``hce_c8``, so a library that holds both
products cannot confuse them.

Every target of the requirements holds as for release 1.0: 1.0 GHz with the
same corners and uncertainty, both modes (``func`` and ``shift``) with 16 scan
chains, the port budgets, the layers, a 1.4 to 1 outline at 52% utilization
from the derivative's own netlist, every stream on the south edge in the fabric
bridge's order, a static drop within 2.5% with 8 x 3 + 8 x 5 = 64 mW in the
macros, at most 25% SLVT cells, the lookup within 8 cycles for every bank, and
no excess ingress stall with four open streams. The outline is fixed at the
derivative's own freeze, and its die area goal enters the derivative's locked
limits at that point.

.. list-table::
   :header-rows: 1

   * - Item
     - ``hce`` (release 1.0)
     - ``hce_c8``
   * - Contexts, buffers
     - 6
     - 8
   * - SRAM macros
     - 14
     - 16
   * - Read chain stages, one per buffer pair
     - 3
     - 4
   * - Read, issue register to egress FIFO
     - 8 cycles
     - 9 cycles
   * - Egress FIFO rows and credits, each port
     - 10
     - 11
   * - Context free, after the issue register of its last read
     - 5 cycles
     - 6 cycles
   * - Idle latency of a two-beat frame to egress
     - 34 cycles
     - 35 cycles
   * - Minimum reset length
     - 265 cycles
     - 265 cycles
   * - Synthesized cells
     - 60,714 (release run)
     - about 65,558 (trial synthesis)
   * - Standard cell area
     - 12,125 um2 (freeze netlist)
     - about 13,400 um2
   * - Macro area
     - 14,045 um2
     - 16,854 um2
   * - Die
     - 270.270 x 193.050 um
     - about 290 x 207 um
   * - Core
     - 266.166 x 188.730 um
     - about 286 x 203 um
   * - Macro row
     - Five mirrored pairs
     - Six mirrored pairs, about 255 um
   * - Core width east of the row
     - about 52 um
     - about 30 um
   * - Pitch of the 658 stream pins
     - about 0.41 um
     - about 0.44 um

The core is derived as in Sizes and margins, from about 13,400 um2 of cells
and 16,854 um2 of macros at 52%, which gives about 58,250 um2. A die of 289 x
206 um would leave the core 52.6% full, so the die is about 290 x 207 um. The
twelve macro columns stand in six mirrored pairs of 41.6 um with 1 um between
pairs, which takes about 255 um of core width rather than the 248.6 um of
columns and channels alone.

Read chain and egress. A read command passes one register for each buffer
pair on its way east, and the read data of pair p joins the chain there and
passes the remaining stages. Every buffer's row thus reaches the port's FIFO
PAIRS + 5 cycles after the port's issue register, with PAIRS =
(``NUM_CONTEXTS`` + 1) / 2. A pop returns its credit at once, the next read
leaves one cycle later, and its row can be popped PAIRS + 6 cycles after that.
A port that sends a beat every cycle therefore needs PAIRS + 7 credits, and
its FIFO has as many rows. The flush scheduler frees a context PAIRS + 2
cycles after the issue register of its last read, once that read has passed
the macro of the farthest pair. With the fourth pair each of these grows by
one cycle, and the first egress beat of an A-MSDU leaves one cycle later.
Nothing in the reset path depends on ``NUM_CONTEXTS``. The synchronizer and
the 256-cycle table clear are those of release 1.0, and every context, queue
and credit counter takes its reset value in one cycle, so the reset length
stays 265 cycles.

Floorplan. The order of release 1.0 is kept. The station banks stand at the
west end of the north row and the eight buffers east of them. The parsers,
the lookup and the converters sit over the ingress pins, and egress and the
descriptor over theirs. The read chain runs east under the row and turns down
the east side to the egress units, in a strip about 30 um wide where release
1.0 had about 52 um. The pins keep their order and spread over the wider south
edge. The ingress pins still take its western 45%, which now ends about 9 um
further east. The grid's straps over the macros and each SRAM's clock buffer
are placed from the macro positions by query, so they follow the new row
without a list of their own.

Lookup. Release 1.0's lookup takes exactly its bound of 8 cycles, so the
derivative may add no stage to it. The core is about 14 um taller and the
ingress pins reach further east. With the lookup unit held against the south
edge, the farthest station bank would stand about 167 um from it, against
about 150 um in release 1.0. The lookup unit's hash, request and return
registers are therefore placed at the same distance from the macro row as in
release 1.0, and the stage from the port register to the hash registers (t to
t+1) takes the extra distance. The placed slack of the farthest bank's request
and return stages is reported before the derivative's freeze.


Release 1.1: header loop and context return
-------------------------------------------

The first whole run of ``hce_c8`` showed that release 1.0's RTL misses the
Throughput statement for two-beat frames, in both products. A frame header
took 4 cycles through the converter and the contexts unit where a two-beat
frame has 3, and a closed context came back 25 to 34 cycles after its last
commit, against about 24 that four spare contexts allow when an A-MSDU of four
two-beat frames closes every 6 cycles. Release 1.1 changes only the units
between the converters, the contexts unit, the flush scheduler, the egress
ports and the buffers.

.. list-table::
   :header-rows: 1

   * - Change
     - Cycles saved
   * - The converter takes the next first beat in the cycle in which its grant
       arrives and is taken
     - 1 a frame header (4 to 3)
   * - A commit in the compare cycle enters the length match, so a frame may
       join its context in the cycle after the previous frame committed, where
       it waited a cycle before
     - 1 where a frame's decision follows its predecessor's commit
   * - Row 0 is written through the context's own local port when it opens,
       so a close writes at most the held Length rows and the tail row
     - 1 to 2 a close
   * - Every context has its own local port, so closes in different buffers
       overlap, and the first write goes out in the cycle after the close
     - up to 3 for the second of two closes in one cycle
   * - The flush queues a context when its close is decided and picks the
       oldest entry that may start in one cycle, so a free port starts it two
       cycles after the last commit, while its closing writes finish
     - 6
   * - An idle port issues its first read in the cycle in which it takes the
       A-MSDU, unless the other port took one earlier (port 0 in the same
       cycle) whose first read is still due, so that first beats keep the
       descriptors' order
     - 1
   * - The read command carries a last flag, and the buffer releases the
       context in the cycle after its input register holds that read
     - 2 to 5, by the buffer's place in the chain

The return at idle egress is R + 5 + P cycles from the last commit, with R
the rows and P the buffer's pair: one cycle to decide the close, one to queue
and pick, two for the read command to reach the first pair, P down the chain,
R reads, and one to release. For 12 rows that is at most 19 cycles in ``hce``
and 20 in ``hce_c8``. The idle latency of a two-beat frame falls by 7 cycles,
to 26 or 27 in ``hce`` and 27 or 28 in ``hce_c8`` by the frame's kind and
length, and a context is free P + 3 cycles
after the issue register of its last read, where release 1.0 freed it
PAIRS + 2 cycles after (the figures of the section Derivative hce_c8 are
release 1.0's). The lookup is not touched and still
takes 8 cycles to the converter.

Two points differ from the first proposal (design review, Release 1.1, rows
E1 and E2). The flush does not keep one shared head register in strict close
order, since the interface specification lets an A-MSDU pass an older one of
another station and TID that may not start yet. Each port still takes the
oldest A-MSDU that may start on it, from picks made one cycle ahead. And the
aim of 18 cycles became 20, since the last read of a 12-row A-MSDU in the
farthest buffer cannot reach the macro sooner.

Release 1.2: clock power and hold recovery
------------------------------------------

Release 1.2 changes the physical implementation of both products and nothing
else. The RTL, the testbench, the outline, the pin order, the port budgets,
the macro placement and the grid stay those of release 1.1, and every
sign-off bar stays as it is. One flow serves both products, with no setting
made for one of them alone.

The clock tree is built from BUFx4, BUFx8 and BUFx12, which the builder sizes
to their loads, with BUFx16f at the root of each tree and a leaf slew aim of
50 ps against the sign-off's 60 ps. The skew limit stays at 74 ps. A clock
gate whose registers spread wider than 60 um is split before the tree: its
registers are cut in halves along the longer side of their box until each
part fits (no part under 8 registers), and each part gets a copy of the gate
on the same clock, enable and test enable, placed among its registers. The
copies keep the function, which the equivalence of the final netlist with
the synthesized one covers.

After the tree, the design is globally routed, and the SRAM taps, the scan
chain ends and the timing repair are judged on those routes. The placement
estimate had put the routed SRAM clocks about 39 ps later and the drain
buffers' registers 17 ps earlier than they came out (run record "Release 1.2:
clock power and hold recovery"). An SRAM's tap moves until its inputs keep
40 ps of hold at FF, unless the registers behind its read data, which comes a
fixed 218 ps after the SRAM clock at every corner, can't spare that much at
SS. Then both sides are left the same slack. No tree net feeds more than one
SRAM buffer, and its driver is made one size stronger.

Each scan chain keeps its cells and its first register. The cells of one
leaf stay together, the leaf runs go from the latest clock arrival to the
earliest, so that a hop between leaves captures no later than it launches,
and the chain's last register is chosen near the mean arrival on global
routes. Input port registers are not given an early clock in this release,
and output port registers stay where the tree puts them.

Hold is repaired twice. After the tree it is repaired to 3 ps over the 8 ps
uncertainty, since from global routes to the routed extraction the hold slack
of 95% of the endpoints fell by no more than 2 ps. The flow's own repair after
global routing is skipped. Hold cells are the RVT HB delay cells and RVT
buffers. A hold cell that a setup repair made faster is set back to RVT, and
hold cells are kept from later resizing.

The ECO stage on the routed layout first gives back setup slack above 50 ps
for power: cells on paths with slack to spare get a higher threshold voltage
or a smaller size. The setup repairs before routing swap thousands of cells to
faster threshold voltages, and without this step the first layouts of release
1.2 had more SLVT cells than release 1.1. A cell that changed only its
threshold voltage keeps its place and its wires. The stage then repairs hold
on the routed extraction to 5 ps, since the nets of the resized cells are
routed again, and mends any slew that a delay cell broke.

Release 1.2.1: the clock pin of the hand-off views
--------------------------------------------------

Release 1.2's tree builder put its root buffer 78 um (``hce_c8``) and 92 um
(``hce``) from the clock pin, so the pin itself drove that wire, 10.0 and
13.6 fF. A Liberty view tabulates its arc from ``clk`` over the pin's
transition, and with that load the views read the reset bound 5.5 and 8.7 ps
better than the flat block, where the hand-off comparison allows 5 ps.
Release 1.2.1 gives the pin one short wire again, in both products and by
the same flow.

Before the tree, the flow finds the clock port's net, moves all its loads to
a new net and drives that from one buffer of the tree's root cell
(BUFx16f_ASAP7_75t_R, taken from the tree builder's settings). The buffer is
placed at the core edge next to the pin, legalized, fixed and kept from
resizing, and the tree is built from its output. The builder still puts a
root buffer of its own on the port's net, right beside the pin buffer, since
that net is the clock's root. That buffer is taken out after the tree, so the
port drives the pin buffer alone. The tree stage then reports the pin's load
on global routes, the tree root that the pin buffer drives and the early
insertion to the reset synchronizer, which is what the hand-off constraints
take off the reset's bound.

The first layouts with the pin buffer (run 34) missed hold at sign-off by
11.4 ps in ``hce`` and 1.9 ps in ``hce_c8``, both into SRAM write data.
In ``hce`` the ECO stage's slew repair, which ran after its hold repair, had
made a new hold cell an SLVT buffer. In ``hce_c8`` the sign-off's extraction
read the path 6.5 ps worse than the stage's own. The ECO stage now mends slew
before its hold repair as well as after it, makes its new hold cells RVT and
keeps them from resizing as the tree stage does, repairs to 8 ps instead of
5, and repairs once more on the routed extraction where hold reads under half
of that.

Everything else of release 1.2 stays: the RTL, the outline, the pin order,
the budgets, the macros, the grid, the split clock gates, the tree cells, the
hold repair after the tree and the power recovery.

Speed grade at 1.2 GHz
----------------------

``hce_1g2`` is ``hce`` at six contexts closed at 833 ps, in ``hce``'s outline
and pin order, with its macro placement, grid and SoC straps. It is a third
product from the same checkout, framed as ``hce_c8`` is: the top module in
rtl/hce_1g2.sv, designs/hce_1g2.json, signoff/hce_1g2.toml with the locked
limits, the bench define ``HCE_1G2`` and the build folder build/hce_1g2. Its
constraints are ``hce``'s with the clock at 833 ps and the scan ports at 20% of
it, generated by ``make speed-grade-sdc``. The port budgets stay in
picoseconds, since they model the packet processor's and the fabric's own
delays.

.. list-table:: What the period leaves for the port paths
   :header-rows: 1

   * - Path
     - At 1.0 GHz
     - At 833 ps
   * - Ingress inputs to their registers, ``ig*_tready`` to the pin
     - 570 ps
     - 403 ps
   * - ``eg*_tready`` and ``desc_ready`` into their registers, egress and
       descriptor outputs to the pins
     - 470 ps
     - 303 ps

Every path with less than 167 ps of slack at 1.0 GHz fails at 833 ps until it
is changed. The closure goes in four steps, each measured before the next:

1. Timing at 833 ps at placement, with the failing endpoints counted by unit
   and class, each class's worst path read, the slack histogram, the lookup's
   far-bank stages and the SLVT share of a plain repair. This is done in
   release 1.2.1 (run record "Speed grade at 1.2 GHz: timing at placement").
2. Layout levers at their causes: LVT and SLVT on the failing cones within
   the 25% cap, sizing and buffering, placement regions and useful skew
   within the port skew bar. Hold cells stay RVT and HB cells.
3. RTL changes only where a placed run shows that a path cannot close by
   layout. The lookup keeps its 8 cycles and the idle latency its 26 or 27 cycles,
   so no stage can be added in the data path. The expected change is a skid
   stage at each egress output and the descriptor, where the pin's ready
   drives only the output registers' load enable and the choice among held
   beats, and a registered copy drives the pop, count, credits and last-beat
   flag.
4. The RTL stays one for all products, so any RTL change is signed off again
   at 1.0 GHz in ``hce`` and ``hce_c8`` in the same release run.

Release 1.2.1 prepares the product and changes no layout or RTL for it. The
closure is judged against this release's bench, with its selection of
``hce_1g2``.

Release 1.3: the speed grade closed, one flow for the three products
--------------------------------------------------------------------

Release 1.3 closes ``hce_1g2`` at 833 ps on its routed layout and lays out
``hce`` and ``hce_c8`` again from the same flow and RTL. Four changes serve
all three products.

**Skid stage at the ready inputs.** On the first routed layout at 833 ps
(run 37) every failing endpoint lay behind ``eg0_tready`` or ``eg1_tready``:
the enables of the egress output registers' clock gate, whose clock arrives
about 160 ps ahead of the mean register arrival, and the port's count and
credits, nine cells from the pin. No layout lever reaches the gate enable,
since clocking the gate later moves the egress data outputs' launch later as
well. Each egress port now holds a skid register behind its output
registers:

* The FIFO pops whenever the skid register is free, so pop, count, credits
  and the read pointer follow registers alone.
* The skid register takes every popped beat. The beat counts as held only
  when the output registers are full and ``tready`` is low.
* The output registers' clock gate opens when a beat is on offer (a held
  skid beat or a pop). ``tready`` only selects load or hold at the registers'
  inputs and updates ``tvalid``, so it reaches about 150 inputs through one
  mux level.
* A beat that finds the output registers empty goes straight into them, so
  the idle latency stays 26 or 27 cycles (``hce``, ``hce_1g2``) and 27 or
  28 (``hce_c8``), and the bench's lookup figure stays 8.
* The end-of-A-MSDU flag comes from registered copies of ``tready`` and of
  ``tvalid`` with ``tlast``, in the same cycle as before.

The descriptor queue is treated the same way. Its head register's clock gate
opens on the spare entry or a push, ``desc_ready`` selects load or hold, and
the spare entry's choice no longer reads ``desc_ready``. The pending flags of
the two ports still clear in the cycle after a descriptor is taken, through
two gates from the pin.

**Barred cells.** The flow's floorplan stage runs a setup repair before any
later stage sets the platform's barred list, so release 1.2.1's placed
netlists held 4,665 (``hce``) cells of barred fractional sizes. The list now
applies before that repair, and ``make barred-cells`` fails on any barred
master in the placed or final netlist other than the scan flops, clock gates
and hold repair's delay cells that the flow places on purpose.

**Setup repair after global routing.** The flow's repair there sized every
cell together even where setup met its 20 ps margin, which took
``hce_c8``'s SLVT share from 3.64% to 4.36% in release 1.2.1. It now changes
only the cells of failing paths.

**Hold margin.** On release 1.2.1's final layouts the sign-off's extraction
has about 8% less wire capacitance than the ECO stage's, and reads hold at FF
up to 10.9 ps worse on SRAM inputs and 4.2 ps worse on registers among the
ends that the ECO stage leaves under 20 ps. The ECO stage therefore repairs
hold to 12 ps, repeats its repair once where routing leaves any end under
that, and no hold repair takes setup below the flow's 20 ps margin. Without
that last rule, the ECO stage's hold repair in run 38 resized
``eg1_tready``'s input buffer to a delay cell and took setup from +23.8 to
+1.8 ps.

The port budgets of ``hce_1g2`` stay those of ``hce`` in picoseconds, so the
ready inputs keep 303 ps after the 500 ps budget. On the sign-off's
extraction of run 39 the worst of them, ``eg1_tready`` into egress port 1's
output register, takes 207 ps from the pin to the register input and meets
setup with 23.8 ps.
