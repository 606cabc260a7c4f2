Design review
=============

The plan was reviewed before design work by reading it against the
requirements. Each finding below comes with a concrete failing case, and the
plan was changed before the RTL was written. A second round worked further
cases through the plan (S1 to S6). Each row names the testbench run or the
flow check that covers it. Bench runs are the ``+test=`` names of the
top-level testbench, listed in the testbench's notes under Runs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Header beats on both pipes in one cycle whose candidates share a
       bank. With the bank serving pipe 1 a cycle later, pipe 1's result
       arrives after its header has left a fixed delay line. A table write
       after a configuration packet delays pipe 0 the same way.
     - Fixed lookup latency of 7 with one arbitration slot. Runts are
       dropped before the lookup, so a bank sees at most two requests in two
       cycles. Table writes yield to lookups. A result FIFO of 4 per pipe.
     - Bench run ``contention``: same-bank header beats for every
       overlapping bank pair, back-to-back minimum frames, a table write
       into the busy bank, a frame right after a configuration packet.
   * - R2
     - high
     - With one chain register per buffer pair, buffers have different read
       latencies, and rows of two buffers meet in the last stage when a port
       moves from a far buffer to a near one.
     - Every buffer has the same read latency. The read command is delayed by
       the stages its data skips, and the egress credits count that depth.
     - Bench run ``review``: close buffer 0 then the last buffer, and the
       reverse, to one always-ready port, byte-compared.
   * - R3
     - high
     - A context closes on its count or timeout while both pipes are busy.
       Its Length and tail rows wait for a pipe slot while an idle egress
       already reads the buffer.
     - A closing state. The contexts unit writes row 0 and the last partial
       row through a local write port, and only then queues the context.
     - Bench run ``review``: count limits 1 and 2 and a timeout right after a
       last beat with both pipes busy and one egress idle. Assertion in the
       buffer wrapper that no buffer is read and written in one cycle.
   * - R4
     - medium
     - A 64-byte frame that opens a context completes two more rows than it
       has beats, so a burst to new stations stalls too often.
     - Row 0 of the header is written by the contexts unit at close, never
       by a pipe.
     - Bench run ``workload``, which prints ``ingress_stall_excess``.
   * - R5
     - high
     - A-MSDUs of one to three subframes whose frames fill their last beat
       need more egress beats than ingress cycles.
     - No design fix, because the port widths are fixed. The interface
       specification states the condition 26 + sum(S) <= 16 x sum(N + 1).
     - Bench run ``workload`` stays within it. Bench run ``review`` runs
       outside it and prints ``ingress_stall_outside``.
   * - R6
     - medium
     - A frame that opens a context and is then dropped leaves an empty
       context that times out into a bare header with a count-0 descriptor.
     - A new context is provisional until its first frame commits. A dropped
       frame frees it, and a context without a subframe is never closed.
     - Bench run ``review``: drops into a new context with free and with all
       busy contexts. No egress data and no descriptor.
   * - R7
     - medium
     - A register write in mid-frame raises the maximum MSDU so that an
       A-MSDU overruns its buffer, or lowers the limit so that no context
       admits any frame.
     - Both registers are sampled once per frame at its header beat. The
       effective maximum is min(MAX_MSDU, AMSDU_LIMIT - 14), so an empty
       context always admits a frame of that size.
     - Bench run ``review``: register writes while ingress 1 streams into a
       nearly full context. Assertion in the contexts unit that the length
       stays within the buffer.
   * - R8
     - medium
     - The channels between facing buffers were to hold input registers,
       hold buffers, read registers and chain gates, about 90% of their free
       area.
     - Channels hold only the wrapper input registers and their hold
       buffers. Read registers and the chain sit in a strip under the row.
       Halos are set in the floorplan script.
     - Floorplan check in CI: channel cell density at most 60% after global
       placement.
   * - R9
     - low
     - Clearing the table through the request crossbar takes 512 cycles, not
       256, so the reset length was derived wrongly.
     - A clear counter in each bank wrapper, all banks at once. The reset
       length is derived from it in the interface specification.
     - Bench run ``reset``: the time ``tready`` stays low, and a lookup of an
       entry written before the reset in the first cycle after it.
   * - R10
     - low
     - A core of 255 by 182 um with a 2 um margin gives a die of 1.392 to 1.
     - The die is 1.4 to 1, and the core is derived inside it at 52%.
     - Floorplan check in CI: die ratio and utilization.
   * - R11
     - low
     - A single 65-byte frame is padded to a multiple of 4 at the end of its
       A-MSDU, so egress sends pad bytes after the last MSDU.
     - Pads stand only between subframes. A pad is written when the next
       frame joins.
     - Bench run ``review``: last MSDU lengths of 1, 2 and 3 modulo 4, with
       the descriptor length and the last ``tkeep``.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - high
     - A station index is given to a new MAC address and key while its
       context is open. A match on station and TID alone appends the new
       station's frame to the old A-MSDU, which leaves with the old address
       and key.
     - A context keeps the MAC address and key index of its opening frame.
       Same station and TID with another address or key closes it and opens a
       new context.
     - Bench run ``config``: an entry replaced while its context is open.
   * - S2
     - high
     - A short A-MSDU of one station and TID starts on the free port while a
       long earlier one of the same station and TID is still leaving on the
       other port, so the radio receives newer frames first.
     - An A-MSDU may not start while an older one of the same station and TID
       is queued or still being sent. Others may pass it.
     - Bench run ``review``: a throttled long A-MSDU and a short one right
       behind it.
   * - S3
     - high
     - A frame behind a configuration packet that adds its station is looked
       up before the table write lands, because the write yields to pipe 1's
       lookups, and the frame is dropped.
     - After a configuration packet, ingress 0 accepts no header beat until
       every write of the packet has taken effect.
     - Bench run ``contention``: a frame right after the packet that adds its
       station, with pipe 1 loading the bank.
   * - S4
     - medium
     - If the descriptor waits for egress data to be accepted, or egress data
       waits for the descriptor, a radio MAC that does the opposite hangs.
     - ``desc_valid`` never waits for egress ``tready`` and egress ``tvalid``
       never waits for ``desc_ready``. A port's next A-MSDU waits until its
       previous descriptor is taken.
     - Bench run ``backpressure``: MAC models that wait in each direction.
   * - S5
     - medium
     - With one BSSID for four radios, stations of radios 1 to 3 get headers
       with the wrong BSSID.
     - One BSSID register for each radio, selected by station index bits
       10:9.
     - Bench run ``config``: stations on all four radios.
   * - S6
     - medium
     - An 802.3 frame with a length field gets a SNAP header and keeps its
       Ethernet padding, so the receiver discards it.
     - A type or length value of 1,500 or less is kept as the Length, and
       only that many bytes are copied.
     - Bench run ``limits``: a 60-byte frame of length 38 with padding, and a
       length field larger than the frame.

