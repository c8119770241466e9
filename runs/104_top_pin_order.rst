Run 104: pins ordered by data flow, legalization between repairs
================================================================

Run 102 failed on 140 endpoints from the walker's ready input, which feeds
the miss queue's pointers and every walk request register in the same cycle:

.. code-block:: text

   wk_req_ready (in)                          450.0 input external delay
   input402/Y to load_slew2059/A      slew 322.5   106.6  656.5
   u_miss_queue.wk_req_eptp[37]/D                    1010.7
                                                     -163.0 slack (VIOLATED)

Two causes were found. The walker pins stood over column 1, up to 200 um
from the centre logic, with the commands over column 2 on the other side.
Repair also placed buffers on nets that cross a partition on top of the
partition, and detailed placement then moved them up to 107 um into the
nearest row, so that repair had priced a layout that was not built. The
repair log ended at -89.7 ps and the report of the saved database read
-163.0 ps.

We placed the south pins by how directly they feed the centre logic:
commands and reset within 40 um of the middle channel, walker requests west
of them, fills east, and scan furthest out. The load-store ports take the
north edge on either side of the clock pin. The cells are now legalized
before each setup repair, so every pass starts from legal places.

=========================== ============ ============
figure                      run 102      run 104
=========================== ============ ============
setup WNS, func (ps)        -163.0       -55.4
setup TNS, func (ps)        -15528.1     -291.0
failing endpoints           517          28
worst hold, func (ps)       +26.4        +24.8
SLVT cells                  4,272        4,438
=========================== ============ ============

All that remains failing is on the fetch port (run 105).
