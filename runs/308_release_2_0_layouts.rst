Run 308: the layouts of release 2.0 and their sign-off
======================================================

Both levels from commit bb08e96 (the flow of 142446d is the same), built by
make in ``build/`` at 4 threads: the partition with its 5 spare clusters,
the top with its 21 and the repair price of run 307. Each level then had a
whole ``signoff run --record``, and the project's own scripts ran on the
same layouts.

A fault of the scan restitch
----------------------------

The first whole sign-off of the top of run 307 failed gatesim, equiv and
rtl: 1,716 large-page registers' next states differed from the synthesized
netlist, and the gate-level bench saw large pages miss::

  FAIL  equiv   5 of 6 items passed
        fail registers: 1716 of 10303 registers' next states differ from the
        synthesised netlist: u_large_page.clear_pending[0], ...
  ERROR cycle 79: if_rsp miss, expected large frame f307991f44 ...

The equivalence of the placed netlist passed and that of the clock tree
stage failed, so the tree stage broke it. A comparison of the two netlists
cell by cell, each input traced back through buffers to its source, found 17
large-page compare gates whose input had moved from fill-buffer bit 67 to
large-page entry 14 bit 40. The tree stage stitches the top's chains again
by clock group, and moves the buffers in front of each scan output to the
new tail. The old tail was fill-buffer bit 67, whose repair buffer fed both
the scan output and those 17 gates, and the step moved that buffer. The
fault is older than the spares, but no earlier layout had a shared buffer
there. The step now moves only a buffer whose path to the port carries
nothing else (commit bb08e96), and the top was built again from placement.

Results
-------

Release 1.1's figures are those of runs 120 (partition), 302 (ECO top) and
303 (its release run).

========================================= ================== ==================
figure                                    release 1.1        release 2.0
========================================= ================== ==================
partition setup / hold, routed            +8.9 / +12.9 ps    +8.9 / +9.8 ps
partition setup / hold, sign-off          +14.2 / +12.7 ps   +31.7 / +8.3 ps
top setup SS / hold FF, routed            +36.1 / +12.3 ps   +34.8 / +10.9 ps
top setup / hold, sign-off                +29.5 / +11.9 ps   +34.3 / +4.7 ps
flat setup SS / hold FF, all contexts     +8.9 / +12.3 ps    +14.8 / +9.8 ps
partition port budgets, in / out (SS)     257 / 166 ps       266 / 157 ps
partition input minimum, FF               27.4 ps            25.7 ps
insertion, SS                             578.5 ps           596.6 ps
skew across levels / in a partition, SS   78.9 / 45.0 ps     75.5 / 53.7 ps
hold cells, partition / top               3.1% / 3.68%       3.09% / 3.10%
SLVT share, partition / top               1.0% / 5.4%        1.1% / 5.7%
cells, partition / top                    21,254 / 63,214    21,755 / 63,338
spare cells, partition / top              none               855 / 3,591
partition utilization                     62.7%              62.8%
static IR drop, partition / whole block   0.39% / 1.10%      0.25% / 1.15%
power, partition / whole block            57.9 / 494.4 mW    57.8 / 494.8 mW
router violations                         0                  0
========================================= ================== ==================

The top holds 124 more cells than release 1.1's ECO top although it carries
3,591 spare cells: resynthesis of the whole top gave fewer repair buffers
than the ECO on release 1.0's layout. The partition's skew grew from 45.0 to
53.7 ps (limit 60), with its 30 spare flops on the tree.

Sign-off
--------

``tlb_bank``: SIGNOFF PASS, 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable (the kit has no antenna rules, no
[[fault]] or [[rebuilt]] view is configured). Setup +31.7 ps, hold +8.3 ps,
power 57.8 mW, IR drop 0.25%, mutants 30 of 30, coverage 100 / 100%.

``fleabane_tlb``: SIGNOFF PASS, 29 checks passed; frozen, antenna, rebuilt,
faults and record not applicable. Setup +34.3 ps, hold +4.7 ps, power 494.8
mW, IR drop 1.15%, mutants 29 of 30 (the survivor holds ``fill_buffer_empty`` at 1 in
``fills_quiet``), coverage 99.0 / 95.9%, DRC 0 on the sampled windows. Both
runs wrote their figures to ``runs/signoff.csv``.

The project's scripts on the same layouts: reset four-state check,
equivalence of both levels (eqcheck), scan shift through all 20 chains,
flat timing in all eight contexts at SS and FF in both modes, the partition
budgets, the clock table and every target of ``make check-targets`` passed,
as did the floorplan check (23 items in the partition, 47 at the top), the
flow gate on both levels and ``make handoff`` (manifest "release 2.0").
