Release 1.3.1
=============

Release 1.3.1 mends five faults of the RTL that showed at the ports of
``hce``, ``hce_c8`` and ``hce_1g2`` alike, and corrects and completes the
interface specification. The ports, pin order, outlines, port budgets,
macros, grid and flow are those of release 1.3, and every product is laid out
and signed off again from the mended RTL. The release run is run 42
(runs/r20_release_1.3.1.rst), from one clean clone of commit 766c2b7 with the
locked files beside it.

What changes at the ports
-------------------------

* Eviction (interface specification, Contexts, step 3). Each frame that finds
  no free context closes an open one, so two frames in one cycle close the
  two oldest, and a frame on one pipe no longer waits for a TIMEOUT when the
  context closed for it went to the other pipe. A pipe that has carried no
  frame since reset, or whose last frame was granted long ago, no longer
  keeps its old stream's context from being closed. After pipe 1 lost the
  last free context to pipe 0, the next context that comes free is pipe 1's.
* Both pipes' frames of one station and TID (Where requests meet, Context)
  are taken in the order in which their header beats reach the converters.
  A frame of ingress 1 no longer waits behind every later frame of its
  stream on ingress 0.
* A frame of the same station and TID right behind a dropped opening frame
  on its pipe continues in that context, which then counts as opened by it
  (Contexts), so the frame's A-MSDU closes after a full TIMEOUT.
* A configuration packet on ingress 0 acts only on the frames behind it; a
  frame ahead of it sees none of its writes (Configuration packets).
* ``ig0_tready``, ``ig1_tready``, ``eg0_tvalid``, ``eg1_tvalid`` and
  ``desc_valid`` fall a cycle before the control state takes its reset. The
  Reset table gives at most 4 cycles from ``rst_n`` low to these outputs low,
  where release 1.3 gave 5, and no transfer completes at the edge at which
  reset first acts. The release of reset is unchanged (261 cycles to
  ``tready`` high).

The interface specification also gives the idle latency of a two-beat frame
by its kind and length (26 or 27 cycles, 27 or 28 in ``hce_c8``), a third
Throughput rule on the contexts that A-MSDUs hold, when a header's step happens, the
TID of a tagged frame whose type field is a length, when a dropped frame's
context is free again, the reset figures' counting point, the effect of
TIMEOUT and MAX_SUBFRAMES written while a context is open, which bits are
ignored, and that the order at the ports between the two pipes is free.

Figures
-------

The README's table gives run 42's figures, and the run record gives them
beside release 1.3's with the moves explained where they were traced.
``hce_c8``'s setup slack fell from +52.3 to +35.3 ps on a path that the mends
did not change, and ``hce``'s port skew, register spread and hold cells fell
(15.5 ps, 64.7 ps and 774). All three products keep release 1.3's outlines,
pins and hand-off formats, and their views read no interface more than 5 ps
better than the flat blocks at a top level.