Hand-off views
--------------

Found after release 1.0 by reading its Liberty views at a top level against
the flat block's own sign-off (integration notes, Timing at the top), and
fixed in release 1.0.1. The layout did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - H1
     - high
     - The views read every input path better than the block's own sign-off,
       setup at SS by 49 to 64 ps and hold at FF by 24 to 32 ps. A top that
       closes input hold on them with less than about 30 ps in hand fails
       where the flat block would not. The views carried no on-chip variation
       on their check arcs, and the hand-off budgets counted from the plain
       mean clock arrival, where the block counts from a reference register's
       late arrival for ``-max`` and early arrival for ``-min``.
     - The views are written with the block's derates, and the hand-off
       budgets count from the reference register's late and early arrival at
       each corner.
     - ``make handoff-compare`` fails on any interface, direction and check
       where a view reads more than 5 ps better than the flat block;
       ``test-handoff-compare`` writes views as release 1.0 did and sees them
       fail. Run 19.
   * - H2
     - medium
     - The views' ``rst_n`` arc carries the clock tree's insertion, so the
       500 ps bound at the top allowed 377 ps more at SS than the block's
       constraints do (release 1.0 views: +755.4 ps at the top against
       +378.1 ps in the block).
     - The hand-off bound is 500 ps less the early insertion to the
       synchronizer at each corner.
     - The top-level read times ``rst_n`` against the bound at each corner;
       ``handoff-compare`` has a reset row, and ``test-handoff-compare`` sees
       the release 1.0 bound fail. Run 19.
   * - H3
     - medium
     - Scan shift was read at the top once by hand, not by the check.
     - Shift-mode views for each corner, read at the top under hce_shift.sdc.
     - ``make handoff-check`` times every boundary path in shift at SS, TT and
       FF and fails on a missing constraint or a negative slack;
       ``test-handoff-check`` shows a negative shift budget failing. Run 19.

