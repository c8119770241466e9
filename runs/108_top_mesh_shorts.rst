Run 108: shorts between the spine's stacks and the M8 straps
============================================================

The floorplan of run 107 built the M8 straps in a grid of their own, since
the spine's M6 straps in the same grid as M8 stopped the grid builder on
channels it could not fill (PDN-0179). The separate grid did not see the
stacks from M6 to M9 that the core grid drops through the M8 level:

.. code-block:: text

   [WARNING PDN-0252] The grid shorts to 146 other shapes. The first is (0.0000, 157.3300) - (874.9620, 158.9300) on M8.
   [WARNING PDN-0110] No via inserted between M8 and M9 at (655.8760, 162.1000) - (657.4760, 162.1300) on VSS

A wider cut pitch on the stacks halved the count to 74 but did not remove
it, and building the mesh grid first only brought the channel errors back.
The M6 straps are parallel to M8, so every stack that rises from them must
pass the M8 strap of the other net wherever the two overlap.

We put M8 back into the core grid and tied the mesh to the spine through the
M5 straps, which cross M8, instead of through M6. The spine's M6 straps tie
to M5 alone. The partitions keep their stacks from M9 down to their M6 pins,
where no M8 strap of the other net lies in the way once the grid builder
sees both. Both nets are reported connected in every shape.

=========================== ============ ============
figure                      run 107      run 108
=========================== ============ ============
supply shorts reported      146          0
setup WNS, func (ps)        -3.5         +4.7
setup TNS, func (ps)        -3.5         0.0
worst hold, func (ps)       +26.7        +27.5
worst setup, shift (ps)     +6827.4      +6816.8
cells                       44,073       44,469
cell area (um2)             6980.5       7010.2
SLVT cells                  2,640        2,829
global route overflow       0            0
tightest spot               118%         117%
=========================== ============ ============

The setup figures moved by placement noise, not by the grid. Static drop on
the mesh is not yet analyzed: it waits for power views of the partition.
