Run 015: the partition's clock tree in SLVT
===========================================

The first clock tree of the top (run 112) put the partitions' clock pins at
about 326 ps and the top's registers up to 589 ps at SS. With the
partition's clock-port latency of 283 ps (runs 011 to 014), the partitions'
own registers would then reach 609 ps on average and up to 634 ps, against
the specification's insertion limit of 640 ps. The top's tree was already
built from SLVT buffers, so the partition's latency was the part left to
cut.

We built the partition's tree from SLVT buffers (BUFx4, BUFx8 and BUFx12 in
SLVT, the rest of the flow unchanged) and ran the partition again from
synthesis to its views. The clock-port latency fell by a third:

.. code-block:: text

   routed slack ss: setup 8.9 ps, hold 37.9 ps
   clock sinks ss flops: 2551 pins, arrival 181.5 to 207.1 ps, mean 191.5 ps, spread 25.6 ps
   clock sinks ss macros: 8 pins, arrival 162.1 to 175.0 ps, mean 168.5 ps, spread 12.9 ps
   routed slack ff: setup 239.2 ps, hold 12.9 ps

============================== ============ ============
figure (routed, SS)            run 014      run 015
============================== ============ ============
clock-port latency             283 ps       192 ps
latency at FF                  not measured 114 ps
clock skew                     34.6 ps      45.0 ps
setup WNS                      +27.2 ps     +8.9 ps
hold WNS (FF)                  +6.0 ps      +12.9 ps
cell area                      3107.4 um2   3005.5 um2
SLVT cells                     1%           1.0%
============================== ============ ============

The SRAM clock pins now arrive 23 ps before the flops on average, against
about the same time before, which costs the paths into the SRAMs and takes
setup from +27.2 to +8.9 ps. The spread of 45 ps is within the
specification's 60 ps inside a partition. The new latency is written in the
specification, section Clock. The views were written one corner a session as
before. The whole sign-off of the partition was not repeated on this layout
before the top was built on its views; run 114 records it.
