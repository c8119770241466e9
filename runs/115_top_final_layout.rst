Run 115: the top's final layout, flat timing and targets
========================================================

This is the layout that the committed flow builds from the frozen RTL, with
the scan inputs held at 0 in functional mode, the port buffers restored
before routing, and the chains restitched with the ports' own buffers kept.
A second build of both levels in another folder, after the corner libraries
and the detailed-route stage were shared between the levels, gave the same
final DEF at both levels (equal SHA-256), and a clean clone passed CI in 23
minutes.

Flow figures
------------

.. code-block:: text

   routed slack ss: setup -115.3 ps, hold 22.6 ps
   clock sinks ss flops: 10183 pins, arrival 483.4 to 550.9 ps, mean 512.8 ps, spread 67.5 ps
   routed slack ff: setup 126.3 ps, hold 7.8 ps

63,244 cells (9,261.9 um2, 4.6% SLVT), no router violation, no unrouted net,
no unconstrained endpoint.

Flat timing and clock table
---------------------------

``make flat-timing clock-table`` read both levels' final netlists and SPEF,
each partition by its instance path, at SS and FF in both modes:

====== ====== ============== ============ =============================
corner mode   setup WNS (ps) TNS (ps)     hold WNS (ps)
====== ====== ============== ============ =============================
SS     func   -115.3         -18,319.4    +22.6
SS     shift  +6,412.1       0            +22.6
FF     func   +119.7         0            -0.1
FF     shift  +7,198.9       0            -0.1
====== ====== ============== ============ =============================

Every failing path lies inside the top. In all eight partition contexts the
paths into, out of and inside the partitions pass, the worst inside at +8.9
ps of setup and +12.9 ps of hold. The clock table at SS:

.. code-block:: text

   scope        port  latency  flop min  flop max  SRAM min  SRAM max  late max
   u_bank_0    316.5    181.1     487.7     513.3     468.3     481.2     522.8
   u_bank_6    300.0    182.0     472.0     497.6     452.6     465.6     505.9
   top           0.0    512.8     483.4     550.9         -         -     526.0

Targets
-------

``make check-targets`` passed utilization (62.7%), channels (12 um), SLVT
(1.0% and 4.6%), insertion (526 ps at SS), skew across levels (98.3 ps) and
inside a partition (45.0 ps), and the partition's hold cells (3.1%). It
failed flat setup (-115.3 ps), flat hold at FF (-0.1 ps), the top's hold
cells (7.34% against less than 7%) and the partition port budgets: the top's
side takes up to 619 ps of an input's 300 ps and 567 ps of an output's 400 ps,
because the station registers stand away from the pins. The crossings
themselves pass in flat timing, so the budgets as written do not fit this
floorplan.

Sign-off on this layout
-----------------------

A partial sign-off of this layout (structure, crossings, LVS, gatesim,
electrical) showed the fixes of run 114 at work: LVS passes (the partitions
stand at their places), gatesim passes 22 of 22 runs, crossings and the port
buffers pass. Structure now reports scan_out[2] as a net whose drivers can
fight, though the database has one driver on every net (our own count over
all nets), and we have not found the cause. DRC and IR were not run again on
this layout, since the grid is unchanged from run 114.

A second partial run with the committed constraints (structure, crossings,
exceptions, SDC, constraints, clocks, slack) passed crossings, exceptions,
SDC, constraints and clocks, and left slack open as listed:

.. code-block:: text

   SIGNOFF FAIL fleabane_tlb (not signed off): 5 passed; failed: structure; open: slack

A try that kept the scan exceptions out of sign-off's view showed that
sign-off then times the scan ports in functional mode (scan_in[4] to
u_bank_0/scan_in[0] at -1028 ps), so the exceptions stay.
