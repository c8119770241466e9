Run 105: fetch ingress at the west end
======================================

After run 104 every failing path belongs to the fetch port. Its ingress
stands about 370 um from the fetch pins, and the valid input reaches the
skid buffer's count and ready registers in the same cycle through eight
repeaters:

.. code-block:: text

   if_req_valid (in)                          495.0 input external delay
   input123 ... rebuffer9664 (8 x BUFx6f)             776.8
   u_ingress_if.count[1]/D                            915.4
                                                      -67.2 slack (VIOLATED)

The plan puts this ingress at the west end of the spine. We moved its 125
cells there as a block after global placement. The input paths then closed,
but the paths from the ingress to the centre failed by more: its read pointer
selects the request tag that enters the fetch egress's delay line, and its
entries feed the large-page compare, both in the same cycle.

=========================== ============ ============ ============
figure                      run 104      run 105      run 106
=========================== ============ ============ ============
fetch ingress               placer       west end     placer
setup WNS, func (ps)        -55.4        -188.4       -67.2
setup TNS, func (ps)        -291.0       -6167.5      -1870.1
worst hold, func (ps)       +24.8        +25.7        +27.6
cells                       43,643       43,498       43,548
SLVT cells                  4,438        4,595        3,783
=========================== ============ ============ ============

We left the ingress to the placer (run 106). Runs 104 and 106 use the same
scripts; run 106 read a newer partition abstract, which moved the figures.
Both sides of the ingress fail at any place along the spine, so the fix is
in the RTL: the skid buffer's count and ready must load from registered
state only, and the tag must leave the ingress from a register. The fetch
completion and response outputs (from ``u_fill_order`` and ``u_egress_if``)
miss their 450 ps budget by up to 13 ps over the same distance, which a fetch
return register at the west end would remove.

All figures are at placement, with ideal clocks, estimated wires and the
partition's slow view written from its placed layout. Shift mode has no
setup failure (worst +6618.6 ps). The top passes every item of the floorplan
check on this layout, all 20 scan chains included.

A global route of run 106, outside the flow, ended without overflow after
seven extra passes. Its tightest spot is the spine centre:

.. code-block:: text

   [INFO GRT-9011] Tightest area (362.5, 158.5) (364.8, 160.7) um: 118% of what detailed routing can fill; 1.2% of the die is above 100%.
   M6  Horizontal  1466168  252726  17.24%
   M7  Vertical    6740398   80317   1.19%
