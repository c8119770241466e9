Run 109: the top on the current sources and partition abstract
==============================================================

This run repeats the scripts of run 108 on the top's source list as now
given in the design description (with its two shared helper modules) and on
the partition abstract written after the partition was sized for 62%. The
netlist has 35,610 cells, 9,916 of them registers.

=========================== ============ ============
figure                      run 108      run 109
=========================== ============ ============
setup WNS, func (ps)        +4.7         -7.9
setup TNS, func (ps)        0.0          -7.9
failing endpoints           0            1
worst hold, func (ps)       +27.5        +27.6
worst setup, shift (ps)     +6816.8      +6822.9
cells                       44,469       43,789
cell area (um2)             7010.2       6947.3
SLVT cells                  2,829        2,940
global route overflow       0            0
tightest spot               117%         117%
=========================== ============ ============

The one failing endpoint is again the fetch valid input into the skid
buffer's ready register:

.. code-block:: text

   Startpoint: if_req_valid (input port clocked by clk)
   Endpoint: u_ingress_if.req_ready$_SDFF_PP0_
                              -7.9   slack (VIOLATED)

The milestone bound of -45 ps holds. Both levels pass every item of the
floorplan check (14 for the partition, 36 for the top), and the early
sign-off run on this layout passes its lock, placement, constraint and
exception checks in both modes. Clock trees, routing, hold repair and
static drop are not yet run at the top.
