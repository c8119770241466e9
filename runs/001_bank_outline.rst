Run 001: bank partition at the planned outline
==============================================

The first synthesis of the partition RTL gave 15,748 cells and 2,551 flops,
against the 28,000 cells that the plan's outline of 216 x 125.28 um was drawn
for. Placed in that outline, the cells, taps and SRAMs filled 55% of the core
after the scan swap, and functional setup failed at placement.

Results
-------

The worst path runs from the upper west SRAM through the tag compare and the
fill select into a P1 register. It loses 55 ps on the first wire alone:

::

     1   23.8   17.3  239.8  239.8 v g_sram[2].u_sram.u_macro/rd_out[225] (fakeram7_64x256)
                23.1   55.1  294.9 v rebuffer4791/A (INVx5_ASAP7_75t_SL)
    ...
                36.5    0.0  881.1 ^ u_ctrl.p1_selected[8]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                             -54.7   slack (VIOLATED)

The layout picture showed the logic packed into the port strip and the lower
halves of the channels, with the channel rows beside the upper SRAMs empty.
With so much spare room the placer kept the logic near the ports, and every
read of an upper SRAM crossed half the partition.

Fix
---

We sized the outline from the synthesis instead, at 62% of the core, and kept
the SRAM arrangement:

- SRAMs 8 x 33.25 x 46.8 = 12,448.8 um2, cells after the scan swap 2,392 um2
  and taps 65 um2 make 14,906 um2, so the core needs 24,042 um2.
- The width is four SRAMs, two channels, two edge margins of 2.016 um and a
  back-to-back gap of 4 um. The height is two SRAM rows, a 2.016 um gap
  between them and above them, and the port strip.
- Both sides stay whole multiples of 0.432 um (width) and 4.32 um (height),
  so that rows and M4 to M6 tracks line up in both orientations at the top.

Run 002 tried 200.016 x 116.64 um (63.9%), and run 003 settled on
205.632 x 116.64 um, which leaves 32.3 um channels and a 17.0 um port strip
and fills 62.1% of the core.

======================== ============ ============ ============
figure                   run 001      run 002      run 003
======================== ============ ============ ============
outline (um)             216 x 125.28 200.016 x    205.632 x
                                      116.64       116.64
utilization, floorplan   55.1%        63.9%        62.1%
utilization, placed      56.9%        65.6%        63.9%
setup WNS, func (ps)     -54.7        +73.4        +48.7
setup TNS, func (ps)     -2397.1      0            0
worst hold, both modes   +16.7        +18.2        +16.2
cell area (um2)          2817.7       2720.3       2735.2
SLVT share of cells      33.9%        17.5%        27.8%
======================== ============ ============ ============

Setup in shift mode met by more than 7.4 ns in all three. Timing is at SS
with ideal clocks and estimated wires. The clock tree, routing and IR drop
were not run. The SLVT share of run 003 is taken up in run 004.
