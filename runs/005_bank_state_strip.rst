Run 005: valid and pseudo-LRU state held to the port strip
==========================================================

The plan puts the valid and pseudo-LRU state in the strip along the port
edge and leaves the channels to the compares. In run 004 the placer had
instead spread the 2,048 state flops over the west channel and the west half
of the strip, and put the P1 registers in the east channel. We tried the
plan's arrangement by holding every ``u_state`` cell (2,112 with the clock
gates) to a region over the strip, with all other cells free.

Results
-------

Functional setup fell from +43.4 ps to -165.7 ps, with five paths of the
report failing, all into ``u_ctrl.p1_selected``:

::

     2   16.1  104.4   44.6  456.1 ^ remap10177/Y (NOR2x2_ASAP7_75t_L)
               122.5   23.5  479.6 ^ remap8809/C (AND3x2_ASAP7_75t_L)
    ...
     1   15.6  110.5   97.0  850.1 ^ _22716_/Y (AO332x2_ASAP7_75t_L)
               125.4   22.1  872.1 ^ remap16433/B (NOR2x2_ASAP7_75t_L)
    ...
                            -165.7   slack (VIOLATED)

The state snapshot taken at P0 feeds the way-live and victim logic of P1, so
with the state in the strip that logic sat between the strip and the SRAMs,
and the P1 registers moved up to the middle of the east channel (mean
y = 68 um against 34 um before). The select then drove long wires with slews
over 100 ps.

Decision
--------

The state is left to the placer, and the flow holds no cells to the strip.
The region support stays in the scan swap, which keeps a flop in its group
when it is replaced.

======================== ============ ============
figure                   run 004      run 005
======================== ============ ============
setup WNS, func (ps)     +43.4        -165.7
setup TNS, func (ps)     0            -4082.0
worst hold, both modes   +18.3        +39.0
cell area (um2)          2898.9       2899.0
utilization, placed      64.6%        64.6%
======================== ============ ============

Timing is at SS with ideal clocks and estimated wires.
