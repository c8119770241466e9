Run 014: first whole sign-off of the routed bank partition
==========================================================

We ran the whole sign-off on the routed partition (synthesis netlist, final DEF
and GDS of the flow with runs 011 to 013) and recorded its figures.

::

    FAIL  mutants      1 of 2 items passed, 521 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL tlb_bank (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every layout, timing and deck check passed. The one miss is the bench's
mutation score, which the layout does not touch, and it stands in the pending
list.

Results
-------

============================= ============
figure                        run 014
============================= ============
setup WNS, worst corner (ps)  +19.4
hold WNS, worst corner (ps)   +6.0
clock latency at SS (ps)      285.5
clock skew (ps)               34.6
port register skew (ps)       18.3
clock slew at TT (ps)         32.9
power (mW)                    57.9
static IR drop                0.27% (1.9 mV)
utilization                   63.1%
cell area (um2)               3107.4
router violations             0
DRC violations                0
============================= ============

The SRAM paths and the SRAM power are estimates, since the kit's SRAM view is
abstract and typical only. The earlier run on the same layout, before the
bench had its files, failed every check that needs the bench and passed the
rest alike.
