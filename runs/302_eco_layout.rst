Run 302: the fault-removal ECO on the routed top
================================================

The ECO of release 1.1 (Fleabane-TLB specification, section Fault removal) in
the form that run 301 kept, made by ``make eco-final`` on release 1.0's routed
top (run 123, byte-identical to run 124's rebuild). The partition is release
1.0's. All stages ran with 4 threads.

Stages
------

- Synthesis of the patched RTL: 35,836 cells, against 36,418 for release 1.0
  (the counts differ mostly in buffers, which synthesis places anew).
- Netlist patch: the patched netlist carried into the routed database changed
  the inputs of 31 registers, clock gates and partition pins; 98 cells came,
  30 released cells went, and 261 nets got other pins. The scan chains stayed
  whole (4 top chains of 2,575 to 2,576 flops).
- Placement: only the 98 new cells were legalized, each with a free site on
  both sides, every released cell locked.
- Routing of the changed nets: 1,097 violations after the first pass, 0 after
  the 17th.
- Repair on extracted wires: setup at SS went from -691.8 ps, as patched, to
  +38.5 ps in two rounds. That repair moved 43 released cells by one to four
  sites. With every released cell locked instead, it stopped at -55.1 ps,
  since the paths into the maintenance register's clock gate needed larger
  released cells. The stage now repairs freely, puts the 43 shifted cells back
  and gives 5 resized neighbours their released size, legalizes only new
  cells, and routes the 113 nets of the 48 changed cells again (0 violations
  after three passes). That left +5.2 ps, and a last repair with the released
  cells locked took it to +38.8 ps.

Results
-------

========================================= ================= =================
figure                                    release 1.0       ECO (run 302)
                                          (run 123)
========================================= ================= =================
setup, routed, SS func                    +37.9 ps          +36.1 ps
hold, routed, FF                          +12.3 ps          +12.3 ps
flat setup, SS, all contexts              +8.9 ps           +8.9 ps
flat hold, FF                             +12.3 ps          +12.3 ps
partition inputs max SS / min FF          257.4 / 27.4 ps   257.4 / 27.4 ps
insertion, skew across levels, SS         578.1, 78.9 ps    578.5, 78.9 ps
cells / cell area                         62,935 / 9184.1   63,214 / 9206.1
SLVT share of the top's cells             5.0%              5.4%
hold cells, top                           3.68%             3.68%
router violations                         0                 0
========================================= ================= =================

The frozen comparison of sign-off (``--only frozen,equiv,goals``) passed:
ports, pins, pin order, outline, placement and clock tree kept, with the 30
removed cells listed in the ECO's ``[frozen]`` table. Its figures:
``cells_added=309 cells_removed=30 cells_resized=307 cells_moved=0
nets_rerouted=5230``, within the ECO's goals (1,000, 300, 0 and 8,000).
``equiv`` proved the layout's netlist equal to the patched RTL's synthesis.
``make eco-measure`` gave "every target met" (the worst flat setup path lies
inside ``u_bank_0``, as in release 1.0, and the top's own context has +37.5
ps), ``make checks-eco`` passed
(four-state reset, equivalence, scan shift on all 20 chains) and the flow
gate passed all nine items on the ECO's reports.

The whole sign-off of ``fleabane_tlb_eco`` with ``--record`` followed on this
layout; its result is in ``runs/signoff.csv`` and the README.

Not checked
-----------

The partition input minimum of release 1.0's timing ECO (flow/fleabane_tlb
eco.tcl) was not set up again in the ECO's repair, since the patch leaves the
paths into the partitions alone; the measured minimum at FF is unchanged at
27.4 ps. The moved-and-restored cells were not counted by sign-off, which
sees only the final places.
