Interface specification
=======================

The engine takes Ethernet frames on two ingress streams, looks up the
destination station, rewrites every frame as an A-MSDU subframe, collects the
subframes of one station and TID in an aggregation buffer and sends each closed
A-MSDU, behind its 26-byte QoS Data header, on one of two egress streams with a
64-bit descriptor. Configuration arrives in-band on ingress 0. This page gives
everything that is seen at the ports, and it is the reference that the
testbench and the reference model are written from.

All ports are synchronous to ``clk``. Byte ``k`` of a 128-bit stream beat is
``tdata[8k+7:8k]`` and is the earlier byte on the wire, as usual for
AXI4-Stream. Multi-byte fields inside a beat are little-endian unless a table
says otherwise.

Ports
-----

Every stream port is on the south edge, west to east in the order of this
table, each bus LSB first.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``ig0_tdata``, ``ig0_tkeep``
     - in
     - 128, 16
     - Ingress 0 data and byte enables
   * - ``ig0_tuser``
     - in
     - 2
     - Bit 0 on the first beat: configuration packet. Bit 1 on the last beat:
       drop this frame. Both are ignored on every other beat
   * - ``ig0_tlast``, ``ig0_tvalid``
     - in
     - 1, 1
     - Ingress 0 handshake
   * - ``ig0_tready``
     - out
     - 1
     - Ingress 0 ready
   * - ``ig1_*``
     - 
     - 
     - Ingress 1, the same set of ports
   * - ``eg0_tdata``, ``eg0_tkeep``
     - out
     - 128, 16
     - Egress 0 data and byte enables
   * - ``eg0_tlast``, ``eg0_tvalid``
     - out
     - 1, 1
     - Egress 0 handshake
   * - ``eg0_tready``
     - in
     - 1
     - Egress 0 ready
   * - ``eg1_*``
     - 
     - 
     - Egress 1, the same set of ports
   * - ``desc_data``
     - out
     - 64
     - Descriptor of an A-MSDU
   * - ``desc_valid``
     - out
     - 1
     - Descriptor handshake
   * - ``desc_ready``
     - in
     - 1
     - Descriptor ready
   * - ``clk``
     - in
     - 1
     - 1.0 GHz in operation, 100 MHz during scan shift (west edge)
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous at the pin (west edge)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in operation (west edge)
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs (west edge)
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, low in operation until the chains are stitched
       (west edge)

Every input is captured in a register next to its pin, and every output is
driven by a register next to its pin. ``tkeep`` on ingress is all ones on every
beat but the last, where it is contiguous from byte 0 and not zero. The
engine's own ``tkeep`` on egress follows the same rule.

Ingress frames
--------------

A frame is an Ethernet frame without preamble and FCS: destination address
(DA, bytes 0 to 5), source address (SA, bytes 6 to 11), an optional 802.1Q tag
(type 0x8100 in bytes 12 and 13, TCI in bytes 14 and 15), then the type or
length field (two bytes, big-endian) and the payload. Only one tag is
recognized. A frame of type 0x88A8 or any other value is taken as untagged.

The field after SA (after the tag, if there is one) is a length when its value
is 1,500 or less, and an EtherType otherwise.

Frames are dropped in these cases. A dropped frame leaves no trace in any
buffer, context or output.

.. list-table::
   :header-rows: 1

   * - Case
     - Where it is detected
   * - Runt: ``tlast`` on the first beat, also with ``tuser[0]`` set
     - Before the lookup
   * - ``tuser[0]`` on the first beat of ingress 1
     - Before the lookup
   * - ``tuser[1]`` on the last beat
     - At the last beat
   * - DA matches neither candidate entry of the station table
     - At the header beat
   * - MSDU length above the effective maximum (see Registers)
     - While the frame is written
   * - Tagged frame of fewer than 18 bytes
     - At the last beat
   * - Length field larger than the bytes that follow it
     - At the last beat

