Run 008: bank supply shapes kept inside the outline
===================================================

With the core equal to the die, the first and last rails lay on the die
edge, half outside it, and the via stacks that join them to the M5 straps
reached 23 nm below the south edge. The abstract view therefore had its M5
obstruction and the M5 straps from y = -0.023 um, outside the 205.632 x
116.64 um that the top places and under the spine's wires.

::

      NEW M5 120 + SHAPE STRIPE ( 205500 -23 ) ( 205500 16763 )

Fix
---

The core now starts one row (0.27 um) inside the die at the south and north
edges, and the die keeps its size. Every supply shape then lies between
y = 0.247 and 116.393 um, and the abstract's obstructions match its outline.
The port strip loses one row.

======================== ============ ============
figure                   run 006      run 008
======================== ============ ============
lowest supply shape (um) -0.023       0.247
utilization, floorplan   62.1%        62.4%
utilization, placed      64.4%        64.9%
setup WNS, func (ps)     +44.4        +29.9
worst hold, both modes   +19.3        +18.5
cell area (um2)          2864.9       2914.8
SLVT cells               0            70 (0.3%)
======================== ============ ============

The setup change comes from a different placement of the same netlist, with
the same worst path through the P1 select. Timing is at SS with ideal clocks
and estimated wires.
