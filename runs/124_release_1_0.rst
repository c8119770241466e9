Run 124: release 1.0
====================

Release 1.0 is commit 2ac103e. The runs below were made on a clean clone of
that commit, in a folder of its own beside the working checkout, with
``build/`` a link to an empty folder, so that every result was rebuilt from
committed files.

make signoff
------------

``make signoff`` built both levels from synthesis to GDS, judged each whole
and ran the project's own scripts. It took 104 minutes (sign-off
at -j 8, the flow's tools at 4 threads; about 16 minutes of flow, 11 of the
partition's sign-off, 75 of the top's and 2 of the scripts)::

    SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fleabane_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    passed: build/checks/reset_x/sim.log
    passed: /var/cache/fleabane/release_build/checks/equiv/tlb_bank/run.log
    passed: /var/cache/fleabane/release_build/checks/equiv/fleabane_tlb/run.log
    passed: build/checks/scan/tlb_bank/sim.log
    passed: build/checks/scan/fleabane_tlb/sim.log
    PASS          input budget min ff: 27.4 ps at u_bank_4/cfg_way_en[1], budget at least 20 ps, over 1264 ports
    PASS          input budget max ss: 257.4 ps at u_bank_5/cfg_way_en[11], budget at most 300 ps, over 1264 ports
    PASS          output budget max ss: 165.7 ps at u_bank_5/rsp_valid, budget at most 400 ps, over 400 ports
    every target met
    make signoff exit 0

Flat timing of both levels passed in all eight partition contexts at SS and
FF in both modes (setup +8.9 ps at SS in functional mode, inside
``u_bank_0``; hold +12.3 ps at FF), and all 26 target lines of ``make
check-targets`` passed; the lines above are a selection. Both levels'
``record`` checks passed: the partition against the figures of
run 120 and the top against those of run 123.

The layouts are the same as those of runs 120 and 123: the final DEF,
netlist and SPEF of the top and the final DEF of the partition have the same
SHA-256 as in the working build that those runs judged (the GDS files differ
in their time stamps).

signoff run --release
---------------------

Then ``signoff run --release`` judged each level on the same build, one
level at a time with its own ``--out``: the partition in 9 minutes and the
top in 77, at -j 8::

    SIGNOFF PASS tlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fleabane_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No check failed and none was left unrun (``report.json``: release true, no
check not run). The main figures of the release runs:

================================= ============ ==============
figure (sign-off, release)        tlb_bank     fleabane_tlb
================================= ============ ==============
setup slack, worst                +14.2 ps     +29.0 ps
hold slack, worst                 +12.7 ps     +11.9 ps
static IR drop                    0.39%        1.10%
power at the workload             57.9 mW      494.4 mW
================================= ============ ==============

Not checked
-----------

- The configuration lists no ``[[fault]]`` and no ``[[rebuilt]]`` view, so
  those checks stood N/A in every run.
- The SRAM model is typical-only and abstract, ASAP7 has no LVS deck, and
  the DRC deck ran on a sample of windows, as in runs 120 and 123.
