Run 204: flat timing with the routed partition
==============================================

The partition now reaches routing with its clock tree and extracted SPEF
(``build/tlb_bank/final.odb`` and ``final.spef``), while the top is still
placed (run 108). The flat run reads the partition's extracted parasitics into
each copy and estimates the top's from its placement. The clock stays ideal for
timing, because a propagated clock on the top's bare net would time only that
wire.

Partition trees
---------------

To judge the skew within a partition before the top has its tree, each copy's
tree is now timed from its own root buffer (``clkbuf_0_clk``), with a 20 ps slew
at the root's input. This runs after the timing and budget reports, since it
changes the session's clocks. The clock-port latency that comes out agrees with
the 283 ps that the specification states from the partition's own tree::

    scope        port  latency  flop min  flop max  SRAM min  SRAM max  late max
    u_bank_0      0.0    281.0     268.3     302.2     258.6     280.9     296.7

======================================= ========= =========
figure                                  SS        FF
======================================= ========= =========
clock-port latency (ps)                 281.0     151.6
skew within a partition (ps)            43.6      22.0
earliest SRAM clock pin (ps)            258.6     143.3
latest flop clock pin (ps)              302.2     165.3
======================================= ========= =========

Every copy reads the same, as it should with one netlist and one SPEF and no
tree above it. Both corners pass the specification's 60 ps.

Timing
------

======================================= ============ ============
figure                                  run 203      run 204
======================================= ============ ============
setup WNS, SS func (ps)                 +4.7         +4.7
worst setup inside a partition (ps)     +45.2        +16.3
hold WNS, FF func (ps)                  +9.4         +9.4
input budget max, SS (ps, limit 300)    520.9        521.0
output budget max, SS (ps, limit 400)   542.4        542.9
hold buffers, both levels               0%           2.65%
======================================= ============ ============

The worst setup is still the top's own fetch path. Inside the partition the
margin fell with routed wires, with ideal clocks.

Not checked
-----------

Insertion and skew across levels wait for the top's tree, and are NOT MEASURED.
The top's parasitics are placement estimates.
