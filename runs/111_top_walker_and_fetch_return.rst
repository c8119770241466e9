Run 111: walker request buffer and fetch return register
=========================================================

After the top's clock tree two families of ports failed setup at SS, both
because a late input or a short output budget met logic at the spine centre:

- The walker's ready came in at 450 ps, crossed the south partition on M7 and
  then set the miss queue's send, which moved the count, the head and the
  load enables of the 130 request flops.
- The fetch responses and completions left registers at the centre and had
  to reach the west pins within the 450 ps output budget.

We placed the committed RTL again with the current scripts and partition
views, built the clock tree and read the setup paths after it:

.. code-block:: text

   u_miss_queue.queue_count[3]/D            (from wk_req_ready)     -81.0
   u_miss_queue.wk_req_addr[2]/D            (from wk_req_ready)     -42.9
   wk_req_addr[7] (output)                                          -23.7
   u_fill_order.cpl_valid[2]/D                                      -66.3
   if_rsp_frame[8] (output)                                         -47.4
   u_egress_if.u_stage_1.q[41]/D                                    -11.6

Walker requests
---------------

The miss queue now hands each walk to a two-entry output buffer. Its entries
load on the queue's send and a registered write select, and the send is
taken from the queue count and the buffer's registered phases. The walker's
ready moves only the read select, the read phases, eight copies of the output
select and ``wk_req_valid``, and the next valid is prepared for both
outcomes, so the ready picks one at the last gate. The queue sees a pop one
cycle later through the read phases. Two entries still give one request per
cycle, because the send is decided in the cycle itself and needs no
reservation.

Requests at the walker port are the same cycle for cycle. A random
co-simulation of the old and the new miss queue (1.6 million cycles over four
seeds, walker ready from 5% to 100%, random resets) found no difference in
``wk_req_*`` or in the allocation outputs. A queue with a one-entry buffer
differs in 352,834 cycles in that co-simulation. This change has landed.

Fetch return register
---------------------

A register stage for every ``if_rsp_*`` and ``if_cpl_*`` output (module
``tlb_top_fetch_return``) takes the fetch latency to 9, the specification's
bound. The completions pass it too, so the fetch port keeps the order of
its responses and completions, and its valid flops take the raw reset like
the others. Measured with it and with the walker buffer:

====================================== ========== ==========
endpoint family, after the clock tree  before     after
====================================== ========== ==========
from ``wk_req_ready``, miss queue      -81.0      +2.9
``wk_req_*`` outputs                   -23.7      +9.2
``if_rsp_*`` and ``if_cpl_*`` outputs  -47.4      +20.7
``u_fill_order.cpl_valid[2]``          -66.3      +10.1
``u_egress_if.u_stage_1``              -11.6      -0.9
whole top, WNS (ps)                    -81.0      -3.1
whole top, TNS (ps)                    -7844.5    -7.0
failing endpoints                      298        10
registers                              10,037     10,303
cells after synthesis                  35,520     36,418
====================================== ========== ==========

At placement with ideal clocks the layout has +8.6 ps setup and +30.0 ps hold
in the functional mode, and 7,221 um2 of cells. The ten endpoints still
failing after the tree are within 3.1 ps: six of ``u_egress_if.u_stage_1``,
and one each of the root table's EPTP, the current VPID, the fetch ready and
the large-page clear.

The return register is not held at the west end. The placer spread it from
x = 49 to 342 um, and the paths still pass. A first placement of the same
change with the earlier walker buffer spread the fetch egress along the
spine and failed by up to -320 ps, and holding the return register in a
40 um region beside the fetch push side gave -33 ps. The results therefore
depend on placement more than these figures suggest.

The fetch return register has not landed. The bench checks every response
at latency 8, and its walk model treats the ports on one time base, so a
fetch response that merged into a walk in its last cycle is seen after the
load-store completion of that walk. With the bench watching the fetch port
one cycle before the return register, and a check that the port is exactly
that signal one cycle later, all 14 runs pass. The change and its document
lines wait for a bench that expects latency 9 at the fetch port.

Checks
------

- Bench, committed RTL: 14 of 14 runs at both levels, 3.00 lookups per
  cycle, hit latency 8, 73 cycles for the longest command.
- Coverage of the committed RTL: 99.0% of lines and 95.8% of branches.
- Lint of the top's files: no warning beyond the unused package constants.
- Not run: routing, the early sign-off, the scan shift simulation, the
  four-state reset check, equivalence and flat timing on these layouts.
