Run 119: fetch return register, routed timing ECO and the closed top
======================================================================

Runs 117 and 118 took the routed top from -115.3 ps to about -60 ps at SS.
This run adds the fetch return register, a timing ECO on the routed database
and a clock-pin delay at each partition, and reaches flat timing that passes
in every context. The trials below all started from the same floorplan and
the partition of run 116, one stage changed at a time.

Trials
------

========================================== ====== ====== ======= ====== ======= ======= =======
trial                                      tree   global routed  ECO    flat    flat    skew
                                                  route                 setup   hold FF levels
========================================== ====== ====== ======= ====== ======= ======= =======
A  station placement (run 117)             -55.2  -131.5 -78.8   \-     -78.8   +3.1    81.1
B  A with the clock of run 118             -68.3  -110.9 -59.6   \-     -55.0   -3.4    81.3
C  B with the fetch return register        -19.1  -93.0  -34.0   -10.6  -53.6   +6.5    66.8
D  C, new placement, ECO aimed at +5 ps    -35.8  -85.8  -47.4   +7.9   -17.8   +0.8    88.0
E  D with all gains, aimed at +25 ps       -21.3  -25.2  -0.2    +25.9  -16.2   -12.5   160.6
F  E without all gains, partition delays   -21.3  -54.6  +7.1    +24.7  -0.3    -1.3    64.8
G  F, ECO aimed at +40/+10 ps, no SLVT     -21.3  -58.1  -32.7   -15.4  \-      \-      \-
H  G with SLVT free in the ECO             -21.3  -58.1  -32.7   +43.9  +8.9    +8.1    61.5
========================================== ====== ====== ======= ====== ======= ======= =======

Setup in ps at SS, func mode, from the flow's stage reports, the flat columns
from ``make check-targets`` on both levels' routed netlists and SPEF. The ECO
column is empty where the trial had no ECO.

Fetch return register
---------------------

With the register (trial C), the fetch outputs left the list of failing
endpoints: in trial B the worst of them, ``if_rsp_memtype``, failed by
35.2 ps, and in C no ``if_rsp_*`` or ``if_cpl_*`` output fails. The register
and the fetch push side stand in the 40 um region at the west end (128
cells). The worst paths of C were then the walker outputs from
``u_miss_queue.head_second`` (-39.4 ps) and the miss queue's own request
entries.

Routed timing ECO
-----------------

A new stage (``flow/fleabane_tlb/eco.tcl``, database ``6_eco.odb``) repairs
setup and hold on extracted wires, routes the changed nets again and keeps a
round only if it gains. Three settings were found by the trials, each at a
seen cause:

- With all gains on (trial E) the repair ended a narrow miss by moving the
  clocks of late registers. The skew across levels grew to 160.6 ps at SS and
  flat hold at FF failed by 12.5 ps on the fetch inputs, whose ingress entries
  it had clocked 72 ps late. All gains stay off.
- The repair aims 40 ps past zero for setup and 10 ps for hold, because flat
  timing reads the top's port paths up to 25 ps worse at SS (6 ps at FF) than
  the flow does. Port budgets count from the register whose clock comes
  nearest the mean, and flat timing finds it inside a partition, so a port
  path from the centre keeps only the trunk in common with it. In trial F
  the walker output ``wk_req_vpid[7]`` had +24.7 ps in the flow and -0.3 ps
  flat, with 14.0 ps of common-path credit against about 30 ps.
- Without SLVT the repair stopped at -15.4 ps (trial G). The ECO now frees
  SLVT, as the last repair after the tree does, and closed at +43.9 ps
  (trial H). The top uses 4.4% SLVT cells against the 35% limit.

Partition clock pins
--------------------

The tree builder balanced each partition's clock pin against its station's
registers by the insertion in the partition's timing view, about 200 ps,
while the partition's registers come 181.2 ps after the pin (clock table).
The partitions' registers therefore came 15 to 55 ps before the top's. Delay
cells at each partition's clock pin now bring the pin's arrival plus 181 ps
to the top's mean: trial F put 0 to 2 cells on each pin, and the skew across
levels fell to 64.8 ps.

Placement to routing
--------------------

The placed design meets timing with 20 ps of margin in every trial, and the
loss after it comes in three steps: the clock tree (about -20 ps, the trees'
spread and derate), global routing (-25 to -130 ps) and detailed routing,
which gives back 25 to 60 ps of what global routing takes. Global routing is
the most pessimistic step, as in run 113. The trials did not measure the same
20 paths at every stage, which the closure no longer needed once the ECO
worked on extracted wires. The wire estimate of the long spine buses was not
changed.

Final layout
------------

The committed flow, run by ``make bank-final top-final`` from synthesis,
gave the layout of trial H. Its figures are given in the README's targets
table and in the sign-off records of this session.

Not checked
-----------

- The whole sign-off ran on the final layout only (see the sign-off records).
- The trials used one seed of placement each, so their differences of 10 to
  30 ps between like settings are partly noise of placement and routing.
