Run 007: lower placement density in the bank partition
======================================================

The placed partition of run 006 leaves the top fifth of both channels empty,
and a routability estimate put a quarter of the die above what detailed
routing fills with ease. The tightest spot, at 124%, lies at the pin edge of
SRAM 3 (x = 67.3 um), where the 521 signal pins of the SRAM leave on M4. We lowered
the placement density target from 0.62 to 0.50 to spread the logic into the
upper channels and thin it out at the SRAM edges.

Results
-------

======================== ============ ============
figure                   run 006      run 007
======================== ============ ============
placement density target 0.62         0.50
setup WNS, func (ps)     +44.4        +32.9
worst hold, both modes   +19.3        +18.0
cells                    20,013       20,762
cell area (um2)          2864.9       2921.9
SLVT cells               0            32
tightest routing spot    124%         123%
die share over 100%      25%          26%
======================== ============ ============

The spread logic lengthened the P1 select paths, which then needed 32 SLVT
cells, and the crowding at the SRAM pin edges did not change, since it comes
from the SRAM pins and not from the cells beside them.

Decision
--------

The target stays at 0.62. Both layouts are routable by the estimate. The
SRAM pin edges are to be watched at global and detailed routing.