Every frame, also a dropped one, is taken from ingress in full. Bytes after the
end of the MSDU that a length field gives (Ethernet padding) are discarded.

TID
---

The TID is taken once for each frame from its first beat, through the maps as
they stand when its second beat is taken.

.. list-table::
   :header-rows: 1

   * - Frame
     - TID
   * - Tagged, length-encoded too
     - ``PCP_MAP`` entry of PCP (byte 14, bits 7 to 5)
   * - Untagged, EtherType 0x0800 (IPv4)
     - ``DSCP_MAP`` entry of DSCP (byte 15, bits 7 to 2)
   * - Untagged, EtherType 0x86DD (IPv6)
     - ``DSCP_MAP`` entry of DSCP (byte 14 bits 3 to 0, then byte 15 bits 7
       and 6)
   * - Untagged, anything else, length-encoded frames too
     - 0

Station table
-------------

The station table has 2,048 entries in eight banks of 256. An entry is 64
bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:59
     - key index
   * - 58:48
     - station index
   * - 47:0
     - MAC address, with the first byte on the wire in bits 47:40

Each DA has two candidate entries. Both hashes are computed over the six DA
bytes in wire order, most significant bit of each byte first, with an initial
value of zero, no reflection and no final XOR.

.. list-table::
   :header-rows: 1

   * - Hash
     - Polynomial
     - Known as
     - Check value over "123456789"
   * - ``hash_a``
     - 0x1021
     - CRC-16/XMODEM
     - 0x31C3
   * - ``hash_b``
     - 0x8005
     - CRC-16/UMTS
     - 0xFEE8

Candidate A is row ``hash_a[7:0]`` of bank ``hash_a[10:8]``. Candidate B is row
``hash_b[7:0]`` of bank ``hash_a[10:8] ^ {hash_b[10:9], 1}``. Because the XOR
term is odd, the two banks always differ. A frame takes the station and key
index of the candidate whose entry is valid and whose MAC address equals its
DA, and candidate A when both match. Software places each entry in one of its
two candidates.

The lookup of a frame starts at its header beat. Results are the same whatever
bank holds the entry and whatever the other pipe does.

Configuration packets
---------------------

A frame on ingress 0 whose first beat has ``tuser[0]`` set is a configuration
packet. Like every frame it has at least two beats, so a packet with a single
command carries a no-operation beat after it. Every beat is one 16-byte
command, executed in order. A beat
whose ``tkeep`` is not all ones is ignored, and so is the last beat when it
has ``tuser[1]`` set. Commands before it have taken effect.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Register write (byte 0 = 0x01)
     - Table write (byte 0 = 0x02)
   * - 1
     - register address
     - 0
   * - 3:2
     - 0
     - table address: bank in bits 10:8, row in bits 7:0
   * - 15:8
     - value, bits 7:0 in byte 8
     - entry, bits 7:0 in byte 8

Bytes 7:4 are ignored. Any other value of byte 0 is no operation. A
configuration packet takes no lookup and produces no output. The frame that
follows a configuration packet on ingress 0 sees every write of that packet:
its header beat is not accepted until all of them have taken effect. A frame
ahead of a packet on ingress 0 sees none of its writes. Frames on ingress 1
see a write either before or after it takes effect, and the order between them
is free.

Registers
---------

