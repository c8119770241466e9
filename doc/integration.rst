Fleabane-TLB integration notes
==============================

Fleabane-TLB is a hard block of 874.962 x 297.27 um, placed between the
load-store unit on its north edge and the L2 controller with the page walker
on its south edge. It runs on the core clock alone and is reset with the
core's clock domain. Its ports and behaviour are given in Fleabane-TLB
interface, and its floorplan and clocking in Fleabane-TLB specification.

Release 2.1 is release 2.0 with configuration bit 16, which turns the
large-page array off, added to the top by a change in the metal and via
layers alone (Fleabane-TLB specification, section Release 2.1 on spare
cells). For the chip, release 2.1 changes the following from 2.0:

- The ports, pins, outline, partition, power grid and every cell and its
  place are release 2.0's. The top's masks M1 to M7 and their vias change
  (45 nets routed again on M2 to M4); M8, M9 and their vias do not.
- Configuration bit 16, which release 2.0 ignored, now turns the large-page
  array off. Software written for release 2.0 must write it as 0 (see
  `Command sender`_).
- While the bit is set every access to a 2 MB or 1 GB page misses and walks,
  since the block keeps no large-page fill. A walker that returns such pages
  as 4 KB entries while the bit is set keeps them in the banks.
- The new register is on no scan chain (see `Scan`_).
- The partition's views, the budgets and the clock table are unchanged,
  since the clock tree and the partition are. Flat timing of both levels
  gives +15.1 ps of setup at SS (release 2.0: +14.8 ps) and +9.8 ps of hold
  at FF, as before (make eco-measure, run 312). Sign-off times the top at
  +34.3 ps of setup at SS and +4.8 ps of hold at FF, and gives 494.8 mW and
  1.15% of static IR drop, as for release 2.0 (run 312).

Release 2.1's change is signed off (run 312) but its release run is still to
be made, so release 2.0 is the current release. The figures of these notes
are those of release 2.0's layouts unless they name run 312, the layout of
release 2.1.

Release 2.0 (commit 8e210f6, signed off in run 311) has the layouts of run
308, which run 311 rebuilt unchanged. The release before it, 1.1 (commit
4df2b9b, run 303), kept release 1.0's layouts and changed the top's logic by
an ECO. For the chip, release 2.0 changes the following from 1.1:

- Both levels are laid out again from the RTL, which now holds release 1.1's
  fault removal, so the cells, placement and routing of both levels differ
  from 1.1's. The outline, the edge region and layers of each port group,
  the partition budgets and the power grid stay, but the pins were placed
  again within their regions, so their positions differ (see `Pins`_).
- Both levels carry spare cells for a later metal-only fix (Fleabane-TLB
  specification, section Spare cells). Their inputs are tied low and their
  outputs are open, so they add leakage only. The spare flops are clocked,
  so they add a small clock load, and they are on no scan chain.
- The timing views, the budgets and the clock table are those of the new
  layouts: inputs at most 266 ps and outputs 157 ps at SS against the 300
  and 400 ps budgets, the earliest partition input 25.7 ps after the copy's
  mean clock at FF, insertion at most 597 ps and skew 75.5 ps across both
  levels at SS, sign-off power 494.8 mW and static IR drop of the whole
  block 1.15% (run 311). The sections below give them in full.

Pins
----

The block routes its signals on M1 to M7, and M8 and M9 carry its power mesh,
so the chip routes no signals over it. M7 also carries the straps that join
the lower grid to the mesh. The partitions stand in four columns
starting at x = 8.208, 225.84, 443.472 and 661.104 um, each 205.632 um wide.
The spine between the two rows spans y = 126.09 to 171.18 um, and the centre
channel spans x = 431.472 to 443.472 um.

The floorplan places ``clk`` and gives every other group a stretch of its
edge, in which the pin placer packs it. The spans below are read from the
top's final DEF (run 308, which release 2.0's run 311 rebuilt unchanged).

