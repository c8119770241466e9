Run 312: release 2.1's change on spares in the routed top of release 2.0
=========================================================================

Configuration bit 16 turns the large-page array off (Fleabane-TLB interface,
section Configuration). The change was made by ``make eco-final`` on release
2.0's routed top (run 308, the layout that run 311 rebuilt unchanged) in the
metal and via layers alone, with the partition unchanged. All stages ran with
4 threads and took under four minutes together.

Stages
------

- Patched RTL (``eco/rtl.patch``): the new module ``tlb_large_page_off``
  holds the bit, loaded from the spine's ``spine_cfg_valid`` and cleared by
  reset and by scan shift, and ``tlb_large_page`` clears its valid bits,
  pending clears, pseudo-LRU tree, touched ways and fill touch flag in every
  cycle while the bit is set.
- Synthesis onto spares: the new logic behind the routed top's nets
  (``flow/fleabane_tlb_eco/patch_ports.sv``) gave 9 cells of spare types: a
  DFFHQNx1, two NAND2, two NOR2, three inverters and an AO22.
- Plan (``scripts/eco_plan.py``): the reset tree was cut at five pins beyond
  which every register is one of the 64 that the patched RTL clears
  (``load_slew40356/A`` on the active-high side, ``rebuffer7621/A`` and three
  OA21 inputs on the active-low side). The patch reads the QN nets of
  ``u_dispatch.spine_cfg_valid`` and ``u_inval_seq.word_low[16]``, three
  nets of the reset tree and one of the scan enable's tree, each taken
  nearest the pins that it serves.
- Binding: each gate took the nearest free spare of its type, with every
  wire of the change within 60 um. In a first binding the flop's wires to
  two gates ran 62.5 and 60.6 um, since only the wires to the routed logic
  were held to the distance; the stage now holds all of them (review row
  55). The flop's output reaches gates 85 um apart, and a first whole
  sign-off failed the slew limit on four of its loads (398 ps against 320 ps
  at SS), so a net of the change that spans more than 40 um is now driven
  through a spare BUFx4 beside its driver. Ten spares are used:

=========================== =========== ================== ============
spare                       cell        for                longest wire
=========================== =========== ================== ============
``spare_13_DFFHQNx1_4``     DFFHQNx1    the register       8.4 um
``spare_13_BUFx4_0``        BUFx4       its output         51.7 um
``spare_12_NAND2x1_19``     NAND2x1     active-high reset  34.0 um
``spare_14_NAND2x1_1``      NAND2x1     active-low reset   51.7 um
``spare_14_INVx1_19``       INVx1       active-low reset   26.5 um
``spare_12_NOR2x1_10``      NOR2x1      reset or shift     36.7 um
``spare_13_INVx1_7``        INVx1       reset or shift     33.3 um
``spare_13_NOR2x1_11``      NOR2x1      the register's D   37.1 um
``spare_09_AO22x1_6``       AO22x1      load enable        50.3 um
``spare_09_INVx1_0``        INVx1       load enable        15.6 um
=========================== =========== ================== ============

- Routing: the 26 changed nets (10 new, 7 that the change reads or cuts, 9
  tie nets that the used spares leave) were routed on M2 to M4 in a session
  where 34,091 other nets near the change were held as special wires. The
  first try found ``spare_09_AO22x1_6/Y`` shut in, and the second left three
  end-of-line faults beside ``spare_12_NAND2x1_19``, which the router's own
  count missed and its full check found. The nets over those five pins (19
  nets) were routed again with the change, and the third try was clean.
  ``scripts/eco_splice.py`` put the 45 nets' wiring into the patched layout.
- Final: the router's check found 0 violations, and the flow gate passed.

Masks
-----

The 45 rerouted nets hold 1,336 um of wire on M2 to M4, where they held
889 um before, 222 um of it on M5 to M7. Eleven of them ran partly on M5 to
M7: the four nets of the reset tree that the change cuts or reads
(``net1322``, ``net10670``, ``net34439``, ``net9298``) and seven of the nets
over the spare pins. A net whose pins change is routed again whole, so those
upper wires went, and the masks of M1 to M7 and V1 to V6 changed. V7, M8, V8,
M9, V9 and Pad did not, and the ECO's ``[frozen]`` table holds them. A stage
that edited only the branch to a moved pin would have kept M5 to M7; it was
not written.

Timing of the change
--------------------

``make eco-paths``: the worst path through each pin, on this layout and on
release 2.0's, in ps.

========================================== ========== ========== ========= =========
pin                                        setup SS   setup SS   hold FF   hold FF
                                           2.0        2.1        2.0       2.1
========================================== ========== ========== ========= =========
``rebuffer7621/A`` (cut, active low)       175.0      115.3      221.4     166.5
``load_slew40356/A`` (cut, active high)    182.3      161.1      193.2     171.0
OA21 inputs (cut, active low)              415.2      268.1      157.0     142.8
``u_dispatch.spine_cfg_valid`` QN          160.7      103.1      17.3      39.0
``u_inval_seq.word_low[16]`` QN            542.3      499.2      22.5      38.4
the register's own paths                              267.5                87.3
========================================== ========== ========== ========= =========

The cut points with the least slack take spares within 34 um of their
drivers and loads, against the 196 ps that the specification allows for a
fix at the distance limit. Every hold path through the change is at least
87 ps.

