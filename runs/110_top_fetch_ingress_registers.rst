Run 110: fetch ingress with a registered pop
============================================

Runs 104 to 109 all failed on the fetch ingress. Its ready loaded from the
count after this cycle's push and pop, so the fetch valid input and the pop
from the arbitration met at one flop. Placed near the centre, the input path
failed. Moved to the west end, the pop made the round trip across the spine
in one cycle and the centre paths failed by more (run 105). Repeated on the
current partition abstract, the sources of run 109 still fail by 3.8 ps:

.. code-block:: text

   if_req_valid (in)                          495.0 input external delay
   rebuffer7608 ... rebuffer13917 (6 x BUFx6f)        745.8
   u_ingress_if.req_ready$_SDFF_PP0_/D                858.4
                                                       -3.8 slack (VIOLATED)

We changed the RTL so that both crossings of the spine start and end at
registers:

- The ready of every ingress loads from registered state only. It counts a
  push in every cycle in which it is high, so the valid input reaches only
  the write select and write phases of the ingress.
- The fetch ingress is split into a push side (entries, write select, write
  phases, ready) and a pop side (read select, read phases, head select). A pop
  changes only the pop-side flops, and the ready reads them one cycle later.
- The fetch ingress has three entries, so that it still takes one lookup per
  cycle with its ready one pop behind. The load-store ingresses keep two
  entries and see their pops at once.

The lookup latency stays at 8. The bench passes at both levels with the same
figures as before: 3.00 lookups per cycle, a hit latency of 8 cycles and 73
cycles for the longest command. The worst-case command length in the
specification grows from 77 to 78 cycles because of the third entry.

=========================== ============ ============ ============
figure                      run 109      before       run 110
=========================== ============ ============ ============
setup WNS, func (ps)        -7.9         -3.8         +46.7
setup TNS, func (ps)        -7.9         -3.8         0.0
failing endpoints           1            1            0
worst hold, func (ps)       +27.6        +26.6        +24.6
worst setup, shift (ps)     +6822.9      +6825.1      +6828.1
registers                   9,916        9,962        10,037
cells                       43,789       44,132       44,324
cell area (um2)             6947.3       6987.4       7058.6
SLVT cells                  2,940        2,910        5,327
global route overflow       0            0            0
tightest spot               117%         119%         118%
=========================== ============ ============ ============

The column "before" is the committed RTL of run 109 placed with the scripts
and partition abstract of run 110. The placer put the fetch entries between
x = 200 and 370 um and the pop side with the ready at x = 370 um, against
the spine centre at x = 437 um. The paths of the fetch ingress now pass with
room:

.. code-block:: text

   u_ingress_if.write_phase[1]/D    (from if_req_valid)         54.5 (MET)
   if_req_ready (output)                                        62.8 (MET)
   u_egress_if.u_stage_1.q[39]/D    (from the fetch entries)    78.2 (MET)

The worst path of the top is now a load-store one, from an entry of
``u_ingress_ls1`` through the large-page compare to its egress register, at
+46.7 ps. The SLVT share rose from 6.6% to 12.0% of cells, mostly in repair
buffers, which is within the 35% limit. We did not find its cause. The top
passes every item of the floorplan check on this layout (36 items).

All figures are at placement with ideal clocks and estimated wires, and the
global routes were run outside the flow. The placed netlist, with its scan
outputs removed and scan_en held at 0, was proved equivalent to the RTL.
Clock trees, routing, hold repair, the early sign-off, the scan shift
simulation and flat timing were not run on this layout. The four-state reset
check passes on the new RTL, but its self-test, which removes the reset of
one ready, applies a patch written for the old ingress and no longer applies.
