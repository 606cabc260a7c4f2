Release 1.3.2
=============

Release 1.3.2 mends the egress port choice of ``hce``, ``hce_c8`` and
``hce_1g2`` alike, so that two streams no longer share one egress port while
the other port idles. The ports, pin order, outlines, port budgets, macros,
grid and flow are those of release 1.3.1, and every product is laid out
again from the mended RTL. The layouts are run 43's
(runs/r22_port_choice.rst), from one clean clone of commit 7662515 with the
locked files beside it.

What changes at the ports
-------------------------

* A port that has in flight an A-MSDU of another station or TID no longer
  takes an A-MSDU while the other port is free and has nothing in flight
  (interface specification, Egress and descriptor). A stream whose previous
  A-MSDU is still in flight on the shared port waits for that one's last beat
  and then moves to the idle port.
* With one stream on each pipe and one pipe a few cycles late, both pipes now
  keep the rate under the Throughput rules. Release 1.3.1 lost up to 49% of
  it in such cases (for example 17-byte frames four to an A-MSDU with either
  pipe 8 cycles late: about 500 cycles for 120 frames against 360, every
  A-MSDU on egress 0).
* The Throughput rules are no longer limited to pipes in step. The
  specification names the one case found, in ``hce_c8`` with two streams on
  each pipe, in which admitted traffic out of step loses up to 6 cycles in
  2,400 at the start; release 1.3.1 behaves the same there.

Nothing else changes at the ports. An A-MSDU of one station and TID still
never starts while an older one is queued or in flight on the other port, and
descriptors leave in the order of assignment, port 0 first in one cycle.

Sign-off
--------

All three products are signed off: SIGNOFF PASS with the release bars (29
checks, the record check 19 of 19), 17 of 17 own checks and 9 of 9 release
checks each.

* ``hce``: the release run of run 43.
* ``hce_c8`` and ``hce_1g2``: the release runs of run 44, on run 43's
  layouts rebuilt from a clean clone of commit 90efaca, which changes no
  input of the layout; each merged GDS has run 43's digest.

Figures
-------

The README's table gives run 43's figures, and the run record gives the rate
probe's and the bench's figures beside release 1.3.1's.
