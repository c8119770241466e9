Run 116: the whole sign-off of the partition with its SLVT tree
===============================================================

The partition of run 015 was signed off whole, at six jobs in about 13
minutes. Every check passed but the record, whose cell area had moved from
the figure recorded in run 014:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail cell_area_um2: 3005.5, recorded as 3107.4 (within 62.1)
   SIGNOFF FAIL tlb_bank (not signed off): 27 passed; failed: record

The area fell with the SLVT clock tree, which needs fewer buffers. The
figures of the placement, routing and power checks were then renewed in
runs/signoff.csv with a partial run (--record). The whole run was not repeated
after that, so the top's levels check, which needs a passing run of the
partition on the same GDS, stays open.

====================== ============ ============
figure (sign-off)      run 014      run 116
====================== ============ ============
setup slack            +19.4 ps     +14.2 ps
hold slack             +6.0 ps      +12.7 ps
cell area              3107.4 um2   3005.5 um2
wire length            410,571 um   407,868 um
power                  57.9 mW      57.9 mW
====================== ============ ============
