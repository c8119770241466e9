Fleabane-TLB integration notes
==============================

Fleabane-TLB is a hard block of 874.962 x 297.27 um, placed between the
load-store unit on its north edge and the L2 controller with the page walker
on its south edge. It runs on the core clock alone and is reset with the
core's clock domain. Its ports and behaviour are given in Fleabane-TLB
interface, and its floorplan and clocking in Fleabane-TLB specification.

Release 2.2 has both levels laid out again from RTL that holds configuration
bit 16 and two function fixes, and its top is fed from bumps above the block.
For the chip, release 2.2 changes the following from release 2.0:

- Every mask of both levels changes. The outline, the places of the
  partitions and the edge region and layer of each port group stay, but the
  pins were placed again within their regions, so their positions differ
  (see `Pins`_).
- The block has no supply pins at its edges. Its supply pins are pieces of
  M9 strap under the pads of a bump array, and the chip must provide those
  bumps (see `Supplies`_). The top's M8 and M9 straps are 2 um wide at 1 um
  spacing and end at the core, and no chip grid above M9 is assumed.
- Configuration bit 16, which release 2.0 ignored, turns the large-page array
  off. Software written for release 2.0 must write it as 0 (see `Command
  sender`_).
- A clear made by an operation one slot behind a fill at the same bank no
  longer removes the entry that the fill wrote (Fleabane-TLB interface,
  section Lookups).
- A fill of a guest-physical walk made with EPT off is not installed. It
  completes as filled, with its translation, and takes no bank slot, so it
  never waits (Fleabane-TLB interface, section Walks and completions).
- The register of bit 16 is an ordinary scan flop on one of the top's chains,
  and reset clears it. Chain lengths and inversions change (see `Scan`_).
- The timing views, the budgets and the clock table are those of the new
  layouts (see `Clock`_ and `Port timing`_).

Release 2.2 is signed off (run 313), but its release run is still to be
made. Until then release 2.0 (commit 8e210f6, signed off in run 311) is the
current release, and its integration notes are those of that commit. Release
2.1 added bit 16 to release 2.0's routed top in the metal and via layers
alone. It was signed off in run 312 but never released, and release 2.2
supersedes it.

Every layout figure below names its run, and all are from the layouts of
release 2.2 (run 313).

Pins
----

The block routes its signals on M1 to M7, and M8 and M9 carry its power mesh,
so the chip routes no signals over it. M7 also carries the straps that join
the lower grid to the mesh. The partitions stand in four columns
starting at x = 8.208, 225.84, 443.472 and 661.104 um, each 205.632 um wide.
The spine between the two rows spans y = 126.09 to 171.18 um, and the centre
channel spans x = 431.472 to 443.472 um.

The floorplan places ``clk`` and gives every other group a stretch of its
edge, in which the pin placer packs it. The spans below are those of the pin
centres in the top's final DEF (run 313).

========================================== ===== ====== ========== =======================
ports                                      pins  edge   layer      span
========================================== ===== ====== ========== =======================
``ls0_`` (load-store 0)                    181   north  M7         x = 335.5 to 436.4 um
``clk``                                    1     north  M7         x = 437.5 um
``ls1_`` (load-store 1)                    181   north  M7         x = 438.5 to 482.7 um
``if_`` (fetch)                            181   west   M4 and M6  y = 143.1 to 171.2 um
``wk_req_`` (walk requests)                132   south  M7         x = 287.5 to 397.5 um
``cmd_`` (commands)                        67    south  M7         x = 397.6 to 477.5 um
``rst_n``                                  1     south  M7         x = 412.7 um
``wk_fill_`` (fills)                       138   south  M7         x = 477.6 to 507.2 um
``scan_en``, ``scan_in``, ``scan_out``     41    south  M7         x = 587.5 to 649.0 um
========================================== ===== ====== ========== =======================

