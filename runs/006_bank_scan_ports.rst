Run 006: bank scan ports fixed at the floorplan
===============================================

The scan inputs drive nothing until the chains are stitched after global
placement, and the scan outputs are tied low in the RTL. In run 004 the pin
placer therefore put both scan inputs at the west end of the pin span
(x = 27.9 and 28.0 um) and both scan outputs at the centre, so the east chain
started at the far end of the west chain's side. The four scan ports are now
fixed on M5 at 0.2, 0.45, 0.55 and 0.8 of the south edge, so each chain has
both its ports in its own half.

The chains are split by x at the median flop, and most state flops sit in the
west channel, so the east chain begins near x = 60 um. Its input wire did not
get shorter. The wire from each port to the nearest end of its chain, measured
from the pin to the flop's centre:

==================== ============ ============
port                 run 004 (um) run 006 (um)
==================== ============ ============
scan_in[0]           6.9          16.3
scan_in[1]           32.4         58.0
scan_out[0]          48.0         50.4
scan_out[1]          52.7         15.5
==================== ============ ============

At the 10 ns shift clock these wires cost nothing. Functional setup moved from
+43.4 ps to +44.4 ps and the cell count fell from 20,538 to 20,013, a change
of placement rather than of the scan wiring. Hold stayed above +19 ps in both
modes, and the chain check passed with 1,276 and 1,275 flops.

Starting each chain at the flop nearest its input port was not tried.