========================================== ===== ====== ========== =======================
ports                                      pins  edge   layer      span
========================================== ===== ====== ========== =======================
``ls0_`` (load-store 0)                    181   north  M7         x = 331.2 to 436.4 um
``clk``                                    1     north  M7         x = 437.5 um
``ls1_`` (load-store 1)                    181   north  M7         x = 438.5 to 481.2 um
``if_`` (fetch)                            181   west   M4 and M6  y = 141.6 to 171.2 um
``wk_req_`` (walk requests)                132   south  M7         x = 333.1 to 397.5 um
``cmd_`` (commands)                        67    south  M7         x = 397.6 to 477.5 um
``rst_n``                                  1     south  M7         x = 425.0 um
``wk_fill_`` (fills)                       138   south  M7         x = 477.6 to 506.3 um
``scan_en``, ``scan_in``, ``scan_out``     41    south  M7         x = 587.5 to 649.0 um
========================================== ===== ====== ========== =======================

Of the fetch pins, 107 are on M4 and 74 on M6, within the spine's height and
beside the fetch ingress at the west end. ``wk_req_ready`` is among the walk
request pins and ``wk_fill_ready`` among the fill pins. The supply pins are
described in `Supplies`_.

Clock
-----

``clk`` is the only clock, with a 900 ps period in functional mode and 10 ns
in shift mode. Its pin is on M7 at the north centre, above the centre
channel, and the block owns its whole distribution from that pin. The chip
brings the clock to the pin and balances its own registers that face our
ports against the block's mean arrival (see `Port timing`_).

The figures below come from flat timing of both levels' routed netlists and
SPEF with 5% derate (``make check-targets`` on the layouts of release 2.0,
run 311). Arrivals count from the ``clk`` pin. Insertion is the latest late
arrival at any flop or SRAM clock pin, and the other figures take each pin
midway between its early and late arrival, as the port budgets do.

=============================================== ========= ========= ========
figure                                          SS        FF        limit
=============================================== ========= ========= ========
insertion (``u_bank_3``)                        596.6 ps  387.6 ps  640 ps
mean arrival at flop and SRAM clock pins        532.4 ps  349.5 ps
skew across both levels                         75.5 ps   52.3 ps   120 ps
skew inside a partition, worst instance         53.7 ps   33.4 ps   60 ps
=============================================== ========= ========= ========

The limits are the specification's. The mean is taken over all 31,141 flop
and SRAM clock pins of the clock table below. The table's CSV files give,
for each instance, the mean arrival of its pins after its clock port, and
the block's mean is the average of clock port plus that latency over the
instances, weighted by their flop and SRAM counts. The worst partition for
skew is ``u_bank_0`` at SS and ``u_bank_1`` at FF.

The clock table gives, for each instance, the arrival at its clock port,
the mean latency of its flop and SRAM clock pins after that port, and the
arrival at its earliest and latest flop and SRAM clock pin. The top's own
flops (10,429, of which 126 are spare flops) hang on its tree from ``clk``,
and each partition holds 2,581 flops (30 spare) and 8 SRAMs. The tables are ``build/measure/clock_ss.rpt`` and
``clock_ff.rpt``, and ``make clock-table`` writes them.

SS, in ps:

============ ========== ======== ========== ========= ========== =========
instance     clock port latency  first flop last flop first SRAM last SRAM
============ ========== ======== ========== ========= ========== =========
``u_bank_0`` 357.2      182.1    524.6      562.4     508.7      514.0
``u_bank_1`` 357.5      182.2    525.0      562.8     509.1      514.4
``u_bank_2`` 362.3      182.2    529.7      567.5     513.9      519.1
``u_bank_3`` 362.9      182.3    530.5      568.3     514.6      519.9
``u_bank_4`` 347.5      186.3    519.0      556.8     503.2      508.4
``u_bank_5`` 347.4      186.1    518.7      556.5     502.8      508.1
``u_bank_6`` 339.8      184.4    509.4      547.2     493.6      498.9
``u_bank_7`` 341.5      184.8    511.5      549.3     495.6      500.9
top          0.0        525.7    497.1      569.1     \-         \-
============ ========== ======== ========== ========= ========== =========

FF, in ps:

