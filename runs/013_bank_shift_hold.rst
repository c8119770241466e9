Run 013: hold at the bank inputs in shift mode
==============================================

The first routed partition met hold in functional mode at SS and FF, but missed
it in shift mode at FF at the P0 registers behind the operation ports:

::

    Startpoint: op_tag[6] (input port clocked by clk)
    Endpoint: u_ctrl.p0_tag[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        0.0  137.5 v input external delay
                16.6    1.6  156.4 v u_ctrl.p0_tag[6]$_DFF_P_/D (SDFHx4_ASAP7_75t_R)
                       -0.5  163.2   library hold time
                              -6.8   slack (VIOLATED)

The shift constraints give every input a minimum delay of 0 ps, which the
specification's shift budget requires, against 20 ps in functional mode. The
scan flops keep the hold check at D while scan_en is high. The flow repaired
hold from the functional constraints only, so these paths were padded for
20 ps that shift mode does not give them.

Fix
---

The clock tree and routing stages now set a minimum input delay of 0 ps on all
inputs before they repair hold, so both modes hold with the 5 ps margin.

=========================== ============ ============
figure                      before       after
=========================== ============ ============
hold, shift, FF (ps)        -6.8         +9.5
hold, shift, SS (ps)        +3.6         +35.3
hold, func, FF (ps)         +8.4         +9.5
setup WNS, func, SS (ps)    +14.1        +27.2
hold buffers                1,138        1,334
hold buffer share of area   2.9%         3.4%
cells                       21,842       21,953
=========================== ============ ============

All figures are from the flow's own reports on extracted wires. The setup gain
comes from a different repair of the same paths, not from the hold fix.
