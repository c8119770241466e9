Run 306: first layouts with spare cells
=======================================

Both levels from the folded RTL with the spare step of the first plan, all
stages at 4 threads, in scratch build folders, on release 1.0's partition
views for the top.

Trials
------

============ ================================== ========== ========== ========
layout       change                             setup SS   hold FF    cells
============ ================================== ========== ========== ========
partition a  clusters of 100 gates, 60 um       +15.5 ps   +7.7 ps    21,372
top a        the same                           -110.7 ps  +10.7 ps   62,879
top b        the sequencer fix of run 305,      -78.2 ps   +6.0 ps    65,340
             clusters of 144 gates
============ ================================== ========== ========== ========

Partition a held 5 clusters and top a 21, top b 18. No router violation in
any of them. In top b the command port left the worst paths, and the total
negative slack halved (-10,553 to -5,953 ps).

The worst paths of tops a and b end at the miss queue's request entries, each
behind a chain of seven hold buffers::

  Startpoint: u_miss_queue.queue_head[0]$_DFFE_PP_
  Endpoint: u_miss_queue.g_request[1].u_entry.q[35]$_DFF_P_
  ...
     1   40.4 1496.8 v hold45182/Y (BUFx4_ASAP7_75t_R)
                        -110.7   slack (VIOLATED)

The hold buffers serve the short path from the walk table's entries
(``u_fill_order.g_walk[5].u_entry.q[35]``, one gate, 88 ps of hold slack with
them at FF). Those were placed by the routing stage's hold repair on global
route estimates, and detailed routing then took the long path below zero.

The first floorplan check of these layouts found every spare flop's clock pin
open: the step skipped pins of type CLOCK before it reached the clock
connection. It was fixed before the spare step was committed, and run 307
has the flops on the tree.

Repair
------

The repair logs of top b give the reason that the setup repair stopped:

  [INFO RSZ-9933] Room was not short (34071 um^2 free, 360.5 % of the cells):
  further steps gained less than they cost (rows marked x). At this slack 1 %
  of the period is worth 14.3 % of area.

Run 307 takes that up.
