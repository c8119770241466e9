Run 311: release 2.0
====================

Release 2.0 is commit 8e210f6. The run below was made on a clean clone of
that commit, in a folder of its own beside the working checkout, with
``build/`` a link to an empty folder, so that every result was rebuilt from
committed files. Its flow, RTL, constraints and scripts are those of commit
142446d, whose release run (run 310) failed only the top's ``record`` check;
8e210f6 also holds run 308's recorded figures in ``runs/signoff.csv``.

make signoff --release
----------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` built both levels
from synthesis to GDS, judged ``tlb_bank`` and ``fleabane_tlb`` whole, one
at a time, each by ``signoff run --release``, and then ran the project's own
scripts. It ran from 08:26 to 10:00 UTC on 2026-12-25, 94 minutes, and ended
with exit 0: 11 minutes of flow for both levels (flow tools at 4 threads), 9
minutes for the partition's sign-off, 69 for the top's (sign-off at -j 12),
and 4 for the scripts. Lines of its log::

    SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fleabane_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    passed: build/checks/reset_x/sim.log
    passed: .../checks/equiv/tlb_bank/run.log
    passed: .../checks/equiv/fleabane_tlb/run.log
    2551 scan flops, 2 chains, 0 faults
    30711 scan flops, 20 chains, 0 faults
    PASS          flat setup ss func: WNS 14.8 ps, TNS 0.0 ps over 79458 endpoints, worst context top, limit 0 ps
    PASS          flat hold ff func: WNS 9.8 ps, TNS 0.0 ps over 79458 endpoints, worst context inside u_bank_0, limit 0 ps
    PASS          input budget max ss: 266.1 ps at u_bank_5/rst_n, budget at most 300 ps, over 1264 ports
    PASS          input budget min ff: 25.7 ps at u_bank_7/op_data[2], budget at least 20 ps, over 1264 ports
    PASS          insertion ss: 596.6 ps (u_bank_3), limit 640 ps
    PASS          skew within a partition ss: 53.7 ps (u_bank_0), limit 60 ps
    every target met

The lines above are a selection. Both ``report.json`` files say release true
and list no check not run. The ``lock`` and ``record`` checks passed at both
levels: 17 of 17 recorded figures of each level within their tolerances of
run 308's. The reset four-state check, the equivalence of both levels, scan
shift through all 20 chains, flat timing in all eight contexts at SS and FF
in both modes, the budgets, the clock table and every target of ``make
check-targets`` passed.

The layouts are those of run 308: the final DEF, netlist and SPEF of both
levels have the same SHA-256 as in the working build that run 308 judged.
The GDS files of both levels differ only in their BGNLIB and BGNSTR records,
which hold the time they were written (a record-by-record comparison of the
two files, 176 records in the partition and 283 at the top).

``make handoff`` on the same clone then built and checked the 2.0 views in 3
minutes without running a flow stage. ``build/handoff/manifest.txt`` opens
with "release 2.0" and lists 54 files.

Figures
-------

Release 1.1's figures are those of runs 120 (partition), 302 (ECO top) and
303 (its release run); release 2.0's are those of this run.

========================================= ================== ==================
figure                                    release 1.1        release 2.0
========================================= ================== ==================
partition setup / hold, sign-off          +14.2 / +12.7 ps   +31.7 / +8.3 ps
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

Left as they were
-----------------

- The floorplan check inside ``make check-targets`` again reported the spare
  flops as not clocked from ``clk`` on the final layouts, as in run 310: at
  commit 8e210f6 the rule asks for the net ``clk`` itself, and after the tree
  the flops hang on its leaf nets. ``check-targets`` reads only the
  utilization and channel lines of that log. The rule follows the tree from
  commit 1429b57, after the release, and both final layouts of this run pass
  every item of the check there.
- As in every release, DRC ran on a sample of windows (528 of 2,640 at the
  top), the kit has no LVS deck and no antenna rules, and the SRAMs have a
  typical-only abstract model.