Of the fetch pins, 105 are on M4 and 76 on M6, within the spine's height and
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
SPEF with 5% derate (``make check-targets``, run 313). Arrivals count from
the ``clk`` pin. Insertion is the latest late arrival at any flop or SRAM
clock pin, and the other figures take each pin midway between its early and
late arrival, as the port budgets do.

=============================================== ========= ========= ========
figure                                          SS        FF        limit
=============================================== ========= ========= ========
insertion (``u_bank_5``)                        593.0 ps  384.4 ps  640 ps
mean arrival at flop and SRAM clock pins        529.5 ps  345.4 ps
skew across both levels                         112.0 ps  84.9 ps   120 ps
skew inside a partition, worst instance         45.9 ps   25.5 ps   60 ps
=============================================== ========= ========= ========

The limits are the specification's. The mean is taken over all 31,312 flop
and SRAM clock pins of the clock table below. The table's CSV files give,
for each instance, the mean arrival of its pins after its clock port, and
the block's mean is the average of clock port plus that latency over the
instances, weighted by their flop and SRAM counts. The worst partition for
skew is ``u_bank_5`` at SS and ``u_bank_0`` at FF.

The clock table gives, for each instance, the arrival at its clock port,
the mean latency of its flop and SRAM clock pins after that port, and the
arrival at its earliest and latest flop and SRAM clock pin. The top's own
flops (10,424, of which 120 are spare flops) hang on its tree from ``clk``,
and each partition holds 2,603 flops (30 spare) and 8 SRAMs. The tables are
``build/measure/clock_ss.rpt`` and ``clock_ff.rpt``, and ``make
clock-table`` writes them.

SS, in ps (run 313):

============ ========== ======== ========== ========= ========== =========
instance     clock port latency  first flop last flop first SRAM last SRAM
============ ========== ======== ========== ========= ========== =========
``u_bank_0`` 348.1      189.4    527.3      555.8     509.9      521.1
``u_bank_1`` 347.9      189.3    527.0      555.5     509.6      520.9
``u_bank_2`` 352.4      189.8    532.0      560.5     514.6      525.8
``u_bank_3`` 351.3      189.5    530.6      559.1     513.2      524.4
``u_bank_4`` 367.3      193.3    550.4      578.9     533.0      544.2
``u_bank_5`` 368.2      193.7    551.7      580.2     534.3      545.6
``u_bank_6`` 345.7      191.9    527.4      555.9     510.0      521.2
``u_bank_7`` 346.3      192.2    528.4      556.9     511.0      522.2
top          0.0        499.5    468.2      567.4     \-         \-
============ ========== ======== ========== ========= ========== =========

FF, in ps (run 313):

============ ========== ======== ========== ========= ========== =========
instance     clock port latency  first flop last flop first SRAM last SRAM
============ ========== ======== ========== ========= ========== =========
``u_bank_0`` 236.6      116.0    344.2      365.4     339.9      349.0
``u_bank_1`` 236.5      116.0    343.9      365.1     339.7      348.7
``u_bank_2`` 239.3      116.3    347.1      368.3     342.9      351.9
``u_bank_3`` 238.3      115.9    345.8      367.0     341.5      350.5
``u_bank_4`` 245.8      117.1    354.4      375.6     350.1      359.2
``u_bank_5`` 246.3      117.3    355.1      376.3     350.8      359.9
``u_bank_6`` 232.6      116.8    340.9      362.1     336.6      345.7
``u_bank_7`` 232.9      116.9    341.4      362.6     337.1      346.1
top          0.0        325.9    298.9      383.8     \-         \-
============ ========== ======== ========== ========= ========== =========

