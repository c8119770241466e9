Run 310: release run of commit 142446d
======================================

We made the release run of release 2.0 on commit 142446d: a clean clone
beside the working checkout, ``build/`` linked to an empty folder, and::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It ran from 06:12 to 07:43 UTC (91 minutes) and ended with exit 2. Release
2.0 is therefore not made yet.

What passed
-----------

- Both levels from synthesis to GDS in 10 minutes. The final DEF, netlist and
  SPEF of both levels are byte-identical to those of run 308.
- ``tlb_bank``, ``signoff run --release``: SIGNOFF PASS, 29 checks passed;
  frozen, antenna, rebuilt, levels and faults not applicable.
- The project's scripts: reset four-state check, equivalence of both levels,
  scan shift through all 20 chains, flat timing in all eight contexts (setup
  +14.8 ps at SS, hold +9.8 ps at FF), the budgets, the clock table and every
  target of ``make check-targets``.

What failed
-----------

``fleabane_tlb``, ``signoff run --release``: every check passed but one::

  FAIL  record       16 of 17 items passed, 0 s
        fail cell_area_um2: 9413.2, recorded as 9184.1 (within 184)
  SIGNOFF FAIL fleabane_tlb (not signed off): 29 passed; failed: record

The record check holds each figure to ``runs/signoff.csv`` of the commit
under test. Commit 142446d still held release 1.0's top figures, since run
308's whole sign-off with ``--record`` was committed after it (3166c69). The
top of release 2.0 has 229 um2 more cell area (its spare cells take 357 um2), beyond the
check's tolerance of 184 um2. The partition's figures stayed within theirs.

Fix
---

The release commit must carry the figures that its layouts give. The next
release run is made on a commit after 3166c69, whose flow, RTL and scripts
equal those of 142446d, so that its layouts are the same and the record
check compares them with run 308's figures.

The floorplan check's log inside ``make check-targets`` also reported the
spare flops as not clocked from ``clk``: on the final layout they hang on
the tree's leaf nets. ``check-targets`` reads only the utilization and
channel lines of that log, and CI runs the check on the placed layout, where
the rule holds.
