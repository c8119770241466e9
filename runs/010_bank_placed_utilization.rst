Run 010: bank outline sized for 62% once placed
===============================================

Run 009 filled 62.4% of the core at the floorplan and 65.1% once placed,
because placement adds port buffers, repair buffers and larger cells. The
floorplan check holds the placed partition to 60% to 64%, and failed:

::

    FAIL  utilization: 64.8% of a 23873.9 um2 core, target 60% to 64%

Fix
---

The placed cells, taps and SRAMs take about 15,400 um2, so a placed 62%
needs a core of about 24,800 um2. We added one step of the height grid
(4.32 um) and kept the width, since the SRAM columns and channels fix it.
The outline is now 205.632 x 120.96 um, the port strip grows from 17.0 to
21.3 um, and the floorplan fills 60% after the scan swap.

The taller outline showed a second weakness in the seed comparison of run
009: in one seed the setup repair ended at -30 ps, and the SLVT pass aimed
at the 20 ps margin changed nothing on the failing paths. A second SLVT pass
aimed at zero slack now follows when anything still fails. On the four seeds
that met it is not run.

Functional setup WNS in ps at placement for five seeds, with the SLVT cells:

============================= ============ ============ ============ ============ ============
flow                          seed 1       seed 2       seed 3       seed 4       seed 5
============================= ============ ============ ============ ============ ============
run 009 outline               +49.2 (26)   +46.6 (39)   +43.7 (206)  +42.6 (88)   +44.3 (142)
taller outline                +45.2 (95)   +44.3 (79)   +50.0 (6)    +43.8 (64)   -17.7 (0)
with the second SLVT pass     +45.2 (95)   +44.3 (79)   +50.0 (6)    +43.8 (64)   +26.9 (257)
============================= ============ ============ ============ ============ ============

======================== ============ ============
figure (seed 1)          run 009      run 010
======================== ============ ============
outline (um)             205.632 x    205.632 x
                         116.64       120.96
utilization, floorplan   62.4%        60.2%
utilization, placed      65.1%        62.5%
setup WNS, func (ps)     +49.2        +45.2
worst hold, both modes   +18.0        +18.8
cells                    20,990       20,139
cell area (um2)          2955.3       2877.9
SLVT cells               26 (0.1%)    95 (0.5%)
======================== ============ ============

The floorplan check passes all 14 items, and the early sign-off check passes
on the placed DEF. Timing is at SS with ideal clocks and estimated wires.
