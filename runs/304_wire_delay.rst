Run 304: wire delay for the spare distance
==========================================

The spare cells of release 2.0 need a distance within which a fix finds its
gates (Fleabane-TLB specification, section Spare cells). We measured it on
the routed layouts of release 1.0 (the partition of run 120 and the top of
run 123) with ``scripts/wire_delay.tcl``, which ``make wire-delay`` runs on
the current layouts. For every two-pin net whose driver is one of the spare
kinds (INVx1, INVx2, NAND2x1, NOR2x1, AOI21x1, AOI22x1, XOR2x1, AO22x1, BUFx2,
BUFx4, RVT or LVT), the script takes the stage delay at SS on extracted
wires, from the driver's latest input to the load, against the Manhattan
distance between the two pins, and fits a line under 100 um.

Results
-------

Median stage delay under 10 um: 29.6 ps at both levels (4,811 nets in the
partition, 10,783 at the top).

========== ======================== ========================
driver     partition, nets: ps/um   top, nets: ps/um
========== ======================== ========================
INVx1      1,883: 2.11              4,487: 1.87
NAND2x1    90: 1.51                 283: 1.17
NOR2x1     127: 2.00                355: 1.30
AOI21x1    26: 3.15                 149: 1.35
AOI22x1    58: 1.08                 117: 0.75
AO22x1     203: 1.47                1,088: 1.35
XOR2x1     1,252: 0.84              21: 1.20
INVx2      253: 1.18                251: 0.98
BUFx2      1,018: 0.51              7,192: 0.69
BUFx4      390: 0.55                1,494: 0.55
========== ======================== ========================

Few logic nets run beyond 20 um (the buffers' do, 3,308 of BUFx2 at the top),
so the slopes of the x1 gates rest mostly on short nets, where the load
cell's pin capacitance and the net's own length vary together. The partition's
AOI21x1 figure rests on 26 nets.

Decision
--------

We take 1.5 ps per um for an x1 gate and 0.55 ps per um for BUFx4, and
allow each leg of a spare's detour 90 ps at SS, which gives the 60 um of the
specification.
