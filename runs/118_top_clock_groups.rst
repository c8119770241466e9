Run 118: one centre tree for the top's units, and delay cells at the clock gates
=================================================================================

The worst routed path of run 115 (-115.3 ps at SS) ran from an ingress entry
of ``u_ingress_ls0`` to ``u_egress_ls0.u_stage_1`` and ended in three hold
buffers of about 95 ps. Its clock paths, read on the run 115 layout, showed
the cause of both the loss and the buffers:

.. code-block:: text

   launch  u_ingress_ls0.g_entry[0] (centre tree)          560.1 ps, late
   capture u_egress_ls0.u_stage_1   (centre tree)          491.1 ps, early
   hold    u_large_page.g_entry[1] (station 2 tree) clocked at 465.8 ps,
           one gate from u_egress_ls0.u_stage_1 clocked at 569.6 ps

- The top's registers went to the leaf tree of the nearest tap, so the large
  page array, spread east of the centre, hung on station 2's tree while the
  egress hung on the centre tree. Their clock paths part at the spine centre,
  about 100 ps from the root, and the 5% derate then acts on some 450 ps of
  path on each side.
- Inside each tree, the clock gates stood at different depths: the large page
  entry's gate at 368 ps and the egress gate at 486 ps. Behind each gate the
  tree builder balanced only that gate's registers, so registers of one tree
  came up to 100 ps apart.

The hold repair therefore padded short paths between such registers, and the
padding sat on the shared inputs of setup-critical registers.

Fix
---

- Each station tap now takes only its two partitions' clock pins and its
  station's own registers, which run 117 places in front of those pins. Every
  other register and clock gate of the top hangs on the centre tree, so that
  the paths between the centre units share their clock to its leaf level.
- After the leaf trees are built, delay cells (BUFx2, 17.2 ps at SS each) go
  ahead of every clock gate whose registers come earlier than their tree's
  mean by more than half a cell. The delay matching of the taps follows as
  before.
- The stations' operation registers aim one cell later than their tree's mean
  (``station_op_delay``), which keeps the partitions' 20 ps minimum input
  budget at FF (run 117).

Figures
-------

Both runs used the same placement (run 117, run A), so the difference is the
clock tree alone. Hold buffers are counted by ``make check-targets``.

==================================== ============ ============
figure                               nearest tap  centre tree
==================================== ============ ============
delay cells at clock gates           0            8
hold endpoints after the tree        2843         476
hold buffers, share of cell area     6.62%        4.11%
routed setup at SS (flow)            -78.8 ps     -59.6 ps
flat setup at SS                     -78.8 ps     -55.0 ps
flat hold at FF                      +3.1 ps      -3.4 ps
skew across levels at SS             81.1 ps      81.3 ps
==================================== ============ ============

The egress stage-1 paths went from -115 ps (run 115) to -29 ps. Flat hold at
FF fell to -3.4 ps on one path in the centre tree, which the routed repair of
run 119 mends; the run 119 layout has the final figures.

Not checked
-----------

The gate delay cells are sized on placement estimates. Their arrival on
routed wires is only seen in the clock table of run 119.
