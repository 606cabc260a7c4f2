Design plan
===========

Dresden-HCE converts Ethernet frames into A-MSDU subframes and aggregates them
per station and TID for the four radio MACs of a Wi-Fi 7 access point. It is
one flat block in ASAP7 with one 1.0 GHz clock, two 128-bit ingress pipes, an
eight-bank station table, ``NUM_CONTEXTS`` aggregation buffers and two 128-bit
egress ports. What the ports do is specified in the interface specification
(doc/interface.rst). This page describes how the block is built: its units,
the interfaces between them, the lookup pipeline, clocking and reset, the
floorplan and the main sizes and margins.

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
pipes never write one context in the same cycle. The contexts unit has a local
write (``local_valid`` one-hot by context, ``local_row``, ``local_data``) for
row 0, the last partial row and nothing else. It writes only a closing
context, which no pipe writes any more.

Close and free (between aggregate and drain). ``close_valid`` is a pulse for a
context whose closing writes have all been issued, with the figures of its
descriptor. The drain starts no read of it earlier than its own write path
needs to land those rows. ``free_valid`` is a pulse once the last row of a
context has been read out of its macro, after which the aggregate side may
open the context again and write its buffer in the next cycle.

Station lookup pipeline
-----------------------

The lookup latency is counted from the edge that completes the header beat's
handshake at the ingress port (edge ``t``, when it enters the port register)
to the edge that loads station and key index at the converter side. It is 7
cycles for every bank, with or without contention. The bound is 8.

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
data is delayed accordingly, so the slot absorbs every conflict and the latency
stays 7. Pipe 0 goes first when both pipes meet on one bank. A table write
takes a macro cycle that no request needs, so it never delays a lookup.

Clock and reset
---------------

There is one clock, ``clk``, at 1.0 ns in operation (mode ``func``) and 10 ns
during scan shift (mode ``shift``). There are no other clock domains, so the
only asynchronous input is ``rst_n``. It enters ``hce_reset_sync`` through two
flip-flops and then passes two distribution stages, and the resulting
``reset`` acts synchronously on the control state. No ASAP7 scan flip-flop has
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
which cut the hold cells from about 14,900 to about 6,200.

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
the lookup keeps one cycle of its bound of 8 in reserve.
