Run 004: SLVT held back in the bank partition
=============================================

Run 003 met functional setup at placement by 48.7 ps, yet 5,336 of its
19,208 cells (27.8%) were SLVT, close to the specification's 35%. The setup
repair resizes every cell of the design together and swaps thresholds on
paths that already meet, and the port buffers and the placer's own sizing
took SLVT as well. A power recovery pass after the repair brought the share
only to 26.6%.

Fix
---

SLVT is now barred from global placement, the port buffers and the main
setup repair. It is freed for one last setup repair that touches only the
endpoints still failing, and barred again before hold repair. In this run no
endpoint was left failing, so no SLVT cell was placed.

======================== ============ ============
figure                   run 003      run 004
======================== ============ ============
setup WNS, func (ps)     +48.7        +43.4
worst hold, both modes   +16.2        +18.3
cells                    19,208       20,538
cell area (um2)          2735.2       2898.9
utilization, placed      63.9%        64.6%
SLVT share of cells      27.8%        0%
======================== ============ ============

The worst path is still the P1 fill select, now almost all logic: the SRAM
read ends at 239.8 ps (typical view with its 10% derate) and 22 cells follow
before ``u_ctrl.p1_selected[63]`` at 806.3 ps, against a required 849.7 ps.
Wires on it add under 45 ps. The price is 6% more cell area, taken from the
spare room of the outline.

Leakage was not compared, and the clock tree and routing were not run.
