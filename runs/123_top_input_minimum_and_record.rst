Run 123: the partition input minimum at FF, and the top's recorded sign-off
===========================================================================

Run 122 left two items open at the top: the earliest partition input at FF
came 13.4 ps after its copy's mean clock arrival against the partition's
20 ps minimum input budget (``partition_input_budget``), and the top's whole
sign-off had been made without ``--record`` (``fleabane_tlb:record``).

Cause
-----

The station registers stand at the partitions' pins (run 117), so their
paths into a partition are a clock-to-output and a few microns of wire. The
flow's hold repair times those paths against the partition's timing view,
whose hold requirement at an input (about 60 ps after the clock pin at FF)
lies well before the budget (the clock pin's arrival plus the partition
latency of 110 ps plus 20 ps). Hold repair therefore had nothing to do there,
and nothing else held the top's side to the budget. The way-enable registers
are gated apart from the operation registers and are not clocked late, so
they came earliest: 13.4 ps at ``u_bank_5/cfg_way_en[7]``, 15.3 ps in
``u_bank_6`` and 16.3 ps in ``u_bank_7``, with ``op_valid`` of ``u_bank_5``
at 16.8 ps.

Run 122 tried to clock more station registers late. Delaying the way-enable
gates moved the minimum to ``op_valid`` (17.3 ps); delaying the ungated
station registers too passed the budget but cost 77 ps of flat setup after
the ECO. Both move the launch clock of every path from those registers, while
only the paths into the partitions are short.

Fix
---

``flow/fleabane_tlb/eco.tcl`` now states the budget as a hold requirement on
the routed, extracted design before the routed repair. For each partition it
takes the clock pin's mean arrival at FF plus ``partition_latency_ff``
(110 ps) plus ``partition_input_min`` (20 ps, the partition's constraints),
and gives each input that arrives sooner than that time, or less than the
ECO's hold margin after it, a ``set_min_delay`` that moves its hold
requirement at FF to that time. The repair then pads those paths with hold
buffers and routes them. The constraint lives in the ECO's session only; the
handed-off constraints and sign-off's are unchanged.

The ECO constrained 154 inputs (24 are untimed in functional mode: the scan
inputs). Trials on the same routed database with the ECO at 8 threads gave
the same figures as the committed flow at 4.

Results
-------

The committed flow, run by ``make top-final`` from synthesis on commit
2d51ed7 (flow reports and ``make checks flat-timing clock-table
check-targets``):

=================================== ======================= =======================
figure                              run 122                 run 123
=================================== ======================= =======================
ECO setup / hold (flow)             +26.8 ps SS / +12.1 FF  +40.6 ps SS / +5.1 FF
final report setup / hold (flow)    not kept                +37.9 ps SS / +12.3 FF
flat setup, all contexts            +8.9 ps (in u_bank_0)   +8.9 ps (in u_bank_0)
flat hold at FF                     +12.1 ps                +12.3 ps
partition input minimum (FF)        13.4 ps, missed         27.4 ps
partition inputs max (SS)           243.6 ps                257.4 ps
partition outputs max (SS)          165.7 ps                165.7 ps
insertion at SS                     577.9 ps                578.1 ps
skew across levels / in a partition 78.5 / 45.0 ps          78.9 / 45.0 ps
hold buffers, top                   3.51% of cell area      3.68% of cell area
SLVT, top                           5.1% of cells           5.0% of cells
cells, top                          62,728                  62,935
=================================== ======================= =======================

The ECO's FF hold figure (+5.1 ps) includes the padded inputs against their
budget; the final report, with the handed-off constraints, and flat timing
both read +12.3 ps. The earliest input of each copy at FF, before
and after:

=========== =================================== ============================
copy        run 122                             run 123
=========== =================================== ============================
u_bank_0    25.2 ps (``cfg_way_en[1]``)         29.5 ps (``cfg_way_en[8]``)
u_bank_1    24.5 ps (``cfg_way_en[1]``)         30.6 ps (``cfg_way_en[6]``)
u_bank_2    above 25.2 ps                       29.9 ps (``cfg_way_en[11]``)
u_bank_3    24.7 ps (``cfg_way_en[1]``)         29.7 ps (``cfg_way_en[11]``)
u_bank_4    above 25.2 ps                       27.4 ps (``cfg_way_en[1]``)
u_bank_5    13.4 ps (``cfg_way_en[7]``)         28.0 ps (``op_data[19]``)
u_bank_6    15.3 ps (``cfg_way_en[3]``)         28.4 ps (``op_data[19]``)
u_bank_7    16.3 ps (``cfg_way_en[3]``)         28.6 ps (``op_data[54]``)
=========== =================================== ============================

Run 122's list was read only down to 25.2 ps, so two copies have no exact
figure before. The padded way-enable paths now take up to 257.4 ps of the
300 ps input budget at SS (``u_bank_5/cfg_way_en[11]``). The scan shift,
four-state reset and equivalence checks pass on the new netlists, and
``make handoff`` built and checked all 54 files.

Whole sign-off
--------------

The whole sign-off of the top on this layout, with ``--record``, made on
commit 020f38c (the flow of 2d51ed7) with the partition's passing run 120
beside it, took 75 minutes at -j 8 (the routing check alone 74)::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fleabane_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both pending rows are removed: ``partition_input_budget``, since every
copy's inputs now meet the budget, and ``fleabane_tlb:record``, since
``runs/signoff.csv`` now holds the top's figures. The ``ir`` items read::

    drop/VDD  1.0987 % (at most 1.5), 7.69 mV at load_slew38500 (415.584, 156.6)
    drop/VSS  1.0923 % (at most 1.5), 7.65 mV at clkbuf_leaf_6__10908_ (415.422, 150.93)

================================= ================== ==================
figure (sign-off)                 run 122            run 123
================================= ================== ==================
setup slack, worst (SS func)      +28.8 ps           +29.0 ps
hold slack, worst (FF)            +11.8 ps           +11.9 ps
power at the workload, block      494.3 mW           494.4 mW
DRC violations                    0                  0 (646,529 markers
                                                     in 15 stock rules)
IR drop                           1.10% / 1.09%      1.10% / 1.09%
mutants, all / control            96.7% / 100%       96.7% / 100%
line / branch coverage            99.0% / 95.8%      99.0% / 95.8%
bench                             3.00, 9, 77        3.00, 9, 77
cells placed                      62,728             62,935
================================= ================== ==================

The DRC deck ran on 528 of the die's 2,640 windows. The slack is sign-off's
own worst over both modes and all corners, timed with the partition's
timing views; flat timing of both levels reads +8.9 ps of setup (inside
``u_bank_0``) and +12.3 ps of hold.

Not checked
-----------

- ``signoff run --release`` was not part of this run; the release runs are
  recorded on their own.
- The shift-mode budget of the partition inputs is not measured by flat
  timing, which reads the budgets in functional mode only.
