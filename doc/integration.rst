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

The response to a lookup accepted in cycle 0 is valid in cycle 8 at the
load-store ports and in cycle 9 at the fetch port when its bank is free
(Fleabane-TLB interface, section Lookups), and responses on one port come in
request order.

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

``make handoff`` brings both levels to their final databases and builds the
views from them into ``build/handoff/``, where ``manifest.txt`` lists every
view and check record with its size and SHA-256. Nothing there is committed.
With ``HANDOFF_FLOW=`` on the command line the databases are taken as they
stand and no flow stage runs. Each view is checked on its way out, and a check
that fails or cannot run fails the target. ``make handoff-selftest`` gives each
of our own checks a broken copy of a good input from ``tests/cases/handoff``
and fails unless the check rejects it.

Note that the netlists are proved against the RTL of the checkout, so the
hand-off fails whenever the RTL has moved on from the layout.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - file
     - contents
     - checked against
     - not checked
   * - ``gds/fleabane_tlb.gds``
     - the top with the eight partitions merged in
     - its LEF: the outline, every pin's rectangles and label on their
       layer, and an obstruction over each metal layer that the GDS draws
     - DRC and LVS, which belong to sign-off. The SRAMs are empty cells,
       since the kit has no layout for them.
   * - ``gds/tlb_bank.gds``
     - the partition
     - its LEF, as for the top
     - as for the top
   * - ``lef/tlb_bank.lef``
     - the abstract that the top was built on: signal pins on M5, VDD and VSS
       on M1, M2 and M6, and M1 to M6 obstructed
     - the partition's GDS
     - antenna data, which the abstract does not carry
   * - ``lef/fleabane_tlb.lef``
     - the top's abstract: signal pins on M4, M6 and M7, VDD and VSS on M8
       and M9, and M1 to M9 obstructed
     - the top's GDS
     - antenna data
   * - ``lib/tlb_bank_{ss,tt,ff}.lib``
     - timing views of the partition, each written in a session with its
       corner alone, from the functional constraints without the port
       drivers and with ``scan_en`` free
     - the partition's netlist and SPEF timed at the same corner: the setup
       and hold slack of every port against the clock port must agree within
       5 ps
     - power. TT is timed on the SS parasitics, since ASAP7 has one set of
       extraction rules.
   * - ``lib/fleabane_tlb_{ss,tt,ff}.lib``
     - timing views of the top, written in the same way, with the scan case
       analysis and the false path on ``scan_out`` left out so that the scan
       arcs stay
     - flat timing of both levels' netlists and SPEF, every port within 5 ps
       as for the partition
     - power, and TT as for the partition
   * - ``verilog/{tlb_bank,fleabane_tlb}.v``
     - the scan-stitched netlists of the final databases, taps included. The
       flow writes no netlist with supply connections.
     - equivalence with the RTL (``make equiv``) on the netlist written from
       the same database's DEF, which must hold the same cells and
       connections apart from the taps
     - the scan outputs, which equivalence leaves out. The top still holds a
       buffer chain without a load from the restitching of chain 2, driving
       a net named ``scan_out[2]`` apart from the port (sign-off's structure
       item in ``signoff/pending``).
   * - ``spef/{tlb_bank,fleabane_tlb}_{ss,ff}.spef``
     - parasitics. SS is the flow's own file, and FF is extracted by the
       hand-off from the same rules, so the two differ only by rounding.
     - read back on the netlists, where every driver with a load must be
       annotated
     - sign-off's own extraction
   * - ``sdc/{tlb_bank,fleabane_tlb}_{func,shift}.sdc``
     - the constraints of both modes, with the mean clock arrival fixed to
       the register clock pin that the budget helper picks on this layout at
       SS and FF, so that they read without the helper
     - read back on the handed-off netlists, with every name matched
     - timing with these files against sign-off's
   * - ``budgets/tlb_bank_budgets.csv``
     - the maximum and minimum delay of every partition port from the
       partition's functional constraints, and the clock-port latency at SS
       and FF from Fleabane-TLB specification, section Clock
     - every signal pin of the partition's LEF has both delays, and every
       delay line of the constraints matches pins of its direction
     - the latency against the clock table of the same layout
   * - ``clock/clock_{ss,ff}.{csv,rpt}``
     - the clock table at SS and FF, as ``make clock-table`` writes it
     - the flat timing of both levels on the same databases
     - the targets, which ``make check-targets`` judges
