Run 307: the top closes with a higher repair price
===================================================

Both levels with the committed spare step (flops on the tree), the
sequencer fix of run 305 and the partition's spares, all stages at 4
threads. The partition was built first (``build/tlb_bank``), and the top on
its views. Three tops ran side by side from synthesis, the same in all but
the repair settings.

========================== ========== ========== ========= ======= =========
top                        setup SS   hold FF    TNS SS    cells   SLVT
========================== ========== ========== ========= ======= =========
price 20 (as committed)    -91.9 ps              -6,285 ps
price 50                   +39.5 ps   +10.8 ps   0         64,489  5.7%
price 50, route margin 30  +43.1 ps   +10.2 ps   0         64,216  6.3%
========================== ========== ========== ========= ======= =========

The first row is the extracted repair's last round (the run was stopped
before its final reports); the others are the final reports. No router
violation in any of them.

Cause and fix
-------------

At the price of 20 the clock-tree stage's setup repair ended at -57 ps with
256 failing endpoints and changed nothing in its last rounds, and the routing
stage's repair ended at -135 ps. Both logs give the same reason: further steps
gained less than the area they cost, at 14 to 20% of area for 1% of period,
while 34,000 um2 of the spine were free (RSZ-9933). At 50 the same stages
repaired on, and the extracted repair after routing reached +39.7 ps. The hold
buffers fell from 6,386 to 4,446 over the stages, since fewer long paths
were left for hold repair to lengthen. A setup margin of 30 ps at the routing
stage added 3.6 ps and 0.6 points of SLVT, and was not taken.

The price is now 50 in flow/fleabane_tlb/setup.tcl. The committed flow then
gave the second row again (``build/fleabane_tlb``). Run 308 found that the
tops of this run carry a fault of the scan restitch after the clock tree,
which gave 17 large-page gates a wrong input; their timing stands, their
function does not.

Partition
---------

The partition (5 clusters, 855 spare cells) routed with +8.9 ps of setup at
SS and +9.8 ps of hold at FF, 0 violations, and 62.3% of its core used at
placement.
