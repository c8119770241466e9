Fleabane-TLB integration notes
==============================

Fleabane-TLB is a hard block of 916 x 305 um, placed between the load-store
unit on its north edge and the L2 controller with the page walker on its south
edge. It runs on the core clock alone and is reset with the core's clock
domain. Its ports and behaviour are given in Fleabane-TLB interface, and its
floorplan and clocking in Fleabane-TLB specification. These notes list what
the chip must provide and what it gets.

Pins
----

The block routes its signals on M1 to M7, and M8 and M9 carry its power mesh,
so the chip routes no signals over it. The two centre partition pairs span x =
236 to 680 um, and the spine spans y = 130 to 175 um.

========= ===================================== ====== ===============================
edge      ports                                 pins   span
========= ===================================== ====== ===============================
north     ``ls0_``, ``ls1_``                    362    over the two centre pairs
north     ``clk``                               1      x = 458 um, above the centre
                                                       channel
west      ``if_``                               181    within the spine's height
south     ``wk_``                               270    over the two centre pairs
south     ``cmd_``                              67     over the two centre pairs
south     ``rst_n``, ``scan_en``, ``scan_in``,  42     over the two centre pairs
          ``scan_out``
========= ===================================== ====== ===============================

Clock
-----

``clk`` is the only clock, with a 900 ps period in functional mode. The block
owns its whole distribution from the pin, and the specification's limit on its
insertion to any flop or SRAM clock pin is 640 ps. The port budgets below
count from the block's mean clock arrival, so the chip should balance the
registers that face these ports to that arrival. The arrival at each partition
and the earliest and latest sinks are given in the flat-timing clock table,
which is measured after the clock tree.

Reset
-----

``rst_n`` is active low and synchronous, and it is the reset of the whole core
clock domain. The load-store unit, fetch, the walker and the command sender
must be reset by the same ``rst_n`` as the block, and the block must never be
reset alone, because outstanding walk IDs and half-sent commands would then be
out of step. It must be held low for at least 16 cycles.

A handshake at the edge that first samples ``rst_n`` low counts on neither
side. From the next cycle until the block has left reset, no ready, response,
completion, walk request or ``cmd_ack`` is asserted. The readies rise at most
8 cycles after the first edge that samples ``rst_n`` high.

Requesters
----------

The load-store unit drives ``ls0_`` and ``ls1_``, and fetch drives ``if_``.
Each requester must:

- own the 6-bit tag space of each port, and never have two lookups with one
  tag outstanding on one port
- take each response and completion in the cycle it is valid, since neither
  can be stalled
- send a linear address zero-extended from 48 bits, or a 52-bit guest-physical
  address
- retry a lookup that got status 2, since no walk slot was free
- after status 1, wait for the completion that names the walk ID, then use the
  translation (filled), raise the fault (fault) or look up again (retry)

The response to a lookup accepted in cycle 0 is valid in cycle 8, and
responses on one port come in request order.

Walker
------

The walker answers each walk request with one fill that carries the walk ID of
the request. It must:

- build the entry in the stored format (Fleabane-TLB interface, section
  Formats), with the page bits from the request address and type
- echo the context of the request (``wk_req_vpid``, ``wk_req_pcid``,
  ``wk_req_slot``) in the entry, and not the core's context at the time of the
  fill
- set the splintered bit on a 4 KB entry cut from a larger guest page
- compute both parity bits, since the block stores the entry as given
- report a fault with fill status 1, and give the page size with each fill

``wk_fill_ready`` is low while a command is processed, for up to 80 cycles,
and the walker must hold its fill until it is taken. A fill of a walk that an
invalidation or context switch has made stale is taken and dropped, and the
requester gets a retry completion.

Command sender
--------------

The sender must:

- keep one command outstanding at a time, and count one ``cmd_ack`` for each
  command, in order
- send a VM entry as two beats, the first marked as the first beat, and
  present the second beat in the cycle after the first
- send a PCID switch whenever software loads CR3 without a VM exit, and the
  host PCID with each VM exit

The 80-cycle bound of a VM entry counts from its first beat, so each cycle
that the second beat is late adds one to it. A first beat followed by anything
else, or a second beat alone, is dropped without an acknowledge.

Port timing
-----------

Port delays count from the block's mean clock arrival. All minimum delays are
0 ps. The constraints assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load on
all ports.

=================================================== ====== ========= ==========
ports                                               mode   input max output max
=================================================== ====== ========= ==========
``ls0_``, ``ls1_`` (load-store)                     func   360 ps    405 ps
``if_`` (fetch)                                     func   495 ps    450 ps
``wk_`` (walker)                                    func   450 ps    450 ps
``cmd_`` (command)                                  func   405 ps    405 ps
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   func   405 ps    405 ps
all ports                                           shift  2.0 ns    2.0 ns
=================================================== ====== ========= ==========

Scan
----

The block has 20 scan chains, each with a ``scan_in`` and a ``scan_out`` pin.
Chains 0 to 3 are the top's, and chains 4 + 2i and 5 + 2i run through
``u_bank_i``. ``scan_en`` must be held at 0 in functional mode and at 1 in
shift mode, where the clock runs at 100 MHz. All clock gates open while
``scan_en`` is high. The scan outputs are tied to 0 in the RTL and are driven
by the chains only in the stitched netlist, so the netlist is the view to use
for test.

Supplies
--------

The block has one supply and one ground (VDD and VSS). M8 and M9 carry its
power mesh, and the chip grid feeds it at points on each M9 strap every 50 um,
not along whole straps. The block's IR-drop limit of 2% per rail is counted
from those feed points, so the drop of the chip grid down to them belongs to
the budget of the chip. The SRAM power is an estimate on an abstract model
(Fleabane-TLB specification, section Power), and the power of the logic
follows from the activity of the sustained workload.

Hand-off views
--------------

The views below are built by make from a clean checkout under build/. None has
been built and checked yet.

============================ ==================================================
view                         contents
============================ ==================================================
GDS                          the top with the eight partitions merged in
LEF                          abstract of ``fleabane_tlb``, and of ``tlb_bank``
Liberty                      timing views of both levels at the slow, typical
                             and fast corners
netlist                      Verilog of both levels, scan stitched
SPEF                         extracted parasitics of both levels
SDC                          constraints of both levels in func and shift mode
partition budgets            port budgets and clock-port latency of
                             ``tlb_bank``
clock table                  clock arrival at each instance's clock port and
                             at its earliest and latest flop and SRAM pin
============================ ==================================================