Results
-------

The whole sign-off of ``fleabane_tlb_eco`` with ``--record`` gave SIGNOFF
PASS, 30 checks (antenna, rebuilt, faults and record not applicable; record
wrote the figures to ``runs/signoff.csv``, replacing release 1.1's ECO rows).
It took 74 minutes at 12 jobs, most of it in the timing audit and DRC.

======================================== ================= =================
figure                                   release 2.0       release 2.1
                                         (run 308)         (run 312)
======================================== ================= =================
setup, sign-off, SS func                 +34.3 ps          +34.3 ps
hold, sign-off, FF                       +4.7 ps           +4.8 ps
setup, routed, SS func (flow report)     +34.8 ps          +34.8 ps
hold, routed, FF (flow report)           +10.9 ps          +10.9 ps
flat setup, SS, all contexts             +14.8 ps          +15.1 ps
flat hold, FF, all contexts              +9.8 ps           +9.8 ps
partition inputs max SS / min FF         266.1 / 25.7 ps   266.1 / 25.7 ps
insertion, skew across levels, SS        596.6, 75.5 ps    596.6, 75.5 ps
skew inside a partition, SS              53.7 ps           53.7 ps
static IR drop, whole block              1.15%             1.15%
power, workload at TT                    494.8 mW          494.8 mW
cells / cell area, top                   63,338 / 9413.2   63,338 / 9413.2
wire, top                                949,266 um        949,732 um
router and DRC violations                0                 0
======================================== ================= =================

The ``frozen`` check against release 2.0's final DEF passed all 13 items:
ports, pins, pin order, outline, placement, clock tree, base layers, and
the wires and vias of V7, M8, V8, M9, V9 and Pad. Its figures are
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=45``, each at its goal (45 is the nets of the change, derived
in ``signoff/fleabane_tlb_eco.toml``). ``equiv`` and ``rtl`` proved the
layout's netlist equal to the patched RTL's synthesis and to the patched
RTL, with registers paired by function, so the spare flop stands for
``u_large_page.u_off.off``.

The whole run read as ``files.synth`` a synthesis of the first form of the
patched RTL (before the register moved into a module of its own and took
the scan enable), because ``make eco-final`` did not then synthesize the
patched top; the layout, the RTL and the bench were of the final form.
``size``, ``equiv``, ``rtl`` and ``gatesim`` were run again on the final form's synthesis
and passed, with ``synth_cells`` 35,662 against the recorded 36,248, within
the record check's 2%. ``make eco-final`` now synthesizes the patched top.

Our own equivalence job of the changed top (``make equiv-eco``) passed once
on that early synthesis's hints, but on the final form it ended without an
answer after 9 minutes in a clean CI run (the spare flop had no partner),
and did not decide in four more runs of 5 to 15 minutes with the reset
named, the flop given the register's name, or other hints. It stays a
target outside the checks; the changed top's equivalence rests on
sign-off's ``equiv`` and ``rtl`` checks, which ``make handoff`` also runs.

The project's scripts on the same layout: ``make checks-eco`` passed
(four-state reset with the shift clear, and scan shift through all 20
chains, whose lengths are release 2.0's); ``make eco-measure`` gave
"every target met", with the floorplan check passing every item with the
list of used spares (10 in use, 10 listed; 2 of 150 in cluster 09, 2 in 12,
4 in 13 and 2 in 14), and the cell classes count
``spares, used`` 10 apart from the free spares; the flow gate passed all
three levels. ``make handoff HANDOFF_FLOW=`` built the views from this layout
with a manifest that opens ``release 2.1``.

Function
--------

On the patched RTL and bench (``make function``, run in the whole
sign-off): 12 runs pass, lines 99.06% and branches 96.01%, with nothing of
``tlb_large_page_off`` or the changed lines uncovered; mutants 29 of 30 and
20 of 20. The draw holds two mutants of the new logic (the register's lost
reset and the fill touch flag inverted), both caught. The one survivor,
``fill_buffer_empty`` stuck at 1 in ``fleabane_tlb.sv``, is release 1.0's
logic.

We also ran 35 mutants of the new and changed lines by hand, one at a time,
through ``+test=large`` and the survivors through all 12 runs. 27 were
caught. Eight survive:

- the pending clears, the tree, the fill touch flag and the touched ways not
  cleared while the array is off (four mutants), and the lookup touch flags
  reset with the array or not reset (two): while the array is off no entry
  is valid, no lookup hits and no clear can be pending, and the tree is read
  only once all 16 entries are filled again, each fill setting every node on
  its path, so the ports cannot show them by our reading (not proved);
- the load taken one cycle early, from the sequencer's ``config_valid``: it
  acts while the readies and the fill channel are closed (not proved);
- the scan enable's term removed from the register's clear: the testbench
  holds ``scan_en`` low. The four-state reset check of the patched top now
  starts with three shift cycles from an unknown state and wants the
  register at 0 afterwards, and ``make reset-x-eco-selftest`` shows that
  check failing on a copy of the RTL without the term.

Not checked
-----------

- The message model was not run: the protocol notes give the reason (release
  2.1 large-page off bit).
- The DRC deck ran on 528 of 2,640 windows.
- The shift clear is checked in four-state simulation of the RTL only; the
  scan shift check of the layout does not read the spare flop.
