Throughput rules and a dropped frame's context, measured on the RTL
====================================================================

Release 1.3.1's interface specification gave three Throughput rules and a
free time for a dropped frame's provisional context that the design does not
follow. Two kinds of traffic met the rules and missed the rate, and a dropped
frame's context came back one cycle sooner than stated for most frames. The
design is right in both, so the specification was corrected. No RTL, bench or
layout changed, and release 1.3.1's sign-off (run 42) stands.

The figures below come from the rate probe (tests/rate/hce_rate_tb.sv) at
commit 92f9173, on the RTL of ``hce``, ``hce_c8`` and ``hce_1g2``, with each
product's probe compiled once and run on 14 jobs:

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
     - Result
     - Time
   * - ``make rate-rules``
     - 4,608 (17 to 400 bytes, 2 to 4 frames to an A-MSDU, one stream a
       pipe, two in ``hce_c8`` as well; 960 frames a pipe, pipes in step)
     - passes: 1,568 cases meet the rules and keep the rate, 3,040 break them
       and miss it, none else
     - 133 s
   * - ``make test-rate-rules``
     - the same results, judged by release 1.3.1's rules
     - fails as it must: 38 cases meet those rules and miss the rate
     - 1 s
   * - ``make rate-skew``
     - 37,632 (the 1,568 admitted cases, ingress 1 starting 1 to 24 cycles
       after ingress 0, 480 frames a pipe)
     - fails: 524 runs miss the rate (below)
     - 419 s
   * - ``make drop-free``
     - 1,986 dropped frames of 17 to 72 bytes, four kinds, tagged and not,
       both pipes, gaps of 2 to 6 cycles (9,930 runs)
     - passes: every context came back exactly when the corrected rule says
     - 29 s
   * - ``make test-drop-free``
     - 278 dropped frames of ``hce``, judged by release 1.3.1's figure
     - fails as it must: 230 MISS lines
     - 5 s

Two streams of short frames on each pipe of hce_c8
--------------------------------------------------

