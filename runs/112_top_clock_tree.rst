Run 112: the top's clock tree
=============================

The top's tree must bring its own registers and the registers inside the
eight partitions to one mean arrival, with the partitions' clock pins early
by the partition's clock-port latency. We built it in steps on the placement
of the current RTL, reading the arrivals of each group of sinks after every
step. All figures are at SS on placement estimates unless marked routed.

Tree builder alone
------------------

With no structure of our own, the tree builder balanced the partitions'
latency against the top's registers well, but the whole tree came too late:

.. code-block:: text

   bank 0 pin: 485.1 ps            (partition registers about 770 ps)
   group u_dispatch.*: 772.9 (420) 591.3..782.1
   clk reaches a clock gate or divider 251.4 ps before its last register

The insertion of about 790 ps is over the specification's 640 ps. Its RVT
stages over the spine cost 65 to 100 ps each.

Trunk, H-tree and leaf trees
----------------------------

The final structure is in flow/fleabane_tlb/clock.tcl and the specification,
section Clock. The figures of the steps that decided it:

====================================================== ============ ============ ==========
step                                                   partition    top flops    hold cells
                                                       pins (ps)    (ps)
====================================================== ============ ============ ==========
RVT trunk and H-tree, partition latency 283 ps         336          604 to 698   not run
SLVT trunk and H-tree, latency 192 ps (run 015)        308          488 to 568   not run
stations on own leaf trees, nearest tap                326          505 to 580   10,157
partitions and registers on one tap, builder balances  365 to 380   548 to 590   10,157
chains restitched by clock group, by arrival           same         same         4,283
chains restitched by clock group, by place             same         same         4,951
====================================================== ============ ============ ==========

Stitched by place after global placement, about half of the scan links ran
between leaf trees 40 to 60 ps apart and needed hold cells in shift mode.
Restitched inside each leaf group, they need about half as many. Ordering the
groups by clock arrival saved a little more, but added 140 mm of scan wire
and left the spine centre at 145% of what detailed routing can fill, so the
groups are ordered by place.

Matching on global routes
-------------------------

The placement estimate takes the station trees' wires shorter than routing
does. Matched on it, the routed spread of the top's registers was 97 ps.
The delay cells are now aimed at each tree's arrival on global routes:

.. code-block:: text

   delay matching: group 1 has 3393 registers at 545.6 ps, 502.3 ps on global routes
   delay matching: group logic has 3882 registers at 343.7 ps, 340.8 ps on global routes

=========================================== ============ ============
figure (routed, extracted, SS)              placement    global
                                            matching     routes
=========================================== ============ ============
partition clock pins                        294 to 315   293 to 315
top registers                               480 to 577   481 to 530
spread of the top's registers               96.6 ps      48.7 ps
setup WNS                                   -308.5 ps    -228.8 ps
hold WNS (FF)                               +4.6 ps      +3.9 ps
detailed route violations                   0            0
=========================================== ============ ============

With the partition's mean latency of 192 ps, the partitions' registers sit
at about 501 ps against 502 ps for the top's. These two layouts were built
from the RTL before the walker request buffer (run 111). Flat timing and the
clock table of the final layout are in run 114.
