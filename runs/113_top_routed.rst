Run 113: the top routed
=======================

The top was routed four times this session, each from its own clock tree
stage. The first was the placement of run 110 on the new partition views,
before any of the changes below; the last is the flow as committed, on the
RTL with the walker request buffer of run 111.

First route
-----------

Global routing ended with an overflow of 11,855 after incremental repair and
a tightest spot of 133% at the spine centre, where the centre channel meets
the spine. Detailed routing left 32 violations (8 shorts, the rest spacing),
all within 2 um of x = 430 um, and extraction refused the layout:

.. code-block:: text

   [ERROR RCX-0577] 16 faults of the layout; no parasitics are kept.

That run also carried about 9,400 hold cells, most of them on scan links
between leaf trees. The chains are now restitched by clock group after the
tree (run 112). A first ordering of the groups by clock arrival added 140 mm
of scan wire and took the tightest spot to 145%. Ordering them by place,
and releasing the fetch entries from the west-end region (their 177 outputs
crossed the whole spine to the head select), brought global routing to:

.. code-block:: text

   Tightest area (427.5, 155.0) (429.8, 157.3) um: 120% of what detailed routing can fill; 2.0% of the die is above 100%.
   Total wirelength: 1061729 um

Detailed routing then ends with no violation.

Timing
------

================================= ========== ========== ========== ==========
figure                            first      placement  global     committed
                                  route      matching   routes     flow
================================= ========== ========== ========== ==========
RTL                               run 110    run 110    run 110    run 111
setup WNS, global route, SS (ps)  -241.4     -385.5     -286.2     -248.2
setup WNS, routed, SS (ps)        -148.7     -308.5     -228.8     -129.4
hold WNS, routed, FF (ps)         +2.9       +4.6       +3.9       +7.9
spread of top registers, SS (ps)  not read   96.6       48.7       48.0
router violations                 32         0          0          0
hold cells                        9,452      4,951      4,951      4,807
================================= ========== ========== ========== ==========

The committed flow's layout has 62,465 cells (9,165.5 um2), 4.3% of them SLVT,
no unrouted net and no router violation. Its worst path runs from the fetch
ingress's read select through the large-page compare to the fetch egress,
and ends in four hold cells of 105 ps that hold repair put on the shared
input of the endpoint:

.. code-block:: text

   Startpoint: u_ingress_if.read_select[1]$_DFFE_PP_
   Endpoint: u_egress_if.u_stage_1.q[40]$_DFF_P_
     hold43997 ... hold44000 (4 x BUFx2_ASAP7_75t_R)   1469.1
                                                          -129.4   slack (VIOLATED)

The failing endpoints are the egress stage-1 registers of all three ports,
the fill buffer and walk table entries, the fetch response outputs and the
clock-gate enables of the walk table and large-page array. Each path was
within the period at placement (run 111: +8.6 ps) and lost 130 to 260 ps to
routed wires and hold cells. What is open: hold repair that keeps off
setup-critical endpoints (an ECO on the routed database), and the fetch
return register of the specification's Longest paths, which was built and
measured (fetch outputs from -47 to +21 ps after the tree) but waits for the
testbench to take a fetch latency of 9.
