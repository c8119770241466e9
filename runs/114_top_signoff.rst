Run 114: the first whole sign-off of the top
============================================

The whole sign-off ran on the top's layout of run 113 (committed flow at
that time, routed setup -129.4 ps), with the partition of run 015 as its
macro. It took 72 minutes at eight jobs, 55 of them in DRC and IR. The
verdict was FAIL:

.. code-block:: text

   SIGNOFF FAIL fleabane_tlb (not signed off): 19 passed; failed: gatesim, structure,
   crossings, ir, drc, lvs, slack, electrical, exceptions, levels, record

Lock, size, design, bench, equivalence, coverage, mutants, RTL, placement,
grid, macros, power (30.9 mW at the workload), parasitics, corners, routing,
constraints, clocks and SDC passed.

=============== ============================================================ ==============================
check           what it reported                                             what followed
=============== ============================================================ ==============================
gatesim         the write-slot assertion of the partition fired at the        armed after the first reset;
                first edge of every run from a random start                   passes in run 115
lvs, drc cells  the four mirrored partitions stood 121 um too low in the      LEF paths made absolute in the
                GDS: the stream found no LEF for them and drew empty cells    stream; passes in run 115
structure       command bits 57:56 are unread                                 listed as reserved, interface
                                                                              section Commands
crossings       scan_in was asynchronous (false path) into the partitions'    held at 0 in functional mode;
                scan pins                                                     passes in run 115
exceptions      the false paths on scan_in and scan_out match no path         scan_in held at 0 instead;
                                                                              passes in run 115
electrical      cmd_valid had no port buffer after repair                     buffered again before routing
slack           setup -125.9 ps at SS func (320 endpoints), output setup      open (runs 113 and 115)
                -25.4 ps, hold -6.3 ps at FF (six endpoints)
drc             the misplaced partitions' shapes, and in the top's grid       grid open, see below
                5,709 V6 spacing markers and 544 M7 and 123 M6 width markers
ir              VDD 13.2%, VSS 66.2% against 1.5%                             open, see below
levels          no whole run of the partition on its current GDS              run 116
record          no row for the top in runs/signoff.csv                        not recorded, since the run
                                                                              fails
=============== ============================================================ ==============================

Grid and drop
-------------

The V6, M6 and M7 markers sit in the stacked vias that join the partitions'
M6 supply pins and the spine's M5 straps to the M8 and M9 mesh. A stack takes
the full width of the crossing on every layer between, so its M6 and M7
pieces are up to 1.6 um wide, over the kit's 0.64 um limit, and its V6 cuts
stand closer than 45 nm. The static drop is far over the top's 1.5% on both
rails, VSS worst (463 mV at the spine, 250 mV even at the east end), with
every shape connected (PSM-0040). The grid has the same number of stacks on
both nets, so the cause is not yet found. Both are open and need a grid
with narrower stacks and a drop analysis of its own before the next whole
run.