============ ========== ======== ========== ========= ========== =========
instance     clock port latency  first flop last flop first SRAM last SRAM
============ ========== ======== ========== ========= ========== =========
``u_bank_0`` 241.3      112.7    345.4      373.2     339.9      344.8
``u_bank_1`` 241.5      112.8    345.8      373.6     340.2      345.2
``u_bank_2`` 244.9      112.7    349.0      376.8     343.5      348.4
``u_bank_3`` 245.5      112.9    349.8      377.5     344.2      349.2
``u_bank_4`` 235.5      114.1    341.0      368.8     335.4      340.3
``u_bank_5`` 235.5      114.0    340.9      368.7     335.3      340.3
``u_bank_6`` 230.5      113.5    335.4      363.2     329.8      334.8
``u_bank_7`` 231.4      113.7    336.5      364.3     330.9      335.9
top          0.0        345.4    325.2      372.6     \-         \-
============ ========== ======== ========== ========= ========== =========

Each partition's registers come on average 182.1 to 186.3 ps after its clock
port at SS and 112.7 to 114.1 ps at FF, against the clock-port latency of
181 ps and 110 ps that the partition budgets and the hand-off budget file use
(Fleabane-TLB specification, section Clock). The budgets are judged on the
measured arrivals, and every partition budget is met on this layout in all
eight copies. The top's side of the crossings takes at most 266.1 ps of the
300 ps input budget and 157.2 ps of the 400 ps output budget at SS, and the
earliest input at FF (``u_bank_7``, ``op_data[2]``) comes 25.7 ps after its
copy's mean clock arrival, against the 20 ps minimum (run 311).

Reset
-----

``rst_n`` is the block's only reset. It is active low and synchronous to
``clk``, and it is the reset of the whole core clock domain. The load-store
unit, fetch, the walker and the command sender must therefore be reset by the
same ``rst_n`` as the block, and the block must never be reset alone, because
outstanding walk IDs and half-sent commands would then be out of step
(Fleabane-TLB specification, section Reset).

- ``rst_n`` must be held low for at least 16 cycles (Fleabane-TLB
  specification, section Reset).
- No port accepts or offers a transfer while the logic behind it is in reset.
  A handshake at the edge that first samples ``rst_n`` low counts on neither
  side. From the next cycle until the block has left reset, every ready and
  ``cmd_ack`` is low and no response, completion or walk request is valid
  (Fleabane-TLB interface, section Reset).
- The readies rise at most 8 cycles after the first edge that samples
  ``rst_n`` high (Fleabane-TLB interface, section Reset).

``rst_n`` is timed as a functional input with the command budget (see `Port
timing`_). Inside the block it passes three registers on its way to the
partitions, but the readies and the valid flops of the responses and
completions also take it directly, so they fall in the first cycle of reset.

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
- remove with INVVPID of type individual address a translation on which the
  core itself raises a page fault after a hit, for example a store without
  write permission, since such a fault never reaches the block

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
and the walker must hold its fill until it is taken. From release 1.1 a fault
of a linear walk also removes translations (Fleabane-TLB interface, section
Fault removal), and no lookup is granted in the cycle after the fault is
issued, so the walker should report a fault only for a walk that truly faults. A fill of a walk that an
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

From release 2.1, bit 16 of a configuration turns the large-page array off
(Fleabane-TLB interface, section Configuration). A sender written for release
2.0, which ignored the bit, must clear it, and bits 57:17 stay ignored. The
bit is meant to work around a fault in the array in the field, at the cost of
a walk for every large-page access while it is set.

Port timing
-----------

Port delays count from the block's mean clock arrival. That is the mean
arrival at every flop and SRAM clock pin, each taken midway between its early
and late arrival. Once the clock tree exists, the constraints refer every
port delay to the register clock pin whose arrival comes nearest that mean,
at each corner, and the hand-off constraints name that pin (see `Hand-off
views`_). An input budget of 360 ps thus means that the input is valid at
most 360 ps after the clock edge reaches that pin.

In flat timing of both levels the mean lies 532.4 ps after the ``clk`` pin at
SS and 349.5 ps at FF (clock table, run 311). Sign-off, which times the top
with the partitions' own timing views, gives its clock arrival figure as
531.0 ps at SS and 350.9 ps at FF on the same layout (run 311), within
1.5 ps of the flat figures.