Derivative hce_c8
-----------------

The plan for the eight-context derivative (design plan, Derivative hce_c8)
was reviewed by reading it against the requirements and release 1.0's
figures. The plan was changed for each row below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - medium
     - At 52% the core grows from 266.2 x 188.7 um to about 286 x 203 um,
       and the ingress pins spread about 9 um further east. With the lookup
       unit held against the south edge, the farthest station bank stands
       about 167 um from it instead of about 150 um, while the lookup already
       takes exactly its limit of 8 cycles.
     - The lookup unit's hash, request and return registers stand at release
       1.0's distance from the macro row. The stage from the port register to
       the hash registers takes the extra distance of about 14 um.
     - Placed slack of the farthest bank's request and return stages,
       reported before the derivative's freeze. The lookup measured at the
       converter for every bank, candidate and pipe on the derivative's final
       netlist: ``make DESIGN=hce_c8 lookup-latency NETLIST=<final netlist>``.
       Run 20: the placed stage gave +357.9 ps (request) and +483.6 ps
       (return) at the worst banks, and the lookup took 8 cycles everywhere
       on the RTL and the final netlist. The hash registers stand 6 um
       further from the row than in release 1.0 (``make lookup-place``).
   * - D2
     - medium
     - Both products would be the module ``hce``, with two LEF macros,
       Liberty cells and GDS top cells named ``hce`` of different size and
       pins. A library that holds both mixes them up without an error. A
       define in rtl/hce.sv would also change the frozen RTL of release 1.0.
     - The top module ``hce_c8``, in a file of its own, instantiates ``hce``
       with eight contexts, and the testbench selects it by a define of its
       own. rtl/hce.sv stays byte for byte the same. Every view carries the
       name of its own product.
     - ``make synth`` for release 1.0, with its netlist equal by SHA-256 to
       that of its release run. ``make DESIGN=hce_c8 handoff-check`` reads
       views named ``hce_c8``. Runs 20 and 21.
   * - D3
     - low
     - Six mirrored pairs of 41.6 um with 1 um gaps take about 255 um, not
       240 um, which leaves about 30 um east of the row for the read chain's
       turn, against 52 um in release 1.0. A die of 289 x 206 um is 52.6%
       utilized, not 52%.
     - A row of about 255 um and a die of about 290 x 207 um. The read
       chain's turn is planned in the narrower strip.
     - ``make DESIGN=hce_c8 check-floorplan`` (ratio, utilization, row
       inside the core). Routing congestion east of the row after
       ``make DESIGN=hce_c8 global-route``. Run 20: 52.05%, ratio 1.4000, row
       ending about 28 um from the east edge, one overflowing gcell in the
       strip and no router violation.

These cases were not worked through in that round:

* Setup of the write broadcast and of the read chain along a row 42.6 um
  longer.
