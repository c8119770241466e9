Run 000: first synthesis and the choice of WAYS
===============================================

The first synthesis of both levels at the SS corner (RVT and LVT, 900 ps)
counted the cells that set the size parameter WAYS.

=============================== ============ =================
level                           planned      synthesized
=============================== ============ =================
partition ``tlb_bank``          28,000       15,748 (2,551 flops)
top ``fleabane_tlb``            34,000       35,602 (partitions aside)
whole block (8 partitions)      260,000      161,586
=============================== ============ =================

WAYS is the only size parameter, and 16 is both its largest accepted value
and the only one that gives 64 SRAMs. Fewer ways would move the count further
from the planned size, so we keep WAYS at 16. The block is smaller than
planned because the partition's state and compare logic map to fewer cells
than the estimate allowed, and no logic is added to reach a size. The
partition outline is re-derived from this count in run 001.

After scan insertion, repair and taps the placed block counts 44,853 cells at
the top and 20,139 in each partition (runs 010 and 108), 205,965 in all.
