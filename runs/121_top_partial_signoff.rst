Run 121: sign-off of the closed top without DRC and IR drop
===========================================================

The layout of run 119 was judged by every check of the top's sign-off but
the function checks (run on their own, see run 120 and the bench runs), DRC
and static IR drop, which wait for the new power grid::

    SIGNOFF FAIL fleabane_tlb (not signed off): 17 passed; failed: structure, goals; open: slack

- ``structure`` failed only on its pending row: the item on ``scan_out[2]``
  is gone. Its cause was the scan restitch after the clock tree, which had
  moved the port to the new chain tail and left the old port net, still
  named after the port, driven by a chain of repair buffers with no load.
  Sign-off's netlist then gave the port two drivers. The restitch now
  follows the buffers back from the port to the old tail.
- ``goals`` failed because a run without the bench measures no bench
  figures.
- ``slack`` passed setup everywhere (+38.5 ps) and failed hold at FF by
  0.75 ps on one path, ``if_req_addr[11]`` into ``u_ingress_if.g_entry[1]``,
  while the flow read +10.6 ps. Sign-off gives an input's path no credit for
  the clock path that it shares with the reference register, so the ECO now
  repairs input hold against inputs 20 ps early.

With that change the layout was rebuilt and judged for slack and electrical
limits alone::

    FAIL  slack        36 of 37 items passed, 804 s
          fail pending/*: nothing fails under the pending row fleabane_tlb:slack: remove the row
    figures: period_ns=0.9 setup_slack_ns=0.03969 hold_slack_ns=0.010381
    PASS  electrical   13 of 13 items passed

``make check-targets`` on the same layout met every target (flat setup
+8.9 ps at SS inside ``u_bank_0``, flat hold +10.6 ps at FF, skew across
levels 61.1 ps at SS, hold buffers 3.1% of the top's cell area).

Figures of the partial run
--------------------------

=================================== ===========
figure                              value
=================================== ===========
cells placed / after synthesis      61,678 / 36,410
registers                           10,303
power at the workload               31.4 mW
of it clock                         10.1 mW
leakage                             0.19 mW
wire length                         954,433 um
mean clock latency (sign-off)       518 ps
=================================== ===========

The partitions' power is their own (57.9 mW each, run 120), so the block
draws about 495 mW at the workload; the SRAMs count 3 mW each by the
specification, an estimate.

Not run
-------

DRC and static IR drop (the grid changes), gatesim and the function checks
(run at the partition level in run 120 and on the RTL by the bench runs),
levels and record. The routing check took 56 minutes of the 57.
