Run 011: first clock tree of the bank partition
===============================================

We built one tree from the clock pin at the centre of the port edge over all
2,559 sinks (2,551 scan flops and the eight SRAM clock pins), with tree wires
estimated on M5 and the skew bounded at 40 ps. Setup and hold were then
repaired at SS and FF in one session, with the port budgets counted from the
new mean arrival.

The SRAM clock pins did not need a tree of their own. The builder put them on
the register tree, and at SS they arrive 7 ps before the mean of the flops:

::

    [INFO CTS-0901]  Latency 276.3 - 301.2 ps, skew 24.9 ps, largest slew at a register 45.1 ps, wire 9760 um
    clock sinks ss flops: 2551 pins, arrival 273.1 to 296.9 ps, mean 283.3 ps, spread 23.8 ps
    clock sinks ss macros: 8 pins, arrival 272.9 to 281.1 ps, mean 276.7 ps, spread 8.2 ps
    clock sinks ss all: 2559 pins, arrival 272.9 to 296.9 ps, mean 283.2 ps, spread 24.0 ps

The arrivals are midway between the early and late derated arrivals. The mean
over all sinks, 283 ps at SS, is the clock-port latency that the specification
now states. At FF it is 150 ps.

Results
-------

========================== ============ ============
figure                     run 010      run 011
========================== ============ ============
stage                      placed       clock tree
clock                      ideal        propagated
insertion at SS (ps)       n/a          272.9 to 296.9
skew at SS (ps)            n/a          24.0
setup WNS, func, SS (ps)   +45.2        +35.7
worst hold, SS (ps)        +18.8        +28.5
worst hold, FF (ps)        n/a          +8.4
cells                      20,139       21,100
cell area (um2)            2877.9       2968.1
SLVT cells                 95 (0.5%)    253 (1.2%)
clock buffers              0            326
========================== ============ ============

Hold at FF was not looked at before the tree. Most of the 668 hold buffers sit
on the scan paths and on the SRAM write data, whose 50 ps hold time holds at
every corner. Timing is on wires estimated from the placement.
