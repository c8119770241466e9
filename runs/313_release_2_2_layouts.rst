Run 313: the layouts of release 2.2, fed from bump pins, and their sign-off
===========================================================================

Both levels laid out again by make in ``build/`` at 4 threads from RTL that
holds release 2.1's large-page off bit (applied from ``eco/`` unchanged) and
two function mends, with the top's new grid and bump pins. Each level then
had a whole ``signoff run --record``, and the project's own scripts ran on
the same layouts. Exploratory layouts and IR runs were made in a scratch
folder from the same netlists and flow with one setting changed at a time;
their figures are quoted below and none of them is kept.

Function
--------

- Bank: an operation one slot behind a fill takes its P0 snapshot and reads
  its SRAM word before the fill's write, and its P2 clears (double match,
  parity) landed one edge after the fill set its way. With page P held
  twice in a set (non-global under PCID 1, global under PCID 2) and the
  tree at way 0, a fill of page N issued in cycle X into way 0 and an ``ls1``
  lookup of P accepted in X cleared ways 0 and 1 at its P2, so N's entry
  went although its completion said filled, and the next lookup of N
  walked again. The P2 clears are now masked with the fill's victim way of
  the cycle before, when the set is the same.
- Fill ordering: a fill of a guest-physical walk made with EPT off was
  installed with root slot 0 (4 KB in a bank, 2 MB or 1 GB in the array),
  and the next guest whose EPTP took slot 0 hit it. Such a fill is now not
  installed, completes as filled with its translation, and takes no bank
  slot.

The testbench's test fills checks both (``fills_clear_behind_fill_pcid``,
``fills_clear_behind_fill_parity`` and ``fills_physical_without_ept``, the
last in place of ``fills_same_tag``, which relied on the old rule). With
the bank's RTL before the mend it fails on the later lookup of N in both
forms::

  ERROR cycle 9474: if_rsp miss, expected bank frame 000e400002 ...
  ERROR cycle 9720: if_rsp miss, expected bank frame 000e501002 ...

and with the fill ordering's RTL before the mend on the guest's hits and on
the fill's bank slot::

  ERROR cycle 8639: guest-physical walk made with EPT off, 4 KB fill taken in
        cycle h: ls0_cpl of walk 1 in cycle 8623 ..., expected in cycle 8622
  ERROR cycle 8659: ls1_rsp hit frame 000d100000 ..., expected miss; for the
        ls1 lookup accepted in cycle 8651 (tag 1, guest-physical ...)
  ERROR cycle 8709: ls0_rsp hit frame 000d2000ac ... size 1, expected miss

On the mended RTL the whole bench passes at both levels.

Static IR drop of the top
-------------------------

Release 2.0's top was judged fed at 210 ideal points on its M9 straps
(1.15%, run 308), which the chip cannot give. With the partitions' power in
the analysis (57.8 mW each), the figures of the top at its real feeds were
(new M8/M9: straps 2 um wide at 1 um spacing, ending at the core):

==================================================== ================ ====
grid and feed                                        drop, VDD / VSS  pass
==================================================== ================ ====
release 2.0's grid, its own pins at the strap ends   6.82% / 7.51%    no
new M8/M9, C4 at 130 um, 50 um pads                  1.72% / 1.78%    no
the same, copper pillars at 100 um, 40 um pads [1]   1.41% (worse     yes
                                                     net)
the same, 65 um, 30 um pads [1]                      1.08% (worse     yes
                                                     net)
M7 straps 0.64 um at 1.5 times the density, 130 um   2.16% / 1.92%    no
first layout at density 0.50, pins at 100 um         1.27% (worse     yes
                                                     net)
==================================================== ================ ====

[1] fed at points every 2.5 um along the same-net M9 straps under each pad,
on the layout of the second row.

At 130 um the drop at the partition's pin nearest a bump was still about
5 mV: the largest currents, up to 10 mA, rise through single via stacks
from the partitions' M6 pins to the M7 straps beside their middle, where
the analysis draws each partition's current. The layout with wider and
denser M7 straps came out higher, which we did not explain; it also takes
the only layer that the top's signals have over the partitions. The
specification therefore derives copper-pillar bumps at 100 um, and the
block's supply pins are the same-net M9 strap pieces under each 40 um pad.

Timing of the top
-----------------

The new netlist at placement density 0.60 missed setup after the routed
repair in every layout, with the large-page compare and the walk request
outputs worst. The congestion report put every signal layer at the spine's
centre full in x, and slack fell by about 90 ps from placement to global
routing:

============================================ ========== ===========
layout (new RTL unless said)                 routed SS  after ECO
============================================ ========== ===========
0.60, first grid with 130 um pins             -82.7 ps   -112.8 ps
0.60, release 2.0's grid                      -67.3 ps    -83.3 ps
0.60, first grid, edge pins                   -57.2 ps    -57.2 ps
0.60, setup margin 50 at placement            -96.0 ps   -103.7 ps
0.60, reachable ends closed                   -69.9 ps    -58.4 ps
0.60, high effort                             -75.4 ps    -75.4 ps
0.60, wider M7 straps                         -78.9 ps    -78.9 ps
0.50, first grid                              -45.4 ps    +18.8 ps
0.50, another placement draw                  -97.0 ps   -107.0 ps
0.50, pins at 100 um (kept)                   -38.7 ps    +27.7 ps
============================================ ========== ===========

