Run 305: the top from the folded RTL, without spares
=====================================================

The first top layout of the RTL with release 1.1's fault removal folded in
(commit b026b2d), on release 1.0's partition (run 120) and with release 1.0's
flow, from synthesis to GDS at 4 threads.

Results
-------

========================================= ================= =================
figure                                    release 1.0       run 305
                                          (run 123)
========================================= ================= =================
setup, routed, SS func                    +37.9 ps          -77.2 ps
total negative slack, SS func             0                 -10,414.8 ps
hold, routed, FF                          +12.3 ps          +10.1 ps
cells (without taps and fill)             62,935            59,800
router violations                         0                 0
========================================= ================= =================

The worst paths ran from ``cmd_valid`` and ``cmd_data`` to the enables of the
16 EPT-root clock gates::

  Startpoint: cmd_valid (input port clocked by clk)
  Endpoint: u_ept_root.g_slot[15].u_eptp.u_gate.u_cell
  ...
     15   31.0 1278.3 v remap17799/Y (AND2x4_ASAP7_75t_SL)
          0.2 1303.2 v u_ept_root.g_slot[15].u_eptp.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                        -77.2   slack (VIOLATED)

Of the failing endpoints that the report listed, 220 started at ``cmd_valid``;
by unit they ended in the EPT-root table (84), dispatch (73), the
invalidation sequencer (59), fill ordering (54), the egress stages (57) and
the miss queue (32).

Diagnosis
---------

The clock gates' enables come from ``root_touch``, which read the next state
of the invalidation sequencer in FINISH. The next-state select also carries
the command handshake, so synthesis left a path from ``cmd_valid`` through it,
although in FINISH the next state does not depend on ``cmd_valid``. The gates
are clocked about 165 ps before the registers' mean, so the path has little
room behind the 405 ps input delay.

Fix
---

The sequencer's acknowledge updates now read the end of FINISH directly
(commit c323af3, function unchanged). Run 306 shows the command port leaving
the worst paths.
