Release 1.1
===========

Release 1.1 of ``hce`` changes the RTL so that frames of two beats, the
shortest that are kept, keep the interface specification's rate of one beat a
cycle less one cycle a frame. Release 1.0.1 took 4 cycles for each such frame
where 3 are allowed, and returned a closed context 26 to 28 cycles after its
last commit, too late for four spare contexts when an A-MSDU of four two-beat
frames closes every 6 cycles. The outline, the pin order, the port budgets,
the floorplan, grid, clock and scan scripts are those of release 1.0. The
release run is run 23 (runs/r12_release_1.1.rst), from a clean clone of
commit c25812e for ``make signoff`` and of commit d03b5be for the
hand-off and the release bars, with the same layout.

What changed in the RTL
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Why
   * - Converter
     - The next first beat is taken in the cycle in which the grant of the
       current one arrives and is taken
     - A frame header took 4 cycles; it takes 3
   * - Contexts unit
     - A commit in the compare cycle enters the length match
     - A frame waited a cycle whenever its predecessor had just committed
   * - Contexts unit, buffers
     - Each context has its own local write port. Row 0 of the header is
       written when the context opens, and a close writes only its held
       Length rows and its tail row, waiting a cycle while a pipe's last row
       to the buffer is on its way
     - One close engine took 3 to 6 cycles a close, and the second of two
       closes in one cycle waited for the first
   * - Flush scheduler
     - A context is queued when its close is decided, and each port's oldest
       entry that may start is picked one cycle ahead; the descriptor's
       fields are read from the contexts unit when a port takes the A-MSDU
     - The pick took 4 cycles after the last closing write
   * - Egress ports
     - An idle port issues its first read when it takes the A-MSDU, unless
       the other port's earlier first read is still due
     - One cycle, with first beats still in the descriptors' order
   * - Read chain, buffers
     - The read command carries a last flag, and the buffer releases the
       context in the cycle after its input register held that read
     - The free waited for the farthest pair and a queue, 2 to 5 cycles

The changed files are hce.sv, hce_aggregate.sv, hce_buffer.sv,
hce_contexts.sv, hce_converter.sv, hce_drain.sv, hce_egress.sv, hce_flush.sv
and hce_read_chain.sv. ``make release-compare`` gives the registers whose
functions differ from release 1.0.1 and those of one release only
(runs/r12_release_1.1.rst).

What changes at the ports
-------------------------

The ports and their timing budgets are unchanged. Two-beat frames now keep
the rate, the idle latency of a two-beat frame falls from 34 to 27 cycles,
and addresses 2 and 3 of the header both take the BSSID when the context
opens (doc/integration.rst, What changes at the ports in release 1.1).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 19)
     - Release 1.1 (run 23)
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks; release bars 29
     - SIGNOFF PASS, 28 checks; release bars 29
   * - Own checks
     - 11 of 11, release checks 8 of 8
     - 13 of 13, release checks 9 of 9
   * - Setup slack at SS
     - +71.6 ps
     - +64.5 ps
   * - Hold slack at FF
     - +11.4 ps
     - +9.5 ps
   * - Synthesized cells
     - 60,714
     - 63,310
   * - Utilization at the floorplan, same outline
     - 52.10%
     - 53.02%
   * - Header loop
     - 4 cycles
     - 3 cycles
   * - Return at idle egress, A-MSDUs of 10 to 12 rows
     - 26 to 28 cycles
     - 15 to 19 cycles
   * - Ingress stall beyond one a frame, two-beat frames
     - 238 cycles (bench run added for this release)
     - 0
   * - Lookup at the converter
     - 8 cycles
     - 8 cycles
   * - Static drop, VDD and VSS
     - 1.20%, 0.86%
     - 1.20%, 0.86%
   * - Power on the workload at TT
     - 117.7 mW (workload of release 1.0)
     - 118.1 mW (workload of release 1.1)
   * - Clock arrivals at SS, spread; hold cells
     - 96 ps; 3,119
     - 83.4 ps; 4,387
   * - Boundary slack of the views against the flat block
     - within 2.7 ps better, 10.9 ps worse
     - within 1.7 ps either way

What stays open
---------------

The README lists the open items. Those that release 1.1 adds: the equivalence
check cannot show the converter's change as confined, since every converter
point it reaches rests on registers of one release only; and the Throughput
conditions are sufficient ones, checked by the workloads, not proved
necessary. The derivative ``hce_c8`` is built from this RTL and passes its
bench, coverage and mutants; its layout and sign-off from it came later, in
its own release (hce_c8 release 1.1, run 25).

Release 1.2 (doc/release_1.2.rst) keeps this RTL and changes the layout of
both products.
