Run 107: global placement with the pins counted
===============================================

Runs 101 to 106 placed the top with ``global_placement -skip_io``, which
leaves the ports out of the wire length that the placer minimizes. The pins
were already fixed by the floorplan, so the placer saw the logic behind each
port without the port itself. That explains what the earlier records blamed
on the placer alone: the fetch ingress at x = 369 um, 370 um from its pins,
and the walker logic away from the walker pins.

We removed the option. Nothing else changed from run 106: the same netlist,
floorplan and partition abstract.

=========================== ============ ============
figure                      run 106      run 107
=========================== ============ ============
setup WNS, func (ps)        -67.2        -3.5
setup TNS, func (ps)        -1870.1      -3.5
failing endpoints           173          1
worst hold, func (ps)       +27.6        +26.7
worst setup, shift (ps)     +6618.6      +6827.4
cells                       43,548       44,073
cell area (um2)             6976.0       6980.5
SLVT cells                  3,783        2,640
fetch ingress, mean x (um)  369          270
global route overflow       0            0
tightest spot               118%         118%
=========================== ============ ============

The one failing endpoint is still the fetch valid input into the skid
buffer's count:

.. code-block:: text

   Startpoint: if_req_valid (input port clocked by clk)
   Endpoint: u_ingress_if.count[1]$_DFF_P_
                              -3.5   slack (VIOLATED)

The milestone bound of -45 ps is met. The RTL findings of run 105 stand,
since the fetch ingress still sits 270 um from its pins and both of its
sides are near their limit. Stations 0 and 3 remain pulled toward the centre
(mean x 239 and 632 um against pair centres of 111 and 763 um), which the
clock tree will have to follow.
