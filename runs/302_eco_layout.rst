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

Whole sign-off
--------------

The first whole run of ``fleabane_tlb_eco`` with ``--record`` (8 jobs, 78
minutes) passed 29 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tlb_bank: no run of its own has judged this GDS
    SIGNOFF FAIL fleabane_tlb_eco (not signed off): 29 passed; failed: levels

Make had written the partition's GDS again at 16:31, when it brought the
partition's views up to date by their dates; the layout is release 1.0's,
but the file is new, and the partition's last sign-off had judged the old
one. Without that run the top counted no partition power, so the run's power
(31.0 mW, macro power 0) and IR drop (1.05%) leave the partitions out. Its
other figures: setup +29.5 ps and hold +11.9 ps in sign-off timing, clock
skew 67.4 ps, DRC 0 on the sampled windows, mutants and coverage passed on
the patched copy.

The partition's whole sign-off on the new file then gave SIGNOFF PASS (29
checks, record within 2%), and the whole run of ``fleabane_tlb_eco`` with
``--record`` was made again:

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fleabane_tlb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures (runs/signoff.csv): setup +29.5 ps and hold +11.9 ps in
sign-off timing, power 494.4 mW with each partition at its own run's
57.9 mW, IR drop 1.10% on VDD and 1.09% on VSS, DRC 0 on the sampled
windows, 0 router violations, frozen placement kept with 30 cells excepted.
The run took 84 minutes with 12 jobs.

Not checked
-----------

The partition input minimum of release 1.0's timing ECO (flow/fleabane_tlb
eco.tcl) was not set up again in the ECO's repair, since the patch leaves the
paths into the partitions alone; the measured minimum at FF is unchanged at
27.4 ps. The moved-and-restored cells were not counted by sign-off, which
sees only the final places.