Density 0.50 is kept, and the draw of make's layout closes; another draw
did not, so the setting relieves the centre but is not a cure in itself.
On the kept layout flat timing then missed by 3.7 ps at SS, on
``cmd_data[58]`` to ``u_fill_order.stale[12]``, whose layout slack was over
27 ps: the port budgets count from the register nearest the mean clock
arrival, which flat timing finds inside a partition. The routed repair now
reads every maximum input delay 30 ps late; rerun from the same routed
layout it gave flat setup +4.3 ps at SS and hold +9.4 ps at FF. A higher
repair price alone (81) gave -3.4 ps flat.

Results
-------

The figures of release 2.0 are those of run 308.

========================================= ================== ==================
figure                                    release 2.0        release 2.2
========================================= ================== ==================
partition setup / hold, routed            +8.9 / +9.8 ps     +22.4 / +10.1 ps
partition setup / hold, sign-off          +31.7 / +8.3 ps    +17.4 / +8.4 ps
top setup SS / hold FF, routed            +34.8 / +10.9 ps   -9.9 / +9.4 ps
top setup / hold, sign-off                +34.3 / +4.7 ps    +5.6 / +9.4 ps
flat setup SS / hold FF, all contexts     +14.8 / +9.8 ps    +4.3 / +9.4 ps
partition port budgets, in / out (SS)     266 / 157 ps       248 / 173 ps
partition input minimum, FF               25.7 ps            22.0 ps
insertion, SS                             596.6 ps           593.0 ps
skew across levels / in a partition, SS   75.5 / 53.7 ps     112.0 / 45.9 ps
hold cells, partition / top               3.09% / 3.10%      2.97% / 6.62%
SLVT share, partition / top               1.1% / 5.7%        1.4% / 7.6%
cells, partition / top                    21,755 / 63,338    22,908 / 68,607
spare cells, partition / top              855 / 3,591        855 / 3,420
partition utilization                     62.8%              63.3%
static IR drop, partition                 0.25%              0.25%
static IR drop, top                       1.15% (ideal feed) 1.27% (bump pins)
power, partition / whole block            57.8 / 494.8 mW    58.0 / 497.2 mW
router violations                         0                  0
========================================= ================== ==================

The top's routed setup of -9.9 ps is the flow's own report of the final
layout, on ``ls0_rsp_frame[0]``; sign-off and flat timing meet that path,
and the row ``fleabane_tlb_flow_setup`` of ``signoff/pending`` holds it. The
top carries more hold cells (6.62% of its cell area, limit 7%) and more
skew across the levels (112.0 of 120 ps) than release 2.0; its spare step
placed 20 clusters instead of 21, and the floorplan check holds every unit
within 60 um of one.

Sign-off
--------

``tlb_bank``: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable. Setup +17.4 ps, hold +8.4 ps,
power 58.0 mW, IR drop 0.25%, mutants 29 of 30 and 19 of 20 (survivors: the
same-tag victim choice, and the enable of ``written_set``), coverage 100 /
100%.

``fleabane_tlb``: SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt,
faults and record not applicable. Setup +5.6 ps, hold +9.4 ps, power 497.2
mW, IR drop 1.27% on both nets at the 96 and 90 pin shapes of VDD and VSS,
mutants 27 of 30 and 20 of 20 (survivors: ``fill_buffer_empty`` in
``fills_quiet``, release 2.0's; the same-tag victim choice; a bit of
``written_set`` in ``u_bank_3``), coverage 99.1 / 96.1%, DRC 0 on 528 of
2,640 windows. Both runs wrote their figures to ``runs/signoff.csv``.

Both runs read the testbench of commit 9d09b92. Two tests came after them
(commits ca5a312 and 5795b76: the slot ahead of the fill goes to another
set of the bank, and both cases run in every bank); with them the function
checks give 29 of 30 and 20 of 20 at the partition and 28 of 30 and 20 of 20
at the top, coverage unchanged, and CI passed on a clean clone of 5795b76
in 25 minutes. The same-tag choice is reached by no input that we know of
since guest-physical fills made with EPT off are not installed, and stays in
the RTL as a guard.

The project's scripts on the same layouts: the four-state reset check,
equivalence of both levels (eqcheck), scan shift through all 20 chains, flat
timing in all eight contexts at SS and FF in both modes, the partition
budgets, the clock table and every target of ``make check-targets``, the
floorplan check, the flow gate (with the pending row above) and ``make
handoff`` (manifest "release 2.2", every view check passing). Not run: a
release run on a clean clone (``make signoff SIGNOFF_FLAGS=--release``),
which makes the release.