Registers are written only by configuration packets, are not readable, and
take their reset value at every reset. Unlisted addresses and value bits above
a register's field are ignored, and a clamp applies to the field as written
(5,000 written to ``AMSDU_LIMIT`` leaves 904 in bits 11:0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``AMSDU_LIMIT``
     - 11:0
     - 3839
     - Largest A-MSDU in bytes, without the 26-byte header. Values above 3,839
       read as 3,839, values below 64 as 64
   * - 0x01
     - ``MAX_MSDU``
     - 11:0
     - 2304
     - Largest MSDU in bytes. Values above 2,304 read as 2,304
   * - 0x02
     - ``MAX_SUBFRAMES``
     - 5:0
     - 16
     - Subframes in an A-MSDU. Zero reads as 1
   * - 0x03
     - ``TIMEOUT``
     - 15:0
     - 4096
     - Cycles from opening a context to its close. Zero reads as 1. A
       context closes once its age reaches the current value, so a smaller
       value written while it is open closes it at once where its age is
       already beyond
   * - 0x04
     - ``PCP_MAP``
     - 31:0
     - 0x76543210
     - TID of PCP ``p`` in bits ``4p+3:4p``
   * - 0x08 to 0x0B
     - ``DSCP_MAP0`` to ``DSCP_MAP3``
     - 63:0
     - DSCP / 8
     - TID of DSCP ``16k+i`` in bits ``4i+3:4i`` of ``DSCP_MAPk``
   * - 0x10 to 0x13
     - ``BSSID0`` to ``BSSID3``
     - 47:0
     - 0
     - BSSID of radio 0 to 3, first byte on the wire in bits 47:40

The effective maximum MSDU length is ``min(MAX_MSDU, AMSDU_LIMIT - 14)``, so an
empty context always admits a frame of that size. Both values are sampled once
for each frame, when its header beat reaches the converter, so a write that
takes effect after that never acts on that frame. Station index bits 10:9
select the radio and so the BSSID.

Subframes
---------

A frame becomes one A-MSDU subframe, as in the A-MSDU format of IEEE 802.11:

.. list-table::
   :header-rows: 1

   * - Frame
     - Subframe
     - MSDU length
   * - EtherType ``T``, payload ``P``
     - DA, SA, Length (big-endian), AA AA 03 00 00 00, ``T``, ``P``
     - ``len(P) + 8``
   * - Length ``N``, data ``D`` (first ``N`` bytes after the field)
     - DA, SA, Length ``N`` (big-endian), ``D``
     - ``N``

The Length field holds the MSDU length. A VLAN tag is removed in both cases.
Subframes follow each other padded to a multiple of 4 bytes, counted from the
start of the first subframe. Pad bytes are zero. The last subframe of an A-MSDU carries no pad, so
a pad is written only when the next frame joins.

Aggregation buffer and A-MSDU
-----------------------------

Each context owns one 4,096-byte buffer. Byte ``b`` of the A-MSDU is byte
``b mod 16`` of row ``b / 16``. The buffer holds the 26-byte QoS Data header
in bytes 0 to 25 and the first subframe from byte 26.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 1:0
     - Frame control
     - 0x88, 0x02 (QoS Data, From DS)
   * - 3:2
     - Duration
     - 0
   * - 9:4
     - Address 1
     - MAC address of the station entry
   * - 15:10
     - Address 2
     - ``BSSID`` of the station's radio, read at open
   * - 21:16
     - Address 3
     - ``BSSID`` of the station's radio, read at open
   * - 23:22
     - Sequence control
     - 0, filled in by the radio MAC
   * - 24
     - QoS control, low byte
     - TID in bits 3:0, A-MSDU present (0x80)
   * - 25
     - QoS control, high byte
     - 0

Software changes a ``BSSID`` register only while no context of that radio is
open. Addresses 2 and 3 are both taken when the context opens, a cycle apart,
so a write in that cycle can make them differ.

The A-MSDU length is 26 plus the bytes of all subframes and the pads between
them. It is at most 26 + 3,839 = 3,865 bytes.

Contexts
--------

A context collects the subframes of one (station index, TID). There are
``NUM_CONTEXTS`` of them. A context records the station index, key index, TID
and MAC address of the frame that opened it.

A frame whose lookup found (station, key, MAC) with TID ``t`` goes as follows,
when its header beat reaches the converter, which is after its lookup and not
before its second beat has been taken. A frame whose sender pauses after its
header beat is therefore handled as if it had come later.

1. If an open context has the same station index and TID but another MAC
   address or key index, that context is closed, and the frame continues at
   step 3. The new context gets the new entry, so no frame leaves under a
   stale address or key.
2. If an open context has the same station index, TID, MAC address and key
   index, and ``A + pad(A) + 14 + M <= AMSDU_LIMIT`` holds for its A-MSDU
   bytes ``A`` (without the header) and the effective maximum ``M``, the
   frame joins it. If the condition fails, that context is closed, and the
   frame continues at step 3.
3. A free context is opened for the frame: the lowest-numbered free one for
   ingress 0 and the highest-numbered for ingress 1. If none is free, the
   oldest open context that no pipe is writing and no waiting frame is about
   to join is closed, one for each frame, and the frame waits until a context
   is free.

``pad(A) = (4 - A mod 4) mod 4``. Frames of one station and TID keep their
order on one ingress pipe. Between the two pipes they are taken in the order in
which their header beats reach the converters, pipe 0 first in the same cycle.
The order at the ports between the two pipes is free, because a frame that
waits behind a long one or for its second beat reaches its converter
arbitrarily late. The packet processor sends the frames of one station and TID
on one pipe where their order matters.

A new context is provisional until its first frame is complete. If that frame
is dropped, the context is free again for a frame whose header beat reaches its
converter 12 or more cycles after the edge that accepts the dropped frame's
last beat at the port. On an idle pipe that is a header beat accepted 4 or
more cycles after that last beat. It takes a cycle more (13 and 5) where a
frame dropped for ``tuser[1]`` or its size has a subframe of more 16-byte
chunks than the frame has beats (an untagged frame whose last beat holds more
than 8 bytes, a tagged one more than 12), and where a tagged frame is dropped
for a length field larger than the frame. A frame of the same station and TID on the same
pipe whose header beat reaches its converter sooner continues in the context,
which then counts as opened by that frame (its age starts at that frame's
grant). A context without a subframe is never closed or sent.

A context closes, always between frames:

* right after a frame completes, when its subframe count reaches or passes
  ``MAX_SUBFRAMES``, or when a frame of the effective maximum could no longer
  join;
* when ``TIMEOUT`` cycles have passed since it was opened, once no frame is
  being written into it;
* in steps 1 to 3 above.

A context writes row 0 of its header (frame control, duration, addresses 1 and
2) into its buffer when it opens. A closing context writes the rows that still
wait for a Length field and its last partial row, one row a cycle, and is
queued for egress in the cycle after its close is decided, while those writes
are still on their way. Its first read waits for them. It is free again in the
cycle after its buffer has taken its last read.

Egress and descriptor
---------------------

Closed A-MSDUs are queued in close order. Each egress port sends one A-MSDU at
a time. A port is free for its next A-MSDU once every row of the current one
has been read from its buffer (the last rows then wait in the port's FIFO) and
its previous descriptor has been accepted, so a port moves from one A-MSDU to
the next without a gap. An A-MSDU is in flight on its port from its
assignment until its last beat is accepted. A free port takes the oldest
queued A-MSDU that may start on it:

* An A-MSDU may not start while an older one of the same station index and
  TID is queued or in flight on the other port, so A-MSDUs of one station and
  TID leave in order. Others may pass it.
* While one port is free and has nothing in flight, the other port takes an
  A-MSDU only if all that it has in flight is of that A-MSDU's station and
  TID. Two streams therefore never share a port while the other idles. An
  A-MSDU that the first rule keeps on a shared port waits for the last beat
  of its predecessor there, and then starts on the other port if that one is
  still free with nothing in flight.

When both ports are free in one cycle, port 0 takes the oldest A-MSDU that
may start on it and port 1 the next. Each port's choice is made a cycle
ahead, so an A-MSDU starts at the earliest in the cycle after the one in which
these rules let it start.

Beat ``k`` of an A-MSDU on egress carries row ``k`` of its buffer. ``tkeep`` is
all ones except on the last beat, where it has ``length mod 16`` ones (16 when
that is zero), and ``tlast`` marks the last beat.

One descriptor is issued for each A-MSDU when it is assigned to its egress
port. ``desc_valid`` never waits for the egress port's ``tready``, and egress
``tvalid`` never waits for ``desc_ready``. A port takes its next A-MSDU only
once its previous descriptor has been accepted. Descriptors leave in the order
in which their A-MSDUs were assigned, port 0 first when both are assigned in
one cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - station index
   * - 14:11
     - key index
   * - 18:15
     - TID
   * - 30:19
     - A-MSDU length in bytes, header included
   * - 36:31
     - subframe count
   * - 37
     - egress port
   * - 41:38
     - context
   * - 63:42
     - zero

Throughput
----------

Each ingress pipe takes one beat a cycle while the two pipes feed different
contexts, less at most one cycle for each frame (header growth). A frame's
header takes three cycles through the converter and the contexts unit: the
converter takes the first beat at T, the contexts unit registers its compares
at T+1 and grants at T+2, and the converter takes the next first beat at T+3,
in the cycle in which the grant arrives. A two-beat frame, the shortest that
is kept, therefore keeps the rate.

A closed A-MSDU keeps its context until its buffer has taken its last read.
The close is decided in the cycle of the last commit, the A-MSDU is queued in
the next cycle, and a free port starts it one cycle later. At idle egress the
context is free again

.. math::

   R + 5 + P

cycles after the last commit, with ``R`` the rows of the A-MSDU and ``P`` the
pair of its buffer (0 for contexts 0 and 1, 1 for contexts 2 and 3, and so
on). An A-MSDU of 12 rows returns in 17 to 19 cycles in ``hce`` and 17 to 20
in ``hce_c8``. Closes of different contexts proceed in the same cycle. A close
that still holds two Length rows waits one more cycle before its first read.

The rate holds while every frame that needs a new context finds one free. A
context is held from the grant that opens it until it can be granted again,

.. math::

   H = G + D + R + 7 + P + W

cycles later, with ``G`` the cycles from the grant of its first frame to that
of its last, ``D`` the last frame's cycles ``C`` (below) without the floor of
3, and ``W`` the cycles that the closed A-MSDU waits for a port. The last
commit comes ``D + 1`` cycles after the last frame's grant, the return takes
``R + 5 + P + W``, and a waiting frame is granted the context in the cycle
after it is free. Each pipe may keep ``k`` streams (station and TID) open at
once, one in ``hce`` and two in ``hce_c8``. Egress keeps up and every frame
finds a free context when all three of these hold:

* Every A-MSDU meets the egress condition. Its rows plus the cycles ``I``
  that its port idles before taking it are at most the cycles ``C`` that its
  frames take at ingress:

  .. math::

     \lceil (26 + \sum S) / 16 \rceil + I \le \sum C

  with ``S`` the bytes of a subframe (pad included). A frame of ``N`` beats
  takes ``C = N`` cycles, one more where its subframe has more 16-byte chunks
  than the frame has beats, and at least the header loop's 3. ``I`` is 0
  while ``tready`` and ``desc_ready`` stay high and no A-MSDU of the same
  station and TID holds the other port.
* The pipe's ``k``-th close after an A-MSDU of ``R`` rows comes no sooner than
  ``k (R - 1 + I)`` cycles after it. With one stream on a pipe that is the
  pipe's next close, and with two streams that alternate frame by frame it is
  the same stream's next close.
* At each grant that opens a context, the contexts that both pipes opened
  less than their ``H`` before it, that one included, are no more than
  ``NUM_CONTEXTS``. Any context may be granted, so ``P`` is taken as the
  highest pair, 2 in ``hce`` and 3 in ``hce_c8``. ``W`` is 0 where a port is
  free at the close. With both pipes in step and two streams on each that
  alternate frame by frame, the pipes close two A-MSDUs and ``C`` cycles later
  two more, which wait ``W = R - C`` for the ports.

A-MSDUs alike in size meet the second rule whenever they meet the first. A
short A-MSDU right after a long one does not, and must wait until the long one
has been read, or the ports fall behind and the buffers fill. A-MSDUs of one
to three subframes whose frames fill their last beat break the first rule,
because the 128-bit egress ports carry no more. Short A-MSDUs break the third
rule. In ``hce``, with one stream on each pipe, A-MSDUs of two 41-byte frames
(8 rows in 8 cycles) hold a context for ``H`` = 4 + 4 + 8 + 7 + 2 = 25 cycles
and open one every 8, so each pipe holds four and the pipes stall, while
three to an A-MSDU (12 rows in 12 cycles, ``H`` = 33) keep the rate. In
``hce_c8``, with two streams on each pipe, A-MSDUs of four 32-byte frames (12
rows in 12 cycles) wait 9 cycles for a port and break the third rule, and a
frame that finds no free context closes an open A-MSDU early (Contexts). Both
egress ports together carry two beats a cycle, so one stream of 32-byte
frames on each pipe of ``hce``, four to an A-MSDU, and two streams of 80-byte
frames on each pipe of ``hce_c8``, four to an A-MSDU, use every egress cycle
and keep the rate.

The rules are checked by simulation of the RTL, not proved. For equal
untagged frames of 17 to 400 bytes, two to four to an A-MSDU, with one stream
on each pipe and, in ``hce_c8``, two, every case that meets them kept the rate
with both pipes starting in the same cycle, and every other case missed it.
With either pipe starting 1 to 24 cycles after the other, the cases that meet
them kept the rate too, but for one. With two streams on each pipe of
``hce_c8``, frames of 57 and 58 bytes two to an A-MSDU fill both egress ports
in every cycle. With ingress 0 starting 16 to 19 cycles after ingress 1, one
to six of their A-MSDUs close early within 100 cycles of the first descriptor,
and each pipe takes up to 6 cycles more than the rate for 480 frames. The
integration notes give the sizes that the rules admit.

Latency
-------

On an idle engine with the default six contexts and ``MAX_SUBFRAMES`` at 1, the
first beat of a two-beat frame's A-MSDU appears on egress after the edge that
completes the frame's header beat at the ingress port by the cycles below, the
same on both pipes.

.. list-table::
   :header-rows: 1

   * - Two-beat frame
     - Cycles
   * - Untagged with an EtherType, up to 24 bytes; tagged with an EtherType,
       up to 28 bytes; untagged length-encoded; tagged length-encoded, up to
       20 bytes
     - 26
   * - Any other
     - 27

Eight of those cycles are the station lookup, up to the edge that loads the
station and key at the converter, and the figures are the same for every bank
and both candidates. A lookup that took longer for one bank would show there
as a longer latency.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Station bank
     - Lookups of both pipes in one cycle
     - Pipe 0 first. Both results keep the fixed lookup latency
   * - Station bank
     - Lookup and table write
     - The lookup first. The write waits for a free cycle of its bank
   * - Station entry
     - Lookup on ingress 1 and a table write of the same entry
     - Free: the lookup sees the old or the new entry
   * - Context
     - Both pipes' frames for one (station, TID)
     - The frame whose header beat reaches its converter first goes first,
       pipe 0 in the same cycle. The other waits until that frame completes
       or is dropped, then joins if it fits. The order at the ports between
       the two pipes is free
   * - Context
     - Both pipes need a new context and one is free
     - Pipe 0 takes it. Pipe 1 waits for the next
   * - Context
     - A frame is being written when the context times out
     - The close waits for the end of the frame
   * - Buffer
     - Pipe write, contexts unit write and egress read
     - One access a cycle. A pipe writes only an open context that it owns,
       and the contexts unit writes row 0 of a context that has just opened.
       A closing context's own write waits a cycle while a pipe's last write
       to it is on its way, and its first read waits for its closing writes
   * - Egress port
     - Two A-MSDUs may start
     - The older first, subject to the order rule above
   * - Descriptor
     - Both ports assigned in one cycle
     - Port 0's descriptor first
   * - Registers
     - Write while frames pass on ingress 1
     - Free: each frame sees the values as they stand when its header beat
       reaches its converter (the maps when its second beat is taken), old or
       new

Reset
-----

``rst_n`` passes a two-flop synchronizer and two distribution stages, and then
resets the control state synchronously. Buffers and the data path are not
reset. When the reset ends, each station bank clears the valid bit of its 256
rows, all banks at once, in 256 cycles. Registers return to their reset
values, all contexts are free, all queues are empty, and an A-MSDU that was
leaving is cut off. ``tready``, ``tvalid`` and ``desc_valid`` fall a cycle
before the control state takes its reset, so no transfer completes at that
edge, and they are held low until it ends.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Counting
     - ``clk`` edges, the first edge that samples the new level of ``rst_n``
       being the first
   * - ``rst_n`` low, least
     - 4 (2 synchronizer + 2 distribution stages)
   * - From ``rst_n`` low to ``tready``, ``tvalid`` and ``desc_valid`` low,
       at most
     - 4
   * - From ``rst_n`` high to ``tready`` high
     - 261 (4 stages, 256 clear cycles, 1 port register)
   * - Minimum reset length, ``rst_n`` low to ``tready`` high
     - 4 + 261 = 265

No port accepts a transfer while the logic behind it is in reset or during the
table clear: ``ig0_tready`` and ``ig1_tready`` are low, and ``eg*_tvalid`` and
``desc_valid`` are low. A frame whose beats were being sent when reset came
must be sent again from its first beat. In the first cycle in which ``tready``
is high, a beat is accepted normally, and a lookup of an entry written before
the reset misses.

Scan
----

``scan_en`` is 0 in operation, and ``scan_out`` then shows the last flip-flop
of each chain, which has no meaning outside shift. With ``scan_en`` at 1 the
clock runs at 10 ns,
every clock gate is open, and each of the 16 chains shifts one bit a cycle
from ``scan_in[i]`` to ``scan_out[i]``. ASAP7 scan flip-flops have only an
inverted output, so a chain inverts its data at each flip-flop.

Derivative hce_c8
-----------------

``hce_c8`` is the engine with eight contexts (``NUM_CONTEXTS`` = 8) behind the
same ports, in the same order on the south edge. Everything on this page holds
for it as well, except the figures in this table. Release 1.0, ``hce`` with
six contexts, does not change.

.. list-table::
   :header-rows: 1

   * - Item
     - ``hce``
     - ``hce_c8``
   * - Contexts and aggregation buffers
     - 6
     - 8
   * - SRAM macros (station banks and buffers)
     - 14 (8 and 6)
     - 16 (8 and 8)
   * - Context that ingress 1 opens first on an idle engine
     - 5
     - 7
   * - Read chain stages between the buffers and egress
     - 3
     - 4
   * - Egress FIFO rows and read credits, each port
     - 10
     - 11
   * - Open streams at the full ingress rate, within the Throughput rules
     - One on each pipe
     - Two on each pipe
   * - Idle latency of a two-beat frame (see Latency)
     - 26 or 27 cycles
     - 27 or 28 cycles
   * - Return of a closed 12-row A-MSDU at idle egress (see Throughput)
     - 17 to 19 cycles
     - 17 to 20 cycles
   * - Minimum reset length (see Reset)
     - 265 cycles
     - 265 cycles

Contexts are numbered 0 to 7, and the context field of the descriptor (bits
41:38) carries all eight. The read chain has one stage for each pair of
buffers, so the fourth pair adds a stage and every A-MSDU reaches egress one
cycle later than in ``hce``. The lookup's share of the latency is still 8
cycles, the same for every bank and both candidates. Each egress port counts
one more credit for the longer read loop and still sends one beat a cycle.
With eight contexts each pipe may keep two streams open at the rate of the
Throughput section, for the traffic that meets its three rules, where the
highest pair is 3. Reset takes as long as in ``hce``,
because neither the synchronizer nor the table clear depends on the number of
contexts.
