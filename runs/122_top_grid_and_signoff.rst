Run 122: the top's power grid, and its whole sign-off
=====================================================

The top's grid failed sign-off's DRC and static IR drop in run 114 (V6
spacing 5,709 markers, M7.W.2 544, M6.W.2 123; drop 13.2% on VDD and 66.2% on
VSS against the top's 1.5% share).

Cause
-----

- Each stack from the partitions' M6 pins and the spine's M5 straps straight
  up to M8 and M9 took the full crossing on every layer between, wider than
  M6 and M7 may be drawn, and its V6 cuts stood 34 nm apart against 45.
- The grid builder silently dropped the spine's M5-to-M8 stacks wherever
  their M6 piece met an M6 strap of the other net. VDD kept 159 stacks on one
  spine M8 strap, VSS none on either, only 30 in the channels. Sign-off's
  currents show it: 4.7 mA rose from M6 to M7 in the spine on VSS against 44
  mA on VDD, and the spine's VSS current ran along the rails to the channels.
- M8 was cut away over the partitions, and sign-off fed the grid at the M9
  pins on the die edge rather than at the specification's points every 50 um
  on each M9 strap.

Fix
---

``flow/fleabane_tlb/pdn.tcl`` now joins each level to the next one up only:
M7 straps (0.544 um, 32 pairs to each column pitch, a pair on each
partition's middle line, where the drop analysis draws the partition's
current) cross every M6 strap and partition pin; M8 (1.6 um at 6.25 um) spans
the whole die; M9 is 2 um at 25 um. The M6-to-M7 cuts take a 78 nm pitch.
``signoff/fleabane_tlb.toml`` feeds the IR check at 210 points a net, on the
centre line of every M9 strap at y = 25 to 275 um.

Sign-off of the grid on a trial layout with 16 M7 pairs to a column and M8
at 12.5 um (``--only drc,ir``, 63 minutes of DRC):

=================== ========= ==============
item                run 114   trial layout
=================== ========= ==============
V6.S.1-2-3          5,709     0
M7.W.2              544       0
M6.W.2              123       0
IR drop VDD         13.2%     2.33% (16.3 mV, at u_bank_3)
IR drop VSS         66.2%     1.41% (9.9 mV)
=================== ========= ==============

The deck ran on 528 of 2,640 windows, and the 369,181 markers left lie in 15
rules that stock blocks break too. The committed grid (32 pairs, M8 at
6.25 um) was estimated at about 1.0% a rail from OpenROAD's own analysis,
scaled node by node by its ratio to sign-off's on the trial layout; only the
whole run below judges it.

The M7 straps take about 17% of M7's tracks, and the top's signals use about
3% of them; the layout routed with no violation.

Layout
------

With the new grid the station operation registers were first clocked one
delay cell late, which left the earliest partition input at FF at 18.8 ps in
a trial; they now take two cells. The committed flow, run by ``make
top-final`` from synthesis, gave (flow reports and ``make check-targets``):

=================================== ==================
figure                              run 122
=================================== ==================
routed setup / hold (flow)          +26.8 ps SS / +12.1 ps FF
flat setup, all contexts            +8.9 ps (inside u_bank_0)
flat hold at FF                     +12.1 ps
insertion at SS                     577.9 ps
skew across levels / in a partition 78.5 / 45.0 ps at SS
hold buffers, top                   3.51% of cell area
SLVT, top                           5.1% of cells
cells, top                          62,728
partition inputs max (SS)           243.6 ps against 300
partition outputs max (SS)          165.7 ps against 400
partition input minimum (FF)        13.4 ps against 20, missed
=================================== ==================

The miss is at ``u_bank_5/cfg_way_en[7]``: the way-enable registers are gated
apart from the operation registers and take no delay cells. Two trials on the
same placement, neither committed:

- delay cells on the way-enable gates too: the minimum moved to
  ``u_bank_5/op_valid`` at 17.3 ps, an ungated station register;
- delay cells also at the clock pins of the ungated station registers
  (``op_valid``, ``cfg_valid``, reset stage): the minimum passed at 24.1 ps,
  but setup failed flat by 77 ps after the ECO, not yet traced.

Whole sign-off
--------------

The whole sign-off of the top on this layout, made on commit b9dc5dd with
the partition's passing run 120 beside it, took 61 minutes at -j 8::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row fleabane_tlb:ir: remove the row
    PASS  levels       1 of 1 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL fleabane_tlb (not signed off): 28 passed; failed: ir; open: record; not applicable: frozen, antenna, rebuilt, faults

Static IR drop passed on both rails (VDD 1.10%, VSS 1.09% against 1.5%,
the whole block at 494 mW), and its only failing item was the pending row,
which is now removed. With it gone the run stands open on ``record`` alone:
the run was made without ``--record``, and ``--only record --record`` gave
no figure, since it measures none itself. A whole run with ``--record`` is
the next step toward SIGNOFF PASS.

================================= ===========
figure (sign-off)                 run 122
================================= ===========
setup / hold slack, worst         +28.8 / +11.8 ps
power at the workload, block      494.3 mW
DRC violations                    0 (646,912 markers in 15 stock rules)
IR drop                           1.10% (VDD), 1.09% (VSS)
mutants, all / control            96.7% / 100%
line / branch coverage            99.0% / 95.8%
bench                             3.00 lookups a cycle, latency 9, 77 cycles
================================= ===========

The DRC deck ran on 528 of the die's 2,640 windows. ``make handoff`` on this
layout built and checked every view (54 files; LEF against GDS, Liberty
within 2.5 ps of flat timing, both netlists equivalent to the RTL, SPEF read
back), and ``make handoff-selftest`` saw every bad input fail.

Not checked
-----------

- The partition input minimum at FF (13.4 ps against 20) stays listed in
  signoff/pending; the two trials above are not committed.
- The committed flow after this run differs from commit b9dc5dd only in
  documents and records.