* The drain buffers' clock gate branches, which reach up to about 172 um.
* The egress FIFO depth against the longer credit loop.
* Static drop and SLVT share at the new outline.
* Whether contexts close and free fast enough for four open streams of
  two-beat frames. The testbench's four-stream workload settles this one.
  In run 20 it fails: the frame header loop takes 4 cycles where 3 are
  allowed, and contexts free too late for a round of four two-beat
  A-MSDUs (run record "Derivative hce_c8: layout and first whole
  sign-off").

Run 25, the release run of ``hce_c8`` on release 1.1's RTL, measured these
on its layout as far as a run can (run record "Release of hce_c8 and hce from
one checkout"): setup at SS is +43.4 ps, on a path from ``eg0_tready`` into
egress port 0's count, so neither the write broadcast nor the read chain
binds; the drain buffers' gated branches hold the latest registers at SS (up
to 474.6 ps against a mean of 394.9 ps), and a scan chain that ended behind
buffer 4's input gate missed the port skew in run 24, which the choice of
chain ends near the mean answers; the drop is 1.07% and the SLVT share
1.88%; the four-stream workload passes with no stall beyond one a frame.

The egress FIFO depth against the longer credit loop was worked through
during release 1.2, by reading the drain's RTL and with a bench of the drain
group. No back-pressure pattern idles a port while data waits, and the RTL
does not change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D4
     - low
     - The read chain of ``hce_c8`` has four buffer pairs, one more than
       ``hce``, so a read holds its credit for 11 cycles where ``hce`` holds
       it for 10. The loop is the issue register, one command stage for each
       pair up to the buffer's own, the buffer's input register, the macro,
       its read register, one data stage for each pair from its own to the
       last, the FIFO entry and the pop, which returns the credit for the next
       cycle. The pairs cancel, so the loop is the same for the nearest and
       the farthest buffer. Had the FIFO kept one credit fewer than the loop,
       a port with ``tready`` always high would idle one cycle in 11 (one in
       10 in ``hce``), and a 12-row A-MSDU would take 13 cycles.
     - No idle pattern exists, and the RTL does not change. The FIFO depth
       and the credits are the number of pairs plus 7, which is 10 in ``hce``
       and 11 in ``hce_c8`` and equals the loop. A credit returned by a pop
       issues the next read one cycle later, and that row can be popped
       exactly one FIFO depth after the pop, when the rows held before it have
       left. After ``tready`` has been low for any number of cycles, the full
       FIFO and the output register cover the loop, and the next A-MSDU,
       picked a cycle ahead, is read in the cycle after the last read of the
       one before. No credit is spare, so a register added to the loop needs
       one more entry.
     - ``make egress-credit`` runs a bench of the drain group at 6 and 8
       contexts, with every buffer refilled and closed again as soon as it
       is free. Its 24 runs of 20,000 cycles have ``tready`` always high, low
       and high in turn (1 and 1, 4 and 12, 12 and 4, 14 and 2, 48 and 16,
       32 and 48 cycles) or random at 30%, 60% and 90%, with A-MSDUs of 12,
       3 to 40 and 200 to 240 rows, and take about 6 seconds. Every read took
       8 cycles (``hce``) and 9 (``hce_c8``) from the issue to the FIFO, and
       no cycle with ``tready`` high and ``tvalid`` low followed a read held
       for a credit. ``make test-egress-credit`` runs the same set on a copy
       of the egress with one FIFO entry fewer and must see it fail. The copy
       idled one cycle in 10 (``hce``) and one in 11 (``hce_c8``) with
       ``tready`` high, and 16 of its 24 runs failed. The same bench was run
       once over 2,504 runs with A-MSDUs of 3 to 240 rows, with ``tready``
       low for 1 to 48 cycles and high for 1 to 48, or random at 10% to 90%,
       and no such cycle followed a read held for a credit. With 12 rows or
       more no idle cycle occurred at all, about 1,480 gapless moves between
       buffers per port at constant ``tready``. The idle cycles between
       shorter A-MSDUs came from A-MSDUs not yet closed or picked, or from
       the one cycle that an idle port waits behind the other port's start.
       Bench runs ``backpressure`` and ``order`` pass on both products.

Release 1.1
-----------

The plan for release 1.1 (design plan, Release 1.1: header loop and context
return) was reviewed by reading it against the interface specification, the
macros' views and release 1.0.1's measured return. The plan was changed for
each row below. Two of the fixes differ from the first proposal, as the last
column says.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - high
     - An aim of 18 cycles from the last commit to the free cannot be met by
       the proposed changes. At idle egress a 12-row A-MSDU has no earlier
       read to overlap, the close still writes rows 0, 9 and 11 of one
       single-port macro in 3 cycles, and the earliest free comes after the
       last read: 3 + 4 + 12 + 1 = 20 cycles at the head of the chain and more
       further down. With one close engine, the second of two closes in one
       cycle waits 3 cycles more, past the bound of about 24 cycles, and the
       frame that then finds no context evicts an open A-MSDU.
     - Row 0 is written when the context opens, so a close writes at most
       the held Length rows and the tail row. Every context has its own local
       port, so closes in different buffers overlap. The pick runs during the
       closing writes. The aim is 20 cycles for the farthest buffer, from its
       parts.
     - ``make return-probe`` on both products' workload, which has a phase of
       two-beat frames with both pipes closing in one cycle: the return of
       every context at idle egress, by buffer pair and by context. Bench run
       ``review``, second part, section E1, uses every context with both
       pipes closing in one cycle. The workload of both products at excess 0.
   * - E2
     - high
     - A pick that ties a closed context to the port expected to free first
       reorders A-MSDUs. Port 1 has 8 rows left and takes C (station S, TID
       5), then ``eg1_tready`` stays low for 300 cycles. S's next A-MSDU D
       closes, port 0 finishes and takes D, and D's MSDUs leave before C's.
       Without D, port 0 idles while C waits.
     - No A-MSDU is tied to a port before the port takes it. Each port takes
       the oldest queued A-MSDU that may start on it, port 0 first when both
       take in one cycle, from picks made one cycle ahead. An A-MSDU still may
       not start while one of its station and TID is queued before it or in
       flight on the other port. This keeps the specification's rule that
       other A-MSDUs may pass, where the first proposal had one shared head
       register in strict close order.
     - Bench run ``review``, second part, section E2: 300 cycles of
       back-pressure on one port while two A-MSDUs of one station and TID
       close in turn, order checked against the model, and both ports taking
       in one cycle with descriptors in port order.
   * - E3
     - medium
     - A context freed one cycle after its last read address is granted to
       a waiting frame at about m+3 and loads length 26, while the old
       A-MSDU's last row leaves the chain at about m+5. An egress port that
       formed ``tkeep`` and ``tlast`` from the context's length would send 10
       bytes in place of 7 and never assert ``tlast``.
     - The port copies the length when it takes the A-MSDU, and the flush
       reads the descriptor's fields in that cycle. The read command carries
       the last flag to the buffer. Nothing reads a context's registers after
       the A-MSDU has started.
     - Bench run ``review``, second part, section E3: a waiting frame granted
       the freed context at the earliest cycle, for last rows of 1 to 16 bytes,
       with ``tkeep``, ``tlast`` and the descriptor checked against the model.
       The flush asserts that a port takes only a context that the contexts
       unit still holds as closing or queued.
   * - E4
     - medium
     - The fakeram has one address and no write mask, so overlapped closing
       writes to rows 0, 9 and 11 of one buffer need three cycles, and two
       writes issued in one cycle lose one, which sends row 0 or the tail
       row out stale.
     - One write a buffer a cycle, merged only within one row, and row 0 at
       the open. A closing write waits a cycle while a pipe's last row for
       the same buffer is in the write crossbar.
     - The buffer wrapper asserts at most one access a cycle. Bench run
       ``review``, second part, section E4: last subframes whose Length field
       lies in the tail row, in an earlier full row, and an A-MSDU whose length
       is a multiple of 16.
   * - E5
     - low
     - The plan kept the lookup at 7 cycles, while release 1.0 measures 8 at
       the converter. A specification or test that states 7 fails on the
       released design, or leads to a delay line one stage short.
     - The lookup keeps its released latency of 8 cycles at the converter,
       and the delay line is unchanged. The specification and the bench's
       figure state 8.
     - ``make lookup-latency`` on both products' RTL and final netlists,
       and the bench's ``lookup_cycles`` figure.


Release 1.2
-----------

The plan for release 1.2 (design plan, Release 1.2: clock power and hold
recovery) was reviewed by reading it against the requirements, the whole
plan, the recorded clock tree attempts, release 1.1's figures, the flow's
settings and the constraints, with a breakdown of ``hce_c8``'s release power
run by instance. The plan was changed for each row below. Figures of the
release layouts are from run 31 (runs/r15_release_1.2.rst), those of the
attempts from runs 26 to 29.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - G1
     - high
     - A tree builder limit of 60 ps leaves the builder no room, since it
       keeps 63 ps of any limit for legalizing and routing (run 15: skew
       136 ps), and a looser limit added hold cells (run 16). The spread comes
       from the clock gates' branches, not from the limit.
     - The limit stays at 74 ps. A gate whose registers spread wider than
       60 um is split by cluster, each part placed among its registers.
     - Clock tables after each attempt (runs 26 to 29) and on the sign-off's
       extraction of run 31: spread 48.5 ps in ``hce_c8`` (release 1.1: 75.4
       ps) and 73.7 ps in ``hce`` (78.8 ps), so ``hce`` misses the aim. By
       attempt, on the flow's extraction: ``hce_c8`` 91.4, 77.8, 50.2 and 65.8
       ps, ``hce`` 63.4, 101.9, 77.4 and 78.0 ps; the split gates gave
       ``hce_c8`` its 50 ps.
   * - G2
     - high
     - Clocking input port registers at the mean misjudges the input hold,
       which counts from the reference's early arrival at FF against the
       capture register's late one. A lead taken off the successors' hold
       moves cells between classes, an earlier output register loses hold,
       and the ``eg*_tready`` capture holds ``hce_c8``'s worst setup path.
     - Input port registers may lead by a figure computed at FF with their
       plain shift successors, output registers stay at the mean or later, the
       tready capture keeps its setup, and hold cells are counted over all
       classes. Release 1.2 takes no lead: the hold target was met without
       it, and every port register stays where the tree puts it.
     - Hold cells by class before and after, output hold at FF and the tready
       paths' setup at SS, run 31: port-path hold cells 597 in ``hce_c8``
       (release 1.1: 525) and 559 in ``hce`` (645), now most of the 703 and
       672; hold at FF +0.8 and +2.5 ps, not on a port path; ``hce``'s worst
       setup path is the ``eg1_tready`` capture at +51.9 ps, since the ECO
       stage gives back slack above 50 ps.
   * - G3
     - medium
     - Run 25's chain ends moved by up to 31 ps from the estimate after the
       tree to the sign-off (chain 13 from -6.6 to +24.0 ps), so an end
       accepted at +10 ps could read about +41 ps. The estimate also used the
       scan cells' mean at SS on placement parasitics.
     - Chain ends are chosen on global routes after the tree, where run 25's
       drain buffer registers lay within 1 ps (median) of their routed
       arrival, against 17 ps on the placement estimate. One flow serves both
       products. The target is claimed from the sign-off's port skew at every
       corner.
     - The sign-off's port skew at SS, TT and FF, and the table of each chain
       end's estimate against its figure on the sign-off's extraction
       (``make chain-ends``), run 31: port skew 17.1, 11.6, 10.5 ps
       (``hce_c8``) and 17.1, 12.6, 11.6 ps (``hce``) at SS, TT, FF; at SS on
       the sign-off's extraction every chain end lies within 6.4 ps
       (``hce_c8``) and 13.6 ps (``hce``) of the mean, and within 4.3 and 9.1
       ps of its estimate after the tree (run record, Chain ends).
   * - G4
     - medium
     - A target of 10% less standard-cell power did not follow from the
       causes: runs 16 and 17 removed 3,000 hold cells and the power stayed.
       The power lies in the registers and the tree buffers.
     - A lever on the tree's cells and clusters and a target of 20% less
       clock network power, the standard-cell power given by class with
       leakage by threshold voltage, and hold cells of the RVT delay cells
       and buffers only.
     - ``make power-breakdown`` on the sign-off's power run of release 1.1
       (run 25) and of run 31, and ``make power-estimate`` after the tree and
       after global routing for each attempt: clock network 5.252 mW
       (``hce_c8``, -7.3%) and 5.225 mW (``hce``, -3.6%), so the 20% target is
       missed. Standard cells 22.633 and 23.978 mW (-1.6% each), SLVT leakage
       10.0 and 11.2 uW (17.5 and 22.2), hold cells all RVT.
   * - G5
     - medium
     - Ordering scan cells by clock arrival alone interleaves leaves, so
       nearly every hop crosses leaves, captures 1 to 2 ps after it launches,
       and loses the common clock path.
     - Each leaf's cells stay together, the leaf runs go from the latest
       arrival to the earliest, and the chosen end stays last.
     - Scan-path hold cells before and after, and the own scan shift check on
       both final netlists, run 31: scan-path hold cells 37 in ``hce_c8``
       (release 1.1: 1,204) and 31 in ``hce`` (1,362); the own scan shift check
       passes on both final netlists, 16 chains of 1,529 or 1,530 and of 1,403
       or 1,404 cells.

Not checked in this round: the effect of smaller leaf buffers on the clock
slew at the SRAM clock pins, and whether splitting the drain gates changes the
SRAM taps' lead over their input registers. Both are measured in run 31:
the clock slew at TT is 36.7 and 36.8 ps at its worst register pin
(60 ps allowed), and the drain buffers' SRAMs keep a lead over their input
registers, with the worst hold at FF into buffer 3's SRAM at +0.8 ps in
``hce_c8``. The slew at the SRAM clock pins themselves was not read
separately.


Release 1.2.1 and the speed grade
---------------------------------

The plan for release 1.2.1 and the speed grade (design plan, Release 1.2.1:
the clock pin of the hand-off views, and Speed grade at 1.2 GHz) was reviewed
by reading it against the requirements, the whole plan, the speed grade's
limits and release 1.2's records and RTL, with cases worked through at the
limits, at mode changes and against the budgets at 833 ps. The plan was
changed for each row below. Figures of the release layouts are from run 36
(runs/r17_release_1.2.1.rst), those of the speed grade from runs 32 and 33
(runs/r16_speed_grade_scale.rst) and, for the closure of rows P2 and P5, from
runs 39 and 40 (runs/r18_release_1.3_closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - high
     - The bench instantiates ``hce_c8`` under its define and ``hce``
       otherwise, so with the top ``hce_1g2`` the sign-off's bench, gate
       simulation and power run would find no device under test.
     - The bench gains the define ``HCE_1G2``, which selects ``hce_1g2`` at
       six contexts, before the closure starts.
     - ``signoff run signoff/hce_1g2.toml --only lock,design,bench`` in
       ``make ci``: design 14 of 14, bench 15 of 15, lookup 8 cycles and
       ingress stall excess 0, as ``hce``.
   * - P2
     - high
     - A registered ``eg0_tready`` alone loses a beat when the ready falls
       while ``eg0_tvalid`` shows it, and repeats one when it rises. At
       833 ps the ready inputs read about -106 ps and the egress data
       outputs -13.9 and -2.5 ps.
     - The egress output stage becomes a skid stage (the pin's ready drives
       only the output registers' load enable and the choice among held
       beats, a registered copy drives pop, count, credits and the last-beat
       flag), the same for ``desc_ready``, and the pin-to-enable path gets
       its own budget. The egress outputs are closed by layout.
     - Closed in release 1.3 (425af29, design plan, Release 1.3). The
       locked bench passes unchanged in all three products, and its
       backpressure and mixed runs fail a copy whose egress stage reads a
       registered ``tready`` instead, and one whose descriptor queue reads a
       registered ``desc_ready`` (``make test-skid-stage``: "egress 0
       changed a beat that was not taken", "desc_valid fell before the
       descriptor was taken"). At 833 ps on the sign-off's extraction of
       the release run 41 the worst ready path, ``eg1_tready`` into an
       egress output register, meets setup with +28.2 ps.
   * - P3
     - medium
     - The bench derives its lookup figure from the idle latency from a
       header beat to the first egress beat. A register added on that path
       makes the figure 9 in every product while the converter still reads
       8.
     - RTL changes keep the idle latency (27 cycles in ``hce``, 28 in
       ``hce_c8``), a beat that finds the output registers empty goes
       straight into them, and the converter is closed by layout or by
       moving logic between its existing stages.
     - No RTL changes in release 1.2.1. The bench's lookup figure is 8 in
       all three products and ``make lookup-latency`` 8 on both released
       final netlists (run 36). With release 1.3's skid stage the bench's
       figure stays 8 in all three products (``make ci`` at 6d64854).
   * - P4
     - medium
     - Before the tree, ``clk`` drives the clock gates and registers
       directly and the builder adds the root buffer itself, so a query for
       the buffer that the clock port drives finds nothing, and the reset row
       stays 8.7 and 5.5 ps better than the flat block.
     - A buffer of the root cell is inserted on ``clk`` next to the pin and
       fixed, and the tree is built from its output. The builder's own root
       buffer on the port's net goes after the tree.
     - ``make handoff-compare`` in both products (run 36): the reset row
       reads 0.1 ps better than the flat block in both, and no interface
       more than 0.8 ps (``hce``) or 2.8 ps (``hce_c8``) better. The views'
       clock pin capacitance at SS is 2.34 fF (``hce``) and 2.33 fF
       (``hce_c8``), against release 1.1's 2.9 and 2.3 fF and release 1.2's
       13.6 and 10.0 fF.
   * - P5
     - low
     - The port skew bar at 833 ps is the larger of 5% of the period and
       30 ps, 41.65 ps, not 41.7 ps.
     - 41.65 ps in both tables.
     - The sign-off's port skew of ``hce_1g2`` in the release run 41:
       29.8, 25.7 and 23.8 ps at SS, TT and FF, against 41.65 ps (run 39:
       30.2, 25.9 and 23.9 ps).

Not checked in this round: reset and scan shift slack at 833 ps, the drop
with the scaled macro power, and whether a registered ``desc_ready`` adds
idle cycles for very short A-MSDUs.
