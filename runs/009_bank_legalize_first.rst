Run 009: bank timing repaired on a legal placement
==================================================

Run 008 met functional setup by 29.9 ps, but the same netlist and floorplan
placed with four other seeds of global placement ranged from -14.8 to
+37.7 ps. In the failing seed the setup repair had reached +22.5 ps, and
the legalization that followed it lost 37 ps. Every run had a largest
legalization move of about 37 um.

Diagnosis
---------

We wrote the placement out before and after legalization. The cells moved
furthest (33 to 37 um, 82 to 98 cells a run) were buffers and inverters that
the timing-driven global placement had added and put in the row-less gap
between the backs of SRAMs 1 and 4 and in the halos above them. Legalization
carried them to the nearest channel rows, onto paths that the repair had
already sized.

Fix
---

- Each SRAM halo is now a placement blockage as well as a row-less area.
  This alone did not stop the moves, since the buffers come from the
  placer's own repair after the blockages are read.
- The placement is legalized after the design repair and before the timing
  repair, so the timing repair sees where the cells really stand. Its own
  changes then legalize in place (largest move 0.0 um).

Results
-------

Functional setup WNS in ps at placement, for five seeds of global placement:

============================= ======= ======= ======= ======= =======
flow                          seed 1  seed 2  seed 3  seed 4  seed 5
============================= ======= ======= ======= ======= =======
run 008                       +29.9   +37.7   +22.4   +35.1   -14.8
halo blockages                +33.4   +46.5   +29.1   +32.8   -45.2
legalize before repair        +43.8   +46.7   -13.4   +47.3   +44.2
both (run 009)                +49.2   +46.6   +43.7   +42.6   +44.3
============================= ======= ======= ======= ======= =======

With both changes the spread fell from 52 ps to 7 ps and no seed failed. The
SLVT cells over the five seeds ranged from 26 to 206 (0.1% to 1.0%).

======================== ============ ============
figure (seed 1)          run 008      run 009
======================== ============ ============
setup WNS, func (ps)     +29.9        +49.2
worst hold, both modes   +18.5        +18.0
cells                    20,639       20,990
cell area (um2)          2914.8       2955.3
SLVT cells               70 (0.3%)    26 (0.1%)
utilization, placed      64.9%        65.1%
======================== ============ ============

The seed is not a setting of the flow, which keeps the placer's default.