Each partition's registers come on average 189.3 to 193.7 ps after its clock
port at SS and 115.9 to 117.3 ps at FF, against the clock-port latency of
181 ps and 110 ps that the partition budgets and the hand-off budget file use
(Fleabane-TLB specification, section Clock). The budgets are judged on the
measured arrivals, and every partition budget is met on this layout in all
eight copies. At SS the top's side of the crossings takes at most 248.1 ps
of the 300 ps input budget (``u_bank_4``, ``cfg_way_en[10]``) and 173.3 ps
of the 400 ps output budget (``u_bank_4``, ``rsp_valid``). The earliest
input at FF (``u_bank_5``, ``op_data[17]``) comes 22.0 ps after its copy's
mean clock arrival, against the 20 ps minimum (run 313).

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
and the walker must hold its fill until it is taken. A fault of a linear walk
also removes translations (Fleabane-TLB interface, section Fault removal),
and no lookup is granted in the cycle after the fault is issued, so the
walker should report a fault only for a walk that truly faults. A fill of a
walk that an invalidation or context switch has made stale is taken and
dropped, and the requester gets a retry completion.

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

Bit 16 of a configuration turns the large-page array off (Fleabane-TLB
interface, section Configuration). A sender written for release 2.0, which
ignored the bit, must clear it, and bits 57:17 stay ignored. The bit is meant
to work around a fault in the array in the field. While it is set every
access to a 2 MB or 1 GB page misses and walks, since the block keeps no
large-page fill. A walker that returns such pages as 4 KB entries while the
bit is set keeps them in the banks.

Port timing
-----------

Port delays count from the block's mean clock arrival. That is the mean
arrival at every flop and SRAM clock pin, each taken midway between its early
and late arrival. Once the clock tree exists, the constraints refer every
port delay to the register clock pin whose arrival comes nearest that mean,
at each corner, and the hand-off constraints name that pin (see `Hand-off
views`_). An input budget of 360 ps thus means that the input is valid at
most 360 ps after the clock edge reaches that pin.

In flat timing of both levels the mean lies 529.5 ps after the ``clk`` pin at
SS and 345.4 ps at FF (clock table, run 313).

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
at every corner on this layout (run 313). Flat timing of both levels on it
closes in both modes with +4.3 ps of setup at SS and +9.4 ps of hold at FF
(run 313).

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
0 to 3                  top                          2,576 each   no
4 + 2i, i = 0 to 7      ``u_bank_i``, west half      1,287 each   yes
5 + 2i, i = 0 to 7      ``u_bank_i``, east half      1,286 each   no
======================= ============================ ============ =======

That is 30,888 scan flops, 10,304 in the top and 2,573 in each partition.
The lengths were traced by ``scripts/scan_chains.py`` through the final
netlists of both levels, and the scan shift simulation passes through every
chain (run 313). A chain that inverts gives at ``scan_out`` the complement
of the bit shifted in.

The register of configuration bit 16 is an ordinary scan flop on one of the
top's chains, and reset clears it (Fleabane-TLB interface, section
Configuration).

The spare flops (six in each spare cluster, Fleabane-TLB specification,
section Spare cells) are not scan flops and are on no chain. The top holds
120 of them and each partition 30, and no spare cell of either level is
used. Their data is tied low and their outputs are open, so they capture a
constant and launch nothing, and a spare flop that a later fix uses is not
tested by scan.

The chains are stitched by location after placement. The top's scan flops
are split by x into four groups of equal size, chain 0 the westmost, and
each partition's into two in its own coordinates. A chain climbs the west
half of its group and comes back down the east half in bands 5.4 um high.
The order of the flops on each chain is therefore known only from the
stitched netlists. The RTL ties the scan outputs to 0, so the netlist is the
view to use for test.

Supplies
--------

The block has one supply and one ground (VDD and VSS), and the chip feeds
both from flip-chip bumps above the block, not at its edges. The top's mesh
is made of M8 and M9 straps 2 um wide at 1 um spacing, the two nets
alternating at a pitch of 6 um for each pair, so each net covers a third of
both layers. The straps end at the core.

The supply pins are the pieces of each net's M9 straps under the pads of a
bump array, which the chip must provide:

