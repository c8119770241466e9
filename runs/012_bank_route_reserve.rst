Run 012: routing reserve of the bank partition
==============================================

The first global route of the clocked partition used the platform's reserve of
25% on every layer. It ended with demand above that reduced capacity on 1,229
gcell edges, although no edge was short of real tracks:

::

    [INFO GRT-9010] 1229 gcell edges exceed the adjusted capacity by 1249 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (67.3, 33.1) (69.5, 35.3) um: 111% of what detailed routing can fill; 4.7% of the die is above 100%.

Most of the excess lay on the horizontal layers (M6 711 tracks, M4 326, M2 138)
in the port strip below the two channels and along the pin edges of SRAMs 1 and
5, where the 521 SRAM pins leave on M4. The detailed router still cleared every
violation in six iterations, so the reserve was larger than this layout needs.

Fix
---

We judged the reserve at global route alone, on the same clocked database. At
15% the excess fell to 18 edges, every one of them in the gcell column that the
SRAM edge cuts in half (capacity 7, demand 8). Lowering M4 alone or giving the
clock M2 to M6 changed little, so the reserve is now 15% on M2 to M6 and the
clock stays on M4 to M6.

======================== ============ ============
figure                   reserve 25%  reserve 15%
======================== ============ ============
edges over the reserve   1,229        18
tracks over the reserve  1,249        18
edges short of tracks    0            0
tightest area            111%         118%
die share over 100%      4.7%         11.1%
router violations        0            0
======================== ============ ============

The tightest area and the share over 100% are the router's estimate of what
detailed routing can fill, and they rose with the lower reserve. Detailed
routing was the judge, and it closed in both.

In the full flow the repair at global route adds hold buffers near the SRAMs,
and the last global route leaves 96 tracks over the reserve on 95 edges, again
at the SRAM pin edges and the port strip under them, with no edge short of
tracks. Detailed routing ends with no violation. A wider halo on the pin side
of the SRAMs was not tried, since it moves the floorplan.
