Run 101: scan outputs of the partitions at the top
==================================================

Run 101 was the first placement of the top with its own RTL and the placed
partition's abstract. The worst path ran from a partition's scan output to
its top port, under the functional budget of 405 ps:

.. code-block:: text

   Startpoint: u_bank_4 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[13] (output port clocked by clk)
      213.5  213.5 ^ u_bank_4/scan_out[1] (tlb_bank)
      108.5  422.1 ^ output772/A (HB1xp67_ASAP7_75t_SL)
      174.3  596.5 ^ output772/Y (HB1xp67_ASAP7_75t_SL)
                     -180.6   slack (VIOLATED)

Two faults show in these lines. The scan ports of the end partitions lie up
to 450 um from their pins over the centre pairs, and in functional mode
nothing samples them, so they were held to a budget that has no meaning
there. The output buffer is also a fractional drive, which the flow bars: the
last setup repair frees the SLVT cells by name and so freed their fractional
drives too.

We made the scan ports false paths in the functional constraints only, with
the reason above each line. The shift constraints still time them at 10 ns.
The SLVT pass now bars the fractional drives again at once.

=========================== ============ ============
figure                      run 101      run 102
=========================== ============ ============
setup WNS, func (ps)        -180.6       -163.0
setup TNS, func (ps)        -3102.7      -15528.1
worst hold, func (ps)       +28.8        +26.4
cells                       43,290       43,472
SLVT cells                  6,621        4,272
=========================== ============ ============

The total grew because repair no longer spent its effort on the scan ports
and left the next group failing: 140 endpoints from ``wk_req_ready``
(run 104).