- copper-pillar bumps at a pitch of 100 um, with the block placed unmirrored
  and a VDD bump half a pitch from its south-west corner, at (50, 50) um
- the nets alternating on a checkerboard, which gives 9 columns and 3 rows,
  14 bumps of VDD and 13 of VSS
- each pad on the chip's Pad layer above M9, joined through V9 only to the M9
  straps of its own net under a 40 um square centred on its bump

The bumps, by centre in um from the block's south-west corner:

======== ===== ===== ===== ===== ===== ===== ===== ===== =====
y \\ x   50    150   250   350   450   550   650   750   850
======== ===== ===== ===== ===== ===== ===== ===== ===== =====
250      VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
150      VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
50       VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
======== ===== ===== ===== ===== ===== ===== ===== ===== =====

Under each pad the pins are seven pieces of M9 strap (six under the east
column, where the mesh ends), each 40 um long and 2 um wide, or narrower
where the square's edge cuts a strap (top's final DEF, run 313). The
specification derives the pitch from the block's current, about 54 mA a
bump at the workload (Fleabane-TLB specification, section Bump pitch).

The IR-drop limit of 2% per rail counts from the bump pads, so the drop of
the package and the bumps belongs to the budget of the chip. The limit is
shared between the levels, since their drops add, and the IR checks feed
each level as follows:

- The partition's check feeds each net at its 22 M6 supply pins, which run
  across the partition's full width 5.4 um apart. The top's grid lands on
  these pins.
- The top's check feeds each net at its bump pins alone, as listed above,
  with no other feed point.

At the typical supply of 0.7 V:

============ ====== ========= ==================================================
level        share  drop      measured
============ ====== ========= ==================================================
partition    0.5%   3.5 mV    0.25% (1.73 mV), run 313
top          1.5%   10.5 mV   1.27% (8.92 mV) on VDD and 1.27% (8.89 mV) on VSS,
                              whole block, run 313
total        2.0%   14 mV
============ ====== ========= ==================================================

The top's check draws the current of the whole block, the partitions'
included, through the top's grid. Both figures rest on the SRAM power below,
which is an estimate.

Power
-----

The power below is that of the testbench's sustained workload at 900 ps,
from sign-off's power check on each level's final netlist with extracted
parasitics, at the typical corner.

============================== ===== ==================
level                          run   total
============================== ===== ==================
``tlb_bank``, one instance     313   58.0 mW
``fleabane_tlb``, top logic    313   33.3 mW
whole block                    313   497.2 mW
============================== ===== ==================

- The partition's activity is that of ``u_bank_0`` in the workload. Its
  total includes 3 mW for each of its eight SRAMs (24.0 mW), the
  specification's estimate on an abstract model, beside what the cell and
  SRAM models give.
- The top's figure is its own logic. Sign-off counts the eight partitions
  beside it, each at the ``u_bank_0`` figure above, and the whole block is
  the top logic and the eight partitions together.
- Glitch power is left out, since the activity comes from a run without cell
  delays.

The block's figure is an estimate, because it rests on the SRAM estimate and
on one partition's activity.

Hand-off views
--------------

``make handoff`` brings both levels to their final databases
(``build/tlb_bank`` and ``build/fleabane_tlb``) and builds the views of
release 2.2 from them into ``build/handoff/``. ``manifest.txt`` opens with
``release 2.2`` and the build folder and design file of each level, and then
lists every view and check record with its size and SHA-256. Nothing there is
committed. With ``HANDOFF_FLOW=`` on the command line the databases are taken
as they stand and no flow stage runs. Each view is checked on its way out,
and a check that fails or cannot run fails the target. ``make
handoff-selftest`` gives each of our own checks a broken copy of a good input
from ``tests/cases/handoff`` and fails unless the check rejects it.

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
     - the top's abstract: signal pins on M4, M6 and M7, VDD and VSS on M9
       under the bump pads (see `Supplies`_), and M1 to M9 obstructed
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
