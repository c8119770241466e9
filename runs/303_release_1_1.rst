Run 303: release 1.1
====================

Release 1.1 is commit 4df2b9b. The runs below were made on a clean clone of
that commit, in a folder of its own beside the working checkout, with
``build/`` a link to an empty folder, so that every result was rebuilt from
committed files: release 1.0 of both levels, then the ECO of the fault
removal on its routed top.

make signoff --release
----------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` built both levels
from synthesis to GDS and the ECO stage on the routed top, judged
``tlb_bank``, ``fleabane_tlb`` and ``fleabane_tlb_eco`` whole, one at a time,
each by ``signoff run --release``, and then ran the project's own scripts on
release 1.0's top and on the ECO's. It took 3 hours 18 minutes (flow tools
at 4 threads, sign-off at -j 12): 18 minutes of flow for both levels and the
ECO, 9 minutes for the partition's sign-off, 86 for the top's, 79 for the
ECO's and 6 for the scripts. The ECO's run shared the machine for its first
30 minutes with a clean-clone CI run. The make signoff of this release and
its ``--release`` runs are thus the same runs::

    SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fleabane_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS fleabane_tlb_eco: 31 passed; not applicable: antenna, rebuilt, faults
    passed: build/checks/reset_x/sim.log
    passed: build/checks/reset_x_eco/sim.log
    passed: .../checks/equiv/fleabane_tlb_eco/run.log
    passed: build/checks/scan/fleabane_tlb_eco/sim.log
    PASS          frozen       7 of 7 items passed, 441 s
    PASS          flat setup ss func: WNS 8.9 ps, TNS 0.0 ps over 79458 endpoints, worst context inside u_bank_0, limit 0 ps
    PASS          flat hold ff func: WNS 12.3 ps, TNS 0.0 ps over 79458 endpoints, worst context top, limit 0 ps
    PASS          input budget max ss: 257.4 ps at u_bank_5/cfg_way_en[11], budget at most 300 ps, over 1264 ports
    PASS          input budget min ff: 27.4 ps at u_bank_4/cfg_way_en[1], budget at least 20 ps, over 1264 ports
    PASS          insertion ss: 578.5 ps (u_bank_3), limit 640 ps
    every target met
    make signoff exit 0

The lines above are a selection. Every ``report.json`` says release true and
lists no check not run. The reset, equivalence and scan checks passed on both
levels of release 1.0 and on the ECO's netlist (20 chains), flat timing
passed in all eight partition contexts at SS and FF in both modes on both
tops, and ``make check-targets`` met every target on both tops. The
``lock`` check passed at every level, and the ``record`` check passed at every
level: the partition against run 120's figures, the top against run 123's
and the ECO against run 302's. The ECO's ``frozen`` check kept ports, pins,
pin order, outline, placement and clock tree against release 1.0's routed
database, with the 30 removed cells that ``[frozen].except`` lists.

The layouts are those of runs 120, 123 and 302: the final DEF and netlist of
the partition, of release 1.0's top and of the ECO, and the SPEF of both
tops, have the same SHA-256 as in the working build that those runs judged
(the GDS files differ in their time stamps).

Figures
-------

================================= ============ ============== ================
figure (sign-off, release)        tlb_bank     fleabane_tlb   fleabane_tlb_eco
================================= ============ ============== ================
setup slack, worst                +14.2 ps     +29.0 ps       +29.5 ps
hold slack, worst                 +12.7 ps     +11.9 ps       +11.9 ps
static IR drop                    0.39%        1.10%          1.10%
power at the workload             57.9 mW      494.4 mW       494.4 mW
placed cells                      21,254       62,935         63,214
line / branch coverage            100 / 100%   99.0 / 95.8%   99.0 / 95.9%
mutants caught                    30 of 30     29 of 30       29 of 30
router violations, DRC            0, 0         0, 0           0, 0
cells added / removed / moved                                 309 / 30 / 0
nets routed again                                             5,230
================================= ============ ============== ================

Hand-off views
--------------

``make handoff`` then built the views of release 1.1 on the same build (the
top from the ECO layout, the partition from release 1.0's) in 3 minutes and
checked each (views against layout timing at SS, TT and FF, LEF against GDS,
netlists, SPEF and equivalence), ending with exit 0; its manifest opens with
the line ``release 1.1``.

Not checked
-----------

- The configurations list no ``[[fault]]`` and no ``[[rebuilt]]`` view, so
  those checks stood N/A in every run; ``antenna`` stood N/A because the
  kit has no antenna rules, as in release 1.0.
- The SRAM model is typical-only and abstract, ASAP7 has no LVS deck, and
  the DRC deck ran on a sample of windows (528 of 2,640 at the top), as in
  runs 120, 123 and 302.
