Run 301: forms of the fault-removal patch on the routed top
===========================================================

Release 1.1 removes translations after a fault of a linear walk, as an ECO on
release 1.0's routed top (build/fleabane_tlb/final.odb). Each form below was
synthesized from eco/rtl.patch as it stood, given the routed scan flops and
chains (scripts/eco_scan_netlist.py), carried into the released database, and
placed with every released cell locked (flow/fleabane_tlb_eco/patch.tcl). The
forms that routed were repaired on extracted wires (repair.tcl). Figures are
from the stage logs of each try, with 4 threads.

Patch size and routing
----------------------

The exact removal selects the walk's address bits 47:21 from the 16-entry walk
table and compares them with all 16 large-page entries. The router could not
route its changed nets in the spine:

- changed nets alone: 71,333 violations after the first pass, 72,246 after
  the second;
- every net with a pin within 10 um of a new cell also routed again (43,046
  nets): 109,357 after the first pass, 25,502 to 47,015 after passes 4 to 6;
- every signal net routed again from a fresh global route: global wire
  1,273,643 um against release 1.0's 1,055,549, and 113,971 violations after
  the first pass, 48,306 after the fifth.

The violations lay in one window of the spine (x 525 to 550 um, y 130 to 160
um), which holds the large-page array's entries and compare logic. Cutting
the large-page compare to the VPID still left 1,649 violations there after
30 passes, at 2.5 minutes a pass, so we stopped it. Cutting it to each entry's
type removed the compare from the array, and the patch routed clean.

========================================= ======= ======= ======= ===========
form                                      new     cells   changed router
                                          gates   added   nets    violations
========================================= ======= ======= ======= ===========
page, exact compares                      1,246   1,388   3,669   71,333
VPID compare in the large-page array      480     553     1,524   1,649 (30)
type only, bank slot in the grant logic   127     213     546     0 (7)
========================================= ======= ======= ======= ===========

Timing of the forms that routed
-------------------------------

A removal that takes one bank's slot changes the grant logic, which decides
the fill and lookup paths of release 1.0. Each way of adding it there had the
netlist patch build a new copy of part of that logic, without the sizing and
buffering that release 1.0's repairs gave it. The repair on extracted wires
did not recover it:

============================================ ====== ======= ========= ========
form                                          new    cells   setup SS  setup SS
                                              gates  added   patched   repaired
============================================ ====== ======= ========= ========
removal term in each bank's lookup request    127    213     -1516.5   -508.9
removal presented as a 4 KB fill              91     153     -757.8    -277.6
removal in the command sweep at dispatch      60     89      -2005.9   -372.7
removal as a sweep of every bank in dispatch  111    205     -1677.1   -423.1
removal marks every bank's write slot         61     98      -691.8    +38.5
============================================ ====== ======= ========= ========

The worst paths of the first four started at the fill buffer or an ingress
register and ran through the new grant logic to the large-page clears, the
ingress read phases and the egress clock gates, for example::

    Startpoint: u_fill_order.u_buffer.q[134]$_DFF_P_
    Endpoint: u_egress_ls0.u_stage_1.u_gate.u_cell
      ... eco__38063__eco73378/Y (AO22x1) ... eco__46756_/Y (OR4x1) ...
      -423.1   slack (VIOLATED)

In release 1.0 the same fill path had 43.2 ps of slack to the large-page
clears and 46.9 ps to the stream clock gate, and the command sweep path 75.1
ps. The last form leaves the grant logic alone. In the cycle of a linear
fault's decision the dispatch stage sets every bank's write-slot mark for the
next cycle, which the grant logic already reads, and the removal then takes
the maintenance slot of every bank. The patch changes only register inputs:
the write-slot marks, the maintenance grants and word, and the large-page
valid bits. It is the form that release 1.1 keeps, and run 302 records its
layout and sign-off.

Not checked
-----------

The forms other than the last were not simulated, and their logs were not
kept beyond the figures above.