=================================================== ====== ========= ==========
ports                                               mode   input max output max
=================================================== ====== ========= ==========
``ls0_``, ``ls1_`` (load-store)                     func   360 ps    405 ps
``if_`` (fetch)                                     func   495 ps    450 ps
``wk_`` (walker)                                    func   450 ps    450 ps
``cmd_`` (command), ``rst_n``                       func   405 ps    405 ps
all ports                                           shift  2.0 ns    2.0 ns
=================================================== ====== ========= ==========

All minimum delays are 0 ps. The functional mode runs at 900 ps and the shift
mode at 10 ns, both with 27 ps of setup and 8 ps of hold uncertainty. The
constraints assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load on all
ports.

In functional mode the chip must hold ``scan_en`` and ``scan_in`` low. The
functional constraints take both as constants and leave ``scan_out``
untimed, and the shift constraints time all three.

Sign-off's own timing of the top against these budgets passed in both modes
at every corner on the handed-off layout, with +34.3 ps of setup (SS,
functional) and +4.7 ps of hold (FF) (run 311). Flat timing of both levels
on it closes in both modes with +14.8 ps of setup at SS and +9.8 ps of hold
at FF (run 311).

Scan
----

The block has 20 scan chains, each from a ``scan_in`` to the ``scan_out`` pin
of the same index. Chains 0 to 3 are the top's own, and chains 4 + 2i and
5 + 2i run through ``u_bank_i`` with no top flop on them. ``scan_en`` must be
held at 0 in functional mode and at 1 in shift mode, where the clock runs at
100 MHz. All clock gates open while ``scan_en`` is high.

======================= ============================ ============ =======
chains                  flops from                   flops        inverts
======================= ============================ ============ =======
0, 1, 2                 top                          2,576 each   no
3                       top                          2,575        yes
4 + 2i, i = 0 to 7      ``u_bank_i``, west half      1,276 each   no
5 + 2i, i = 0 to 7      ``u_bank_i``, east half      1,275 each   yes
======================= ============================ ============ =======

That is 30,711 scan flops, 10,303 in the top and 2,551 in each partition.
The lengths were traced by ``scripts/scan_chains.py`` through the final
netlists of both levels (run 311). A chain that inverts gives at
``scan_out`` the complement of the bit shifted in.

The spare flops (six in each spare cluster, Fleabane-TLB
specification, section Spare cells) are not scan flops and are on no chain.
Their data is tied low and their outputs are open, so they capture a constant
and launch nothing, and a spare flop that a later fix uses is not tested by
scan.

Release 2.1's register for configuration bit 16 is such a spare flop
(``spare_13_DFFHQNx1_4``, run 312). It is on no chain and is not tested by
scan, and neither are the spare gates of its logic. Shift clears it, so
that the large-page array's reset, which it gates, is known in the capture
that follows. The 20 chains and their lengths are those of release 2.0, and
the scan shift check passes on the changed top.

The chains are stitched by location after placement. The top's scan flops
are split by x into four groups of equal size, chain 0 the westmost, and
each partition's into two in its own coordinates. A chain climbs the west
half of its group and comes back down the east half in bands 5.4 um high.
The order of the flops on each chain is therefore known only from the
stitched netlists. The RTL ties the scan outputs to 0, so the netlist is the
view to use for test.

Supplies
--------

The block has one supply and one ground (VDD and VSS). In the final layout
of run 308 (release 2.0) the top's pins for them are on M9 at both ends of each net's 35 M9
straps (2 um wide, 25 um apart), on the north and south edges. M8 pins sit at
both ends of each net's M8 straps (1.6 um wide, 6.25 um apart) on the east
and west edges, 46 on each edge for VDD and 45 for VSS.

The chip must feed each net at a point on every one of its 35 M9 straps at
least every 50 um along the strap, on the strap's centre line, where the chip
grid above crosses it (Fleabane-TLB specification, section Power). That is
210 points a net over the block, one for each 1,240 um2 (about 800 per mm2),
each carrying 3.4 mA on average at the workload. The signed-off drop below
holds only with this feed. Fed from flip-chip bumps alone, each on the one
strap beneath it, the drop is 12.5% on VDD and 16.1% on VSS at a 130 um
pitch and about 2.0% at 40 um, and fits the top's share at 30 um (run 125,
estimates on release 1.0's layout; release 2.0 keeps its grid and draws
0.1% more power). The IR-drop limit of 2% per rail counts from the feed points, so
the drop of the chip grid down to them belongs to the budget of the chip.
The limit is shared between the levels, since their drops add, and the IR
checks fed each level as follows:

- The partition's check (run 311) fed each net at its 22 M6 supply pins,
  which run across the partition's full width 5.4 um apart. The top's grid
  lands on these pins.
- The top's check feeds each net at the planned points, on the centre line
  of every M9 strap at y = 25 to 275 um, as the top's sign-off configuration
  lists them.

At the typical supply of 0.7 V:

============ ====== ========= ==========================================
level        share  drop      measured
============ ====== ========= ==========================================
partition    0.5%   3.5 mV    0.25% (1.74 mV) on VSS and 0.24% on VDD,
                              run 311
top          1.5%   10.5 mV   1.15% (8.06 mV) on VDD and 1.04%
                              (7.30 mV) on VSS, whole block, run 311
total        2.0%   14 mV
============ ====== ========= ==========================================

The top's check draws the current of the whole block, the partitions'
included, through the top's grid, and its worst drop lies in the spine at the
centre channel: on VDD at x = 418.1 um, y = 157.7 um, just west of it, and
on VSS at x = 442.7 um, y = 156.3 um, inside it (run 311). The grid of run 122
replaced the stacked vias from M6 to the mesh, which broke the kit's design
rules, with M7 straps (Fleabane-TLB specification, section Power). Both
figures rest on the SRAM power below, which is an estimate. The feed points
in the sign-off configuration are written by ``scripts/power_sources.py``
from the top's final DEF.

Power
-----

The power below is that of the testbench's sustained workload (3,636 ns at
900 ps), from sign-off's power check on each level's final netlist with
extracted parasitics, at the typical corner.

============================== ======= ======== ========= ======= ======= =====
level                          total   internal switching leakage clock   run
============================== ======= ======== ========= ======= ======= =====
``tlb_bank``, one instance     57.8 mW 26.0 mW  6.83 mW   1.06 mW 0.78 mW 311
``fleabane_tlb``, top logic    32.1 mW 18.3 mW  13.6 mW   0.19 mW 10.7 mW 311
============================== ======= ======== ========= ======= ======= =====

- The partition's activity is that of ``u_bank_0`` in the workload. Its total
  adds 3 mW for each of its eight SRAMs (24.0 mW), the specification's
  estimate on an abstract model, to the 33.8 mW that the cell and SRAM models
  give. The other columns hold the models' figures alone.
- The top's figure is its own logic. Sign-off counts the eight partitions
  beside it at 462.7 mW, each at the ``u_bank_0`` figure above (run 311).
- The clock column is part of the total. Glitch power is left out, since the
  activity comes from a run without cell delays.

Eight partitions at the ``u_bank_0`` figure and the top logic add up to
494.8 mW for the block, as sign-off gives it (run 311). This is an estimate,
because it rests on the SRAM estimate and on one partition's activity.

Hand-off views
--------------

``make handoff`` brings both levels to their final databases and builds the
views from them into ``build/handoff/``. The top's views come from release
2.1's layout (``build/fleabane_tlb_eco``) and are proved against the patched
RTL, and ``HANDOFF_TOP=fleabane_tlb`` gives release 2.0's instead; the views
keep the module name ``fleabane_tlb`` either way. ``manifest.txt`` opens with the release
and the build folder and design file of each level, and then lists every view
and check record with its size and SHA-256. Nothing there is committed.
With ``HANDOFF_FLOW=`` on the command line the databases are taken as they
stand and no flow stage runs. Each view is checked on its way out, and a check
that fails or cannot run fails the target. ``make handoff-selftest`` gives each
of our own checks a broken copy of a good input from ``tests/cases/handoff``
and fails unless the check rejects it.

Note that both netlists are proved against the RTL of the checkout, so the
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
       connections apart from the taps; for release 2.1's top, sign-off's
       ``equiv`` and ``rtl`` checks in place of our own proof, which does
       not decide on that top (run 312)
     - the scan outputs, which equivalence leaves out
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