With 32-byte untagged frames four to an A-MSDU and two stations on each pipe
taken in turn, the pipes took 739 and 746 cycles for 240 frames against 720,
and 10 of the first 19 A-MSDUs closed before their fourth subframe. The old
third rule counted four closes within one return (R + 5 + P = 17 to 20
cycles) against the four contexts left, and passed. The probe's trace shows
what it left out (letters by context: a open, c closing, q queued, '.' free;
then each pipe's header take t, waiting request r and grant g, and each
port's start s)::

   TRACE 621 ca....ac -r- -r- -- pp -- RR      both pipes close stream A
   TRACE 622 caa..aac t-g t-g ss pp -- --      both ports start them
   TRACE 624 qca..acq -r- -r- -- -- -- RR      both pipes close stream B
   TRACE 633 qqaaaaqq -r- -r- ss pp vv RR      B starts 9 cycles later
   TRACE 649 a.qccqqa -r- -r- -- -- vv --      one free context, two requests
   TRACE 650 aaqqqqqa t-g -r- -- -- vv --      pipe 1 waits
   TRACE 652 caqqqq.a -r- -r- -- -- vv R-      and closes context 0 early

The second pair of a round waits R - C = 9 cycles for the ports, and a
context is held from the grant that opens it, not from its close: stream B's
first A-MSDU was granted at 601 and free at 649. A frame that finds no free
context closes an open A-MSDU of another stream (Contexts, step 3), which
adds A-MSDUs and header rows, so the shortfall feeds itself. The extra cycle of a
close that still holds two Length rows was not needed to match any case.

One stream of 41-byte frames on each pipe of hce
------------------------------------------------

With 41-byte frames (3 beats, C = 4) two to an A-MSDU (8 rows), the pipes
took 3,876 and 3,947 cycles for 960 frames against 3,840, with every A-MSDU
full. Each context was held 23 to 26 cycles from grant to grant, most often
24 or 25 (10 open, 12 + P from closing to free, and the regrant), while each pipe opens one every 8,
so a pipe needs four contexts and has three.

The corrected third rule
------------------------

A context is held for H = G + D + R + 7 + P + W cycles from the grant that
opens it: G from the grant of its first frame to that of its last, D + 1 to
the last commit (D the last frame's cycles without the floor of 3), R + 5 + P
+ W to free, and one to the next grant. At each grant that opens a context,
the contexts that both pipes opened less than their H before must be no more
than NUM_CONTEXTS, with P the highest pair. scripts/rate_rules.py works this
out for each case. With a constant of 8 (a regrant two cycles after the free,
as seen without a waiting request) the rule rejected 28 cases that keep the
rate; with 7, the cycle after the free in which a waiting request is granted,
it rejects none. Release 1.3.1's rule admitted these 38 cases that miss the
rate (cycles of the two pipes for 960 frames each, against the first rule's
count, and A-MSDUs closed early):

.. list-table::
   :header-rows: 1

   * - Product, streams a pipe, frames to an A-MSDU
     - Frame bytes
     - Cycles against the rate
     - Early closes
   * - ``hce`` and ``hce_1g2``, 1, 2
     - 17, 18; 41, 42
     - 2,921 and 2,984 against 2,880; 3,876 and 3,947 against 3,840
     - 0
   * - ``hce_c8``, 2, 2
     - 41, 42
     - 3,841 and 3,857 against 3,840
     - 6
   * - ``hce_c8``, 2, 3
     - 21 to 30; 41 to 46
     - up to 2,916 against 2,880; up to 3,891 against 3,840
     - 2 to 16
   * - ``hce_c8``, 2, 4
     - 25 to 32; 45 to 48
     - up to 3,046 against 2,880; up to 3,850 against 3,840
     - 0 to 35

Pipes out of step
-----------------

``make rate-skew`` ran the 1,568 admitted cases with ingress 1 starting 1 to
24 cycles late. Two streams on each pipe of ``hce_c8`` kept the rate in all
8,832 runs. With one stream a pipe, 524 of 28,800 runs missed it, none at
offsets below 4 cycles, all with A-MSDUs of at most 14 rows whose stream
closes one every 14 cycles or sooner (40 of 42 such cases in ``hce`` and in
``hce_1g2``, 54 of 54 in ``hce_c8``); no admitted case of 15 ingress cycles
or more an A-MSDU missed at any offset. In 384 runs both ports carried
A-MSDUs and the pipes fell short by at most 3.9%. In the other 140, one port
carried every A-MSDU: ``hce`` with 20-byte frames four to an A-MSDU, ingress
1 eight cycles late, took 4,277 and 4,280 cycles for 960 frames against
2,880::

   TRACE 1408 qcqqaq -r- -r- s- pp v- -R       port 0 starts, port 1 free
   TRACE 1417 qqaqaq t-g -r- s- pp v- -R       port 0 again
   TRACE 1426 qqaaqq -r- t-g s- pp v- --       and again; four A-MSDUs queued

An A-MSDU may not start on a port while its station and TID's previous
A-MSDU is still in flight on the other (the flush's ``blocked`` bits, which
keep one stream's A-MSDUs from overlapping on the two ports). Once both
pipes' A-MSDUs alternate on port 0, each one's predecessor is still in
flight there when it is picked, and port 0, which frees first, takes it. The
140 runs fell short by 32% to 49%: ``hce`` and ``hce_1g2`` with 17- to
20-byte frames four to an A-MSDU, and ``hce_c8`` with 17- to 26-byte frames
two to an A-MSDU and 17- to 20-byte frames three to one. This is a weakness
of the RTL and is listed in doc/status.rst. The specification now states its
rules for pipes in step and describes this case.

A dropped frame's context
-------------------------

On an idle pipe a dropped frame opens context 0 (ingress 0) or the highest
context (ingress 1), and a frame of another station follows it after a gap
of 2 to 6 cycles; its descriptor names the context it got. The figure is the
cycles from the edge that accepted the dropped frame's last beat to the edge
at which the next frame's header beat reached its converter, at the shortest
gap that gave the context back, the same in all three products and on both
pipes:

.. list-table::
   :header-rows: 1

   * - Drop
     - Untagged
     - Tagged
   * - ``tuser[1]`` on the last beat, or an MSDU above MAX_MSDU, with no
       more subframe chunks than beats
     - 12 (gap 4)
     - 12 (gap 4)
   * - The same, with more subframe chunks than beats (last beat of more
       than 8 bytes untagged, more than 12 tagged)
     - 13 (gap 5)
     - 13 (gap 5)
   * - Length field larger than the frame
     - 12 (gap 4)
     - 13 (gap 5)
   * - Tagged frame of 17 bytes
     -
     - 12 (gap 4)

Release 1.3.1 gave 13 cycles (12 for a length field larger than the frame)
for every drop. Frames of 100 and 1,000 bytes dropped by ``tuser[1]``, by
size at MAX_MSDU 60 or by a length field all take 12, which the probe
measured as well; those dropped by ``tuser[1]`` or size whose last beat
holds more than 8 bytes take 13.

What was not run
----------------

Mixed frame sizes, tagged frames and IPv6 in the rate sweep, egress or
descriptor backpressure (I > 0), more than two streams a pipe, and A-MSDUs
of more than four frames. The sign-off bench was not run again: neither the
RTL nor the bench changed. The skew sweep used 480 frames a pipe and the
in-step sweep 960; longer runs were not made.
