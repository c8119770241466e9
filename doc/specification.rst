Fleabane-TLB specification
==========================

Fleabane-TLB is the second-level TLB of one x86 server core. It holds 8,192
translations of 4 KB pages in eight set-interleaved banks and 16 translations
of 2 MB and 1 GB pages in a fully associative array. Two load-store ports and
one fetch port send lookups, misses go to the page walker, and a command
channel carries INVVPID, INVEPT, VM entry and exit, PCID switches and
configuration. Entries are tagged with VPID, PCID and an EPT-root slot, so a
context switch removes entries only when it recycles a root slot.

The block is built in ASAP7 for a 900 ps clock at the slow corner (SS, 0.63 V,
100 C), with hold also closed at the fast corner. It has two levels. Each bank
is one hardened partition (``tlb_bank``, instances ``u_bank_0`` to
``u_bank_7``) with 64 sets of 16 ways held in eight 64x256 SRAMs. The top
(``fleabane_tlb``) holds the crossbar and its four spine stations, the
large-page array, the EPT-root table, the invalidation sequencer and the fill
ordering. There is one clock (``clk``) and one synchronous reset (``rst_n``).

What is seen at the ports, with the encodings, is fixed in Fleabane-TLB
interface. This note describes how the block meets it. The chip-level rules
are in Fleabane-TLB integration notes.

Units
-----

The top has about 34,000 cells and each partition about 28,000 (estimates,
until the first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - level
     - job
   * - ``tlb_ingress``
     - top, one per port
     - Skid buffer with a registered ready, two entries at each load-store
       port and three at the fetch port. The ready and the load enables come
       from registered state only. The load-store ingresses stand at the
       centre. The fetch ingress is split, with its write select and write
       phases held at the west end beside its pins and its read select and
       head select beside the arbitration at the centre (see `Ingress
       buffers`_).
   * - ``tlb_dispatch``
     - top
     - Bank decode, round-robin arbitration between ports for each bank, the
       bank slot scoreboard for fills and sweeps, current-context registers.
   * - ``tlb_large_page``
     - top
     - 16 entries in flops, three lookups per cycle, pseudo-LRU.
   * - ``tlb_ept_root``
     - top
     - 16-slot table from EPTP to slot, LRU recycling.
   * - ``tlb_inval_seq``
     - top
     - Command decode, drain, sweeps, acknowledge.
   * - ``tlb_fill_order``
     - top
     - 16-entry walk table, stale marking, fill acceptance and drop,
       completions.
   * - ``tlb_miss_queue``
     - top
     - Walk requests, merging of misses to a page already being walked.
   * - ``tlb_station``
     - top, four
     - Operation and return registers and the reset stage of one partition
       pair.
   * - ``tlb_egress``
     - top
     - Response merge for each port, tag delay line.
   * - ``tlb_top_fetch_return``
     - top
     - Return register of the fetch responses and completions, at the west
       end beside the fetch pins.
   * - ``tlb_reset_pipe``
     - top
     - Reset register at the top centre.
   * - ``tlb_bank_ctrl``
     - partition
     - Operation decode, fill read-modify-write, sweep match rules.
   * - ``tlb_bank_state``
     - partition
     - 64 x WAYS valid flops and 64 x (WAYS - 1) pseudo-LRU flops, clock
       gated per set.
   * - ``tlb_bank_compare``
     - partition, one per SRAM
     - Tag compare of two ways, parity, payload select.
   * - ``tlb_sram``
     - partition, eight
     - Wrapper of ``fakeram7_64x256``.

SRAMs sit behind ``tlb_sram`` and clock gates behind ``tlb_clock_gate``, so
the RTL instantiates kit cells only in those two wrappers.

State
~~~~~

An entry is a 64-bit tag and a 64-bit payload in the stored format, and two
ways share one 256-bit SRAM word. The bank is bits 14:12 of the address and
the set is bits 20:15 (Fleabane-TLB interface, section Formats).

.. list-table::
   :header-rows: 1
   :widths: 28 30 18 24

   * - state
     - size
     - reset
     - changed by
   * - current context
     - VPID 16, PCID 12, EPT enable 1, slot 4, EPTP 40 bits
     - host (VPID 0, PCID 0, EPT off)
     - VM entry, VM exit, PCID switch, at the acknowledge
   * - way enables
     - 16 bits
     - all ways enabled
     - configuration
   * - EPT-root table
     - 16 slots of EPTP and valid, LRU order
     - all free
     - VM entry
   * - walk table
     - 16 walk IDs with page, type, context, stale mark and waiting ports
     - all free
     - misses, fills, commands
   * - large-page array
     - 16 entries of 128 bits, valid, 15 pseudo-LRU bits
     - invalid, LRU bits 0
     - large-page fills, commands, multiple matches; cleared while off
   * - large-page off (release 2.1)
     - 1 bit, configuration bit 16
     - 0 (array on)
     - configuration
   * - bank valid bits
     - 64 x WAYS per bank (1,024)
     - invalid
     - fills, sweeps, configuration, parity errors, multiple matches
   * - bank pseudo-LRU bits
     - 64 x (WAYS - 1) per bank (960)
     - 0
     - hits and fills

Size parameter
~~~~~~~~~~~~~~

``WAYS`` is the number of ways per bank. We plan 16 and accept any even value
from 8 to 16, since two ways share one SRAM. Capacity scales with ``WAYS``,
but each bank still takes one lookup per cycle, so the lookup rate does not.

====== ======= ============== ==================
WAYS   entries SRAMs (total)  lookups per cycle
====== ======= ============== ==================
16     8,192   64             3
12     6,144   48             3
8      4,096   32             3
====== ======= ============== ==================

Cells are counted at the first synthesis, and ``WAYS`` is then set to the
value that comes nearest 260,000 cells and 64 SRAMs. Only 16 gives 64 SRAMs,
so if the count misses 260,000 we first correct the cell estimates and only
then the ways.

Placed cells of the top
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gives the top 36,410 cells and its final layout holds 62,935 (run
123). The difference is made by the layout steps. The table counts the cells
of run 123's final DEF with ``scripts/cell_classes.py`` (``make
cell-classes``), which sorts each cell by the LEF class and pins of its master
and then by the name that the flow gives the cells it inserts. Taps, fill and
the eight partitions are counted apart, as sign-off does.

========================= ====== ======== =====================================
class                     cells  um2      made by
========================= ====== ======== =====================================
scan flops                10,303 3,795.5  every register, swapped after the
                                          floorplan
clock gates               111    29.1     the RTL's ``tlb_clock_gate``
clock tree buffers        1,475  427.2    the tree builder, and the trunk and
                                          H-tree placed by script
clock delay cells         47     3.4      delay matching of gates, trees and
                                          partition clock pins
hold buffers              4,137  338.1    hold repair
repair buffers            18,212 1,674.1  repair of slew, load, fanout and
                                          setup
wire length repeaters     12     1.3      repair of wire length
port buffers              423    31.4     buffering of the ports
tie cells                 1      0.0      synthesis
logic from synthesis      22,310 2,259.6  synthesis
logic rebuilt by repair   5,904  624.2    setup repair
total                     62,935 9,184.1
taps and end caps         8,479  247.2    tap insertion, not counted above
========================= ====== ======== =====================================

No other sequential cell and no cell outside these rules was found. The
buffers added by the layout steps come to 24,306 cells, 39% of the total. Of
the 25,995 other cells of synthesis, 22,310 remain. Repair removed or rebuilt
the rest, and the cones that setup repair rebuilt hold 5,904 cells. The flow
adds no repeaters of its own to the spine buses, so their buffers are among
the repair buffers, 16,171 of which stand in the spine.

Pipeline
--------

A lookup accepted in cycle 0 and granted its bank in cycle 1 passes eight
registers on its way to a load-store response port and nine on its way to the
fetch port. Edge n is the rising edge that starts cycle n.

==== ===== ============================== =============================================
edge stage where                          work
==== ===== ============================== =============================================
1    IN    top centre (fetch: west end)   ingress register
2    DS    top centre                     bank decode, arbitration, large-page compare,
                                          context attach
3    ST    station of the pair            operation register of each bank, drives the
                                          partition ports
4    P0    partition                      SRAM address and control, operation registers,
                                          snapshot of valid, LRU and way-enable bits
5    P1    partition                      SRAM read, 16 tag compares, parity, payload
                                          select
6    P2    partition                      hit, miss and error resolution, valid and LRU
                                          update, output register
7    SR    station                        return register
8    EG    top centre                     merge with the large-page result, response
                                          register
9    FR    top, west end (fetch only)     fetch return register
==== ===== ============================== =============================================

A load-store response is valid in cycle 8 and a fetch response in cycle 9. The
count is one ingress register, one dispatch register, two station registers
(out and back), three partition registers and one egress register, which gives
8, and the fetch return register adds one more. Both stay within the
specification's bound of 9. The partition sees an operation presented in
cycle n and returns its result in cycle n + 3.

The ninth cycle was kept in reserve to be spent once, and it went to the
fetch return register, because the fetch response path did not fit (see
`Timing budgets`_). No cycle is left for any other path (see `Longest
paths`_).

Latency does not depend on the bank, so the responses of one port come back in
request order and do not collide at EG. The partition has no stall, because
the top schedules all bank slots. At DS a 4 KB fill takes its bank ahead of
any lookup, and no lookup is granted a bank in the write slot of its fill
(see `Fills`_). When two or three ports want one bank in one cycle, one is
granted by round-robin and the others wait in their ingress. Three lookups to
distinct banks are all granted. A lookup that passes DS at edge D has its
response in cycle D + 6 at a load-store port and D + 7 at the fetch port, so
every cycle that it waits for its bank adds one cycle to its latency.

Ingress buffers
~~~~~~~~~~~~~~~

Each ingress is a ring of entries with a one-hot write select, a one-hot read
select and a phase bit per entry on each side. A push toggles the write phase
of its entry and a pop the read phase, so an entry holds a lookup while its
two phases differ. An entry loads whenever the ready is high and the write
select points at it, and the ready's next state counts a push in every cycle
in which the ready is high. ``P_req_valid`` therefore reaches only the write
select and the write phases.

At the fetch port the push side is held at the west end beside the pins and
the pop side stands beside the arbitration at the centre. The entries are
placed freely, because held at the west end their outputs would cross the
whole spine to the head select. A pop changes only the read select and
read phases, and the ready reads those flops, so it sees each pop one cycle
late and no path runs from the arbitration back to the pins in one cycle.
With two entries the port would then take two lookups in three cycles, so the
fetch ingress has three. The head is still read from the entry that took the
lookup, so the split adds no cycle to the latency.

The spine carries the three port streams, one maintenance stream (fills and
sweeps), the grants and the context. Each station picks the operation of each
of its two banks from these streams, so the spine does not carry eight
separate bank operations.

Fills
~~~~~

A 4 KB fill is a read-modify-write of one SRAM. Its read takes the bank slot
at ST like a lookup. At P1 the bank finds a duplicate entry or picks the
victim and captures the 128 bits of the partner way, and at P2 it writes the
victim's SRAM with the merged 256 bits. For a fill presented in cycle n the
write is at the end of cycle n + 2, and the scoreboard presents nothing else
to that bank in cycle n + 2. Because the fill rewrites both ways of the SRAM
word, a second fill one slot behind would write back the partner way as it
read it before the first write. One fill per bank is therefore in flight, and
fills to one bank are three slots apart. Valid and pseudo-LRU updates at P2
are made bit by bit on the live flops and not by writing back a vector taken
at P0.

The fill's P1 path is the longest in the partition (about 820 ps, an
estimate). If it does not fit, the write moves one slot later and the
scoreboard reserves cycle n + 3 instead. The lookup latency does not change,
but the outcome of the lookups two and three slots behind the fill does
(Fleabane-TLB interface, section Meeting on one resource). The partition
routes at SS with positive setup slack on the abstract SRAM model (see
`Longest paths`_), so the RTL writes at n + 2.

The walker port takes at most one fill in two cycles, because
``wk_fill_ready`` is low from the cycle after each handshake until the fill
leaves its one-entry buffer.

An operation compares against tags, valid bits and way enables that were all
taken at its P0 edge, and its P2 update is seen by all operations with a later
P0. A lookup one slot behind a fill therefore misses consistently instead of
matching an old tag with a new valid bit. The outcome for each slot offset is
listed in Fleabane-TLB interface, section Meeting on one resource.

The victim is chosen among enabled ways only, in this order: a valid way
holding the same tag, the lowest invalid way, the pseudo-LRU way with the tree
masked by the enables. The pseudo-LRU flops are reset, so the choice is known
from the first fill. With no way enabled the fill is not installed but still
completes as filled. A fill of a guest-physical walk made with EPT off has no
root slot to tag its entry with, so fill ordering installs it nowhere and
completes it as filled without a bank slot. That walk was the only legal way for a fill
to meet its own tag in a valid way, so we know of no input that reaches the
first choice any more (run 313); it stays as a guard. Large-page fills are compared against the 16 entries and
overwrite a match, so the array holds no tag twice.

An entry with bad parity in its tag or payload does not match, and the next
operation that reads its set clears it at P2. An operation one slot behind a
fill took its snapshot before the fill's write, so its P2 clears are masked
with the fill's victim way, whose valid bit the fill set in the previous
cycle, when the set is the same. The partner way that the fill rewrites with
its own content is not masked. Without the mask a double match or a parity clear of the old entry
removes the new one.

Lookups
~~~~~~~

A lookup matches the entries that the current context may use (Fleabane-TLB
interface, section Lookups). Two entries can legally match one lookup. In a
bank this happens with a non-global entry and a global one filled under
another PCID, and in the large-page array with a 2 MB and a 1 GB entry that
cover one address. The result is resolved as follows:

- A single match in the large-page array is a hit, whatever the bank holds.
- Otherwise a single match in the bank is a hit.
- Several matches in one structure count as a miss there, and all of the
  matching entries are cleared. The walk that follows installs one entry.

The bank resolves its matches at P2 and clears them with the same valid
update. The large-page array resolves at DS, and EG merges the two results.

Walks and completions
~~~~~~~~~~~~~~~~~~~~~

A miss merges into an outstanding walk of the same 4 KB page number, type and
context that is not stale, and the response names that walk (status 1).
Otherwise the miss allocates a free walk ID, or reports status 2 when all 16
are in use, and the requester retries. Misses from several ports in one cycle
to one page share one new walk. Walk requests leave in allocation order.

The walk table records which ports were given each walk ID. When the fill
returns, each of those ports gets one completion on its ``cpl_`` channel, with
status filled, fault or retry and the translation. A fault or a stale walk
installs nothing, and the requester learns of it from the completion instead
of retrying blindly.

A walk ID stays in use until its completion, so that no new walk takes the ID
while a port still waits for the old one. The walk stays matchable for merging
until its completion, and the completion is sent only after all lookups that
passed DS before the fill became visible have their responses. For a 4 KB fill
this includes the lookup one slot behind it, which still misses. This keeps
lookups in flight from starting a second walk for the page.

The fill ordering issues each fill in the cycle X in which it leaves its
buffer, and decides its outcome then. A bank fill (Fleabane-TLB interface,
section Walks and completions) passes DS at edge X + 1, and every other fill
or fault is decided without waiting for a bank slot. A fill taken in cycle h
leaves its buffer in cycle h + 1, or in cycle h + 2 when it is a bank fill and
the previous bank fill to the same bank was issued in cycle h - 1. The outcome enters an eight-stage delay line, and the walk stays
matchable while it is there. The lookups resolved at SR up to
cycle X + 8 can therefore still merge into the walk, and the completion is
sent in cycle X + 9 at the load-store ports and X + 10 at the fetch port. That
is at most 11 and 12 cycles after the fill handshake, against the 16 allowed.

For a 4 KB fill written at n + 2, the last lookup that misses it is the lookup
one slot behind (DS at edge X + 2), whose response comes one cycle before the
completion on each port. The lookup two slots behind is not issued. For a fill
without a bank slot, a lookup that passes DS as late as edge X + 3 still
merges, and its response comes in the same cycle as the completion. With the
write one slot later, the lookup two slots behind would miss and merge in the
same way, so the delay line covers both write timings. For example, a fill
taken in cycle 0 and issued at DS on edge 2 writes at edge 6, the lookup one
slot behind has its response in cycle 9 (10 at fetch), and the completion goes
out in cycle 10 (11 at fetch).

The fetch responses and completions pass the return register together, so
the fetch port sees them in the same order as a load-store port, one cycle
later. The order between the fetch port and the load-store ports is shifted
by that cycle (Fleabane-TLB interface, section Walks and completions).

The completion status is taken in cycle X from the walk's stale mark and the
fill status, and it travels down the delay line with the translation. Every
copy of a completion therefore carries the same status, the fetch copy
included. A command presented in cycle c marks every walk stale from cycle
c + 1. A fill issued in cycle c or earlier keeps its outcome, so an entry is
installed and completes as filled even when its completion leaves after the
presentation or after ``cmd_ack``, and the command's sweeps see its write (see
`Commands`_). A fill issued later completes with retry.

Fault removal
~~~~~~~~~~~~~

From release 1.1, a fault of a linear walk removes the translations of the
faulting page, as a page fault does in an x86 core (Intel SDM Vol. 3A, section
4.10.4.1). Release 1.0 installed nothing for a fault and kept every entry of
the page that was already stored, such as a 2 MB entry installed by another
walk of the same region while the faulting walk was outstanding.

The removal leaves from the first stage of the completion delay line, in
cycle X + 1 for a fault issued in cycle X. The fill buffer cannot be reloaded
before cycle X + 2, so it still names the walk, and the walk's table entry
gives the set, through the same select as a fill of the walk. In cycle X the
fill ordering tells the dispatch stage that a removal follows, and the
dispatch stage marks every bank as in a fill's write slot for cycle X + 1, so
that no lookup and no fill is issued in that cycle. In cycle X + 1 it sends
every bank a VPID sweep of the set on the maintenance stream. The partition's
own VPID sweep clears every linear and combined entry of the VPID in the set,
so the partition is unchanged. In cycle X + 1 the large-page array also
clears every linear and combined entry, and the clear takes effect at edge
X + 2. Lookups granted from cycle X + 4 see the sets without the entries, and
large-page lookups from cycle X + 2, so every lookup accepted from cycle
X + 3 misses on them, six cycles before the completion.

We remove more than the page because the ECO on the routed top stays small
and out of the critical paths that way. Removing the page alone needs the
walk's address bits 47:21 through a 16-way select of the walk table and a
16 by 43-bit compare in the large-page array, and a bank slot for the one
bank. Run 301 tried that and three smaller forms on the routed top of release
1.0. The exact removal added 1,388 cells and changed 3,669 nets, and the
router could not route them in the spine. With the compares cut to the VPID
and to each entry's type, the patch routed, but a removal in one bank's slot
changed the grant logic, whose new copy missed setup by 277 to 509 ps after
repair. Holding every bank for one cycle uses the write-slot marks that the
grant logic already reads, so the patch changes only register inputs, adds
98 cells, and met setup after repair. A fault is a rare event, so the extra
misses and the lost cycle of lookups cost little: at most the 16 ways of one
set in each bank for one VPID, and the 16 large-page entries.

No fill and no command sweep can meet the removal. A fill leaves the buffer
two cycles after the one before it at the earliest, so none leaves in cycle
X + 1, and the last one before the fault, issued in cycle X - 2 at the latest,
has its write slot behind it. A command presented in cycle c makes every
walk allocated before its ``cmd_ack`` stale from cycle c + 1, and its first
sweep comes no earlier than cycle c + 2. The
VPID is the current one, since every command marks the outstanding walks
stale, so a walk that faults without going stale was allocated under the
current context. The fault's status, its completion cycles and the
command length are unchanged.

The removal relies on the fill write at the end of cycle n + 2 (see
`Fills`_). With the write moved to n + 3, a fill issued in cycle X - 2 would
hold the bank in cycle X + 1 and write after the removal reads the set, so
the removal would move to cycle X + 2 and the guarantee to lookups accepted
from cycle X + 4.

A page fault that the core raises on a hit, such as a store to a read-only
translation, is not seen by the block, since the walker is not asked. The
core removes such entries with INVVPID of type individual address. We leave
it so, because the interface has no port for it.

Commands
--------

One command is processed at a time. A command at the head of the channel stops
new lookups and fills at once, so ``P_req_ready`` and ``wk_fill_ready`` are
low from the cycle after it is presented to the cycle of its ``cmd_ack``. Lookups accepted up to the cycle of presentation are answered
with the old context and the old entries.

The sequencer then works in this order:

1. It waits until the lookups already accepted have passed DS. Each bank
   handles its slots in order, so the command's operations can follow directly
   behind them.
2. It waits until the SRAM write and valid update of all fills already issued
   are done, at most three cycles, so that its sweeps see those fills. A
   way-disable clear waits in the same way.
3. For an invalidation or a recycled root slot, it issues 64 sweep operations
   to all banks together, one set per cycle, and clears the matching
   large-page entries in one cycle.
4. It raises ``cmd_ack`` once the last valid bit is cleared.

All walks allocated before the acknowledge are stale from the cycle after the
presentation, including those allocated later by lookups ordered ahead of the
command. Their fills issued from then on install nothing and complete with
status retry, and no miss merges into them. The command does not wait for
walks to finish, because fills are refused until its acknowledge. A fill that
was taken from the walker but not yet issued is covered too, because the stale
check is made at issue.

The individual-address scope clears the entry of the address and, because a
guest page larger than 4 KB can be split into 4 KB entries held in any bank
and set, also sweeps all 64 sets for splintered entries of the VPID whose
VA[47:30] matches. The large-page array uses the same rule. This removes more
than asked, which the architecture allows.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - command
     - sweep rule (``op_rule``)
     - bank operations
   * - INVVPID individual address
     - ``SWEEP_ADDRESS``
     - 64
   * - INVVPID single context
     - ``SWEEP_VPID``
     - 64
   * - INVVPID single context, globals kept
     - ``SWEEP_VPID_LOCAL``
     - 64
   * - INVVPID all contexts
     - ``SWEEP_ALL_GUESTS``
     - 64
   * - INVEPT single context
     - ``SWEEP_SLOT``
     - 64, or none if no slot holds the EPTP
   * - INVEPT all contexts
     - ``SWEEP_ALL_SLOTS``
     - 64
   * - VM entry recycling a root slot
     - ``SWEEP_SLOT``
     - 64
   * - VM entry, VM exit, PCID switch
     - none
     - none
   * - configuration
     - none
     - one way-enable clear on the ``cfg_`` ports

Context switches
~~~~~~~~~~~~~~~~

VM entry loads VPID, PCID and EPT enable and, with EPT on, the slot of its
EPTP. It takes two beats, and the first is marked as such. VM exit carries the
host PCID and loads VPID 0 with EPT off. A PCID switch loads the PCID alone.
It is needed because software can load CR3 without a VM exit, and without it
lookups would go on hitting the previous process's translations. The
current-context registers change at the acknowledge, and DS attaches the
context to each lookup, so the lookups accepted before the switch use the old
context.

A VM entry whose EPTP holds no slot takes the lowest free slot, or recycles
the least recently used slot after sweeping its combined and guest-physical
entries. INVEPT frees no slot.

Configuration
~~~~~~~~~~~~~

A configuration that disables ways clears their valid bits in all 64 sets of
all banks in one cycle (``cfg_valid``), after the fill wait of step 2 and
before its acknowledge. From then on no lookup hits a disabled way and no fill
takes one.

Configuration bit 16 turns the large-page array off. The
sequencer keeps the bit in its command word, and the array loads it into its
own register (``u_large_page.u_off.off``) in the cycle after the sequencer
sends the way enables to the spine, that is from the spine's registered
``spine_cfg_valid``, so together with the stations. While the bit is set the
array's valid bits, pending clears, pseudo-LRU bits, touched ways and fill
touch flag are cleared in every cycle, as by their reset. Reset clears the
bit, and the register is on a scan chain like every other. Its input is
also cleared while ``scan_en`` is high, which shift does not see, since the
chain then loads the register. An array held so holds no entry, so no lookup
hits it and a 2 MB or 1 GB fill leaves nothing in it, and its completion is
decided as before (filled). The three lookup touch flags keep the plain reset,
since no lookup can hit an empty array. If the sequencer sends the way enables in cycle d, the last cycle of its
drain, the bit is loaded at the end of cycle d + 1 and the array is empty from
cycle d + 3, while the acknowledge comes in cycle d + 5 at the earliest. Clearing the bit releases the array as it was after
reset: empty, with the tree at zero.

The bit is a defeature: it works around a fault in the array in the field at
the cost of large-page hits. Every lookup of a 2 MB or 1 GB page then misses
and walks, since the walker's large fill completes as filled but is not kept.
A walker that returns such translations as 4 KB entries while the bit is set
keeps them in the banks; that choice is the core's. Release 2.1 added it to
release 2.0 as a metal-only change on spare cells; from release 2.2 it is
laid out from the RTL.

Command length
~~~~~~~~~~~~~~

The bound is 80 cycles from presentation (cycle 0) to ``cmd_ack``, for a VM
entry from its first beat. For a sweeping command we count edges as follows.

1. The beat is taken at edge 1. The second beat of a VM entry is taken at edge
   2 when the sender presents it in the next cycle.
2. The sequencer spends one cycle on decode and the EPT-root lookup, so the
   first sweep can go through DS at edge 3 at the earliest, or edge 4 for a VM
   entry.
3. The lookups accepted up to cycle 0 have passed DS by edge D, so the first
   sweep can follow at edge D + 1.
4. A fill issued through DS at edge e holds the first sweep until edge e + 3.
   The last fill that installs was issued in cycle 0 and passes DS at edge
   1, which gives edge 4. A fill issued from cycle 1 on is stale and takes
   no bank slot.
   A fault issued in cycle 0 sends its removal through DS at edge 2, and
   its write-slot marks clear at edge 3, and a fault issued later is stale
   and removes nothing (see `Fault removal`_).
5. The first sweep goes through DS at edge F, the largest of these.
6. The 64 sweeps go through DS at edges F to F + 63.
7. The last valid clear is made at P2, four edges later, at F + 67. The
   sequencer counts the pipeline depth and registers ``cmd_ack`` at that same
   edge, so the acknowledge is high in cycle F + 67 with the clear already
   done.

In the worst case the load-store ingresses hold two lookups each and the
fetch ingress three in cycle 1, all seven for one bank. For that the bank
must be busy in cycle 0, or one of them would have left then, and the fill
that makes it busy was taken in cycle -1 and passes DS at edge 1. No second
fill is taken in cycle 0, because the walker port is not ready in the cycle
after a handshake. The fill goes ahead of the lookups and blocks slot 3 for
its write, so the lookups pass DS at edges 2 and 4 to 9, D = 9 and F = 10.
A fill issued in cycle -2 with a fault issued in cycle 0 gives the same D:
the fill's write slot keeps the lookups in cycle 0, the removal takes every
bank in cycle 1, and the seven lookups pass DS at edges 3 to 9.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - command
     - F, idle
     - ``cmd_ack``, idle
     - F, worst case
     - ``cmd_ack``, worst case
   * - INVVPID (any scope), INVEPT (either scope)
     - 3
     - 70
     - 10
     - 77
   * - VM entry recycling a root slot
     - 4
     - 71
     - 10
     - 77

With one lookup and one fill in flight the first sweep waits for the fill
until edge 4, and the acknowledge comes in cycle 71. If the fill's write moves
one slot later, that wait grows to four edges and the case takes 72 cycles,
while the worst case stays at 77 because the blocked slot moves from 3 to 4.
The worst case leaves three cycles to the bound.

Commands without sweeps (VM entry without recycling, VM exit, PCID switch,
configuration, INVEPT of an EPTP that holds no slot, and the undefined
opcodes) wait for the same
drain and fill wait until cycle Y, in which a configuration also sends
its way-disable clear. The sequencer then counts three cycles for the clear
to reach the partitions, and also waits until the tag delay lines of the
egress are empty, so ``cmd_ack`` is high in cycle Y + 5 or in cycle D + 7,
whichever is later. Cycle D + 7 is the one in which the fetch response of the
last lookup ordered ahead leaves the return register, so that response can
come in the same cycle as ``cmd_ack`` but never later, and every load-store
response ahead comes before it. Idle, Y is 2 (3 for a VM entry) and the
acknowledge comes in cycle 7 (8). In the worst case above it comes in cycle
16.

Reset
-----

``rst_n`` is the reset of the core's clock domain, so the load-store unit,
fetch, the walker and the command sender are reset with the block. It is
registered at the top centre, passed through the stations and registered once
more in each partition, three registers in all. The ready flops also take the
raw ``rst_n`` at their inputs, as do the valid flops of the responses and
completions, those of the fetch return register included. All readies are
therefore low, and no response or completion is valid, from the cycle after
the edge that first samples ``rst_n`` low. A handshake at that edge counts on
neither side.

The minimum assertion is 16 cycles. Reset reaches all partition registers
within three cycles and clears the valid bit of each stage on the way, so the
block is fully reset well inside that length. Until all stages have left
reset, the readies and ``cmd_ack`` are low and no response, completion or walk
request is valid. Reset leaves the host context, all ways enabled, the
large-page array on, all entries invalid, and all walk IDs and root slots
free.

Reset of the walker with the block is what keeps the walk IDs consistent. A
fill for a walk issued before reset would otherwise install a translation of
the old guest under a new walk of the same ID. A lone second beat of a VM
entry after reset is refused without an acknowledge, because the first beat is
marked.

Floorplan
---------

Partition
~~~~~~~~~

The partition outline is set so that standard cells, taps and SRAMs fill 62%
of its core. The SRAM size is taken from the kit's LEF, and the cell area is
an estimate until the first synthesis.

===================================== ==================================
item                                  area
===================================== ==================================
one SRAM, 33.25 x 46.8 um             1,556 um2
eight SRAMs                           12,448 um2
standard cells and taps (estimate)    28,000 cells x 0.15 um2 = 4,200 um2
core at 62%                           (12,448 + 4,200) / 0.62 = 26,850 um2
chosen outline, 216 x 125 um          27,000 um2 (61.7%)
===================================== ==================================

The SRAMs also fix the shape. They stand in two rows of four, unrotated. In
each row they form two facing pairs (MY then R0), so the pin edges of four
SRAMs face each of two logic channels of about 37 um that run the height of
both rows. Each channel holds the compare and select logic of the eight ways
beside it. A strip of about 25 um along the port edge holds the operation and
output registers and the valid and LRU state.

- The width is 4 x 33.25 + 2 x 37 = 207 um, which leaves 9 um of 216 for halos
  at the ends and between the pairs.
- The height is 2 x 46.8 + 25 = 118.6 um, which leaves 6.4 um of 125 for halos
  between and above the rows.

When the first synthesis gives the real cell area A (um2, taps included), we
keep the height and set the width to (12,448 + A) / (0.62 x 125) um, but no
less than the 207 um that the SRAMs and channels need. The estimate gives
214.8 um, which is rounded up to 216 um, and any change goes into the two
logic channels. The outline is kept on the top's track grid so that mirrored
copies keep their pins on track.

The port edge is the south edge of the partition in its own coordinates. All
signal pins are on M5 within the middle 150 um, with ``clk`` at the centre.
The partition has 230 pins (``op_`` 140, ``cfg_`` 17, ``rsp_`` 66, clock,
reset and scan 7), against about 3,100 M5 tracks in 150 um. Partitions route
M1 to M6.

Top
~~~

Four partition pairs stand on an east-west spine. North partitions are placed
R0 and south partitions MX, so all port edges face the spine.

- The width is 4 x 216 + 3 x 12 + 2 x 8 = 916 um, for four partitions, three
  channels of 12 um and margins of 8 um at the ends.
- The height is 2 x 125 + 45 + 2 x 5 = 305 um, for two partitions, the 45 um
  spine and margins of 5 um at the long edges.

The outline is 916 x 305 um, 3.0 to 1. Columns start at x = 8, 236, 464 and
692 um, the south row spans y = 5 to 130 um, the spine 130 to 175 um and the
north row 175 to 300 um. The centre channel runs from x = 452 to 464 um, so
the centre logic sits in the spine around x = 458 um. The top's cells (about
5,100 um2 at 0.15 um2 each, an estimate) take a small part of the spine's
40,500 um2, so the outline is set by the partitions and not by the top logic.

Each pair's station sits in the spine between its two partitions, in front of
their pins. The placement script puts every station register before global
placement into the spine rows next to the partition whose pin it drives or
samples, at the x of that pin, and holds it there while the rest is placed.
Registers that serve both partitions of a pair (reset stage, configuration
valid and way enables) stand in the middle rows at the mean x of their pins.
The top's side of each crossing is then a short wire, and the long leg is the
register-to-register path from DS or to EG. The layout steps also hold every
partition input to its input budget by a path delay counted from the
partition's clock pin plus the clock-port latency, because the partition's
timing view allows more wherever the path behind a pin is short. The top routes M7, and its signals cross the partitions only on
M7, which runs north-south, so all east-west traffic stays in the spine. Long
spine buses are routed on M6 with repeaters, since M4 is about 1.4 times
slower. The wire delay on M6 is derived in `Longest paths`_. Tap cells are
placed separately in the channels and the spine, because rows under 14 um
beside a macro get none from the stock tap script.

The pin sides are given in Fleabane-TLB integration notes, section Pins.

Spare cells
-----------

From release 2.0 both levels carry clusters of spare gates and flops, so that
a fault found after the base masks are made can be fixed in the metal and via
layers alone. A cluster is placed wherever such a fix is likely, and each
cluster holds the gates of a change the size of release 1.1's fault removal.

Units
~~~~~

The spare step finds each unit by the names of its registers. A unit's cells
are those registers and the logic gates of their fan-in cones, back to other
registers, macros, partitions and ports. Buffers along the way are passed
through and not counted, since repair places them along the long wires.

============ ======================== ==========================================
level        unit                     registers
============ ======================== ==========================================
top          invalidation sequencer   ``u_inval_seq.*``
top          fill ordering            ``u_fill_order.*``
top          EPT-root table           ``u_ept_root.*``
top          large-page array         ``u_large_page.*``
top          crossbar arbitration     ``u_dispatch.`` grants, exact-bank marks
                                      and fill write slots
top          spine stations           ``u_station_0`` to ``u_station_3``
partition    operation decode         ``u_ctrl.p0_`` valid, kind, set and rule,
                                      ``u_ctrl.p1_`` valid, kind and set
partition    hit and miss resolution  ``u_ctrl.p1_`` ways, clear and selected,
                                      ``u_ctrl.rsp_hit``
partition    valid and LRU update     ``u_state.*``
partition    output register          ``u_ctrl.rsp_*``
============ ======================== ==========================================

Cluster mix
~~~~~~~~~~~

Release 1.1's fault removal brought 98 logic cells beside the spine centre
(run 302). At least 50 of them were AND-OR and OR-AND cells of three to eight
inputs, and only an AO22 takes such a cell alone, so the change maps onto at
least 140 two-input gates, inverters and AND-OR-inverts. A cluster holds 144
gates, and six flops for a change that needs new state:

=================== ===== =========================================
cell                count use
=================== ===== =========================================
INVx1               24    inverters, select and flop output inversion
NAND2x1             20    NAND
NOR2x1              20    NOR, synchronous reset of a new flop
AOI21x1             16    AND-OR-invert
AOI22x1             16    AND-OR-invert
XOR2x1              8     compares and parity
AO22x1              16    2:1 multiplexers (with an inverter on the
                          select), since the library has none, and
                          load enables
BUFx2               12    buffers, hold padding
BUFx4               12    stronger buffers for the longer wires
DFFHQNx1            6     flops
TIELOx1             21    tie cells, at most 16 inputs each
=================== ===== =========================================

A cluster is 171 cells and 17.0 um2. The cells are RVT. A new flop takes
up to five cells of a cluster, since DFFHQNx1 has an inverted output and
neither reset nor enable: the flop, an inverter on its output, a NOR2 for
the synchronous reset, and an AO22 with an inverter for a load enable.

- Every input, the flops' data included, is tied low through the cluster's
  own tie cells, and every output is left open. The flops' clock pins are
  not tied.
- The gates and tie cells are dont_touch, so that repair neither removes nor
  resizes them.
- The flops are ungated sinks of the clock tree, balanced by the tree builder
  with the other flops of their branch. They are not dont_touch, because the
  tree builder cannot take a dont_touch sink. In the partition they are
  sinks of its one tree. At the top they join the branch that is nearest in
  x, the centre branch for clusters beside the centre units and a station
  tree for clusters beside a station, so that they share their clock with
  the units that they serve. The clock table and the skew targets count
  them like every other flop.
- The flops are added after the scan chains are stitched and are not scan
  flops, so they stay out of every chain. Their data is tied, so they launch
  nothing and capture a constant. A spare flop that a fix uses stays out of
  the chains, and scan does not test it.

Distance
~~~~~~~~

A spare is useful only if the wires to it cost less than the path's slack.
We measured the stage delay of two-pin nets in the routed layouts of release
1.0 at SS, from the driver's latest input to its load, against the Manhattan
distance between the two pins (``scripts/wire_delay.tcl``, run 304). Under
10 um a stage takes 30 ps (median). Beyond that, an x1 gate (INVx1, NAND2x1,
NOR2x1, AOI21x1) adds 1.2 to 2.1 ps per um, 1.5 ps per um typically, and a
BUFx2 or BUFx4 adds 0.5 to 0.7 ps per um. Few logic nets run beyond 20 um,
so the gates' slopes rest mostly on short nets.

A spare cut into a net adds two legs: from the old driver out to the cluster
and from the spare back to the load. The old driver cannot be resized in a
metal change, so the outbound leg costs up to 1.5 ps per um. The return leg
can go through a spare BUFx4. We allow each leg to cost at most 90 ps at SS,
a tenth of the cycle, which gives 60 um at 1.5 ps per um. Every cell of every
unit must therefore have a whole cluster within 60 um, measured from the cell
to the farthest spare of the nearest cluster. A fix at that limit costs
about 90 + 30 + 33 + 43 = 196 ps (outbound leg, the spare, the return leg
and the BUFx4), so it suits paths with that much slack at SS. A path with
less slack takes a nearer cluster, or cannot be fixed in metal. This is so
for the partition's P1 stage, whose way match and victim choice have about
10 ps of slack: a fault there is fixed at P2 by masking the registered ways,
with any qualifier in a spare flop.

The spare step centres the clusters within 50 um of every unit cell, which
leaves 10 um for the cluster's own spread after legalization. The floorplan
check holds every unit cell to the 60 um after legalization.

Placement and count
~~~~~~~~~~~~~~~~~~~

The spare step runs after global placement and scan stitching at each level.
It covers the unit cells greedily from the west. The first uncovered cell
opens a cluster at a unit cell within 25 um of it, the one nearest the mean
of the uncovered cells within 50 um, so that the cluster stands on placed
logic and not on a macro, and the first cell is covered. The cells of the
cluster start in rows around that point and are legalized with the rest.

=========== ======== ======= ============== ===================================
level       clusters cells   area           figure from
=========== ======== ======= ============== ===================================
partition   5        855     85 um2         run 307, placement
top         21       3,591   357 um2        run 307, placement
=========== ======== ======= ============== ===================================

The partition's spares take 0.3% of its core, which is 62.3% used at
placement against the 62% target (the floorplan check allows 60% to 64%).
The spares are cells that serve no function until a fix uses them. They are
kept because the next release is made on this base in the metal layers.

Fixes
~~~~~

A fix in the partition changes the partition, and with it all eight
instances, mirrored ones included, since every instance is the same layout.
A fault in one instance alone cannot be fixed inside the partition. After a
partition fix its timing views are written again and flat timing is run in
all eight contexts.

A metal-only fix adds, removes, resizes and moves no cell. It can run no hold
repair, so a new short path is padded with spare buffers, and a new driver of
a partition input is held at FF to the partition's 20 ps minimum input budget
that way. The sign-off configuration of the fix holds its layout to this
base by the ``[frozen]`` table with ``base_layers``.

Release 2.1 on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 added the large-page off bit to release 2.0's routed top in the
metal and via layers alone, with ten spares and 45 nets routed again (run
312). Its patches, stage and sign-off configuration stay in ``eco/``,
``flow/fleabane_tlb_eco/`` and ``signoff/fleabane_tlb_eco.toml`` and run at
commit 3347701. From release 2.2 both levels are laid out from RTL that holds
the bit, so the bit's register is an ordinary scan flop and every spare of
both levels is free.

Clock
-----

The top owns the whole distribution. The root at ``clk`` on the north edge
drives a trunk down the centre channel to the spine centre, about 150 um. From
there an H-tree in the spine gives equal wire and the same stages to the four
station taps: 218 um to the middle of each half and 109 um on to a station.
Repeaters split every piece of the trunk and the H-tree into equal lengths of
at most 55 um, so that cells rather than wires set the delay and the branches
stay balanced from SS to FF. The trunk and the H-tree are built from SLVT
buffers, because at SS an RVT stage over the spine costs twice as much.

Each station tap drives the clock ports of its two partitions and the
station's own registers, which stand in front of those ports. Every other
register and clock gate of the top hangs on a separate centre branch, so that
paths between the centre units share their clock down to its leaf level and
lose little to the 5% derate, although the placer spreads some units along the
spine. The leaf trees are built below the hand-placed buffers, the trees
behind the clock gates first. The tree builder leaves the clock gates at
different depths, so delay cells ahead of each early gate bring its registers
to the mean arrival of their leaf tree. Delay cells ahead of each leaf root
then bring its registers' mean arrival to that of the partitions' registers,
which is the partition pin arrival plus the clock-port latency below. This
delay-matches the centre branch to the stations.

The stations' operation registers are clocked two delay cells (about 34 ps at
SS) after their leaf tree's mean. At FF a station register's clock-to-output
is below the partition's 20 ps minimum input budget, and the later clock keeps
the shortest path into the partition above it; one cell left 18.8 ps at FF
in one layout (run 122). The other station registers that face the
partitions, such as the way enables, keep their tree's mean, and the top's
ECO holds every partition input to the minimum budget at FF instead: it
gives each input that comes sooner a hold requirement at the budget, so that
hold repair pads the path (run 123).

The partition has one clock-port latency, the mean insertion from its clock
port to its flops, measured on the routed partition in flat timing. Its tree
is built from SLVT buffers, since the latency adds to the top's insertion.

================================== ====================================
figure                             value
================================== ====================================
clock-port latency of ``tlb_bank`` 181 ps at SS (110 ps at FF)
================================== ====================================

The partition's timing view gives a longer insertion (about 200 ps at SS, the
late registers), and the tree builder balances the clock pin by that, so the
top adds delay cells at each partition's clock pin until the pin's arrival
plus the latency above meets the top's mean. Station registers and partition
registers then share one mean arrival in all eight instance contexts,
mirrored ones included. SRAM clock pins and flops sit at different
depths in each bank, so the partition tree balances them explicitly.

============================================ ========
target                                       limit
============================================ ========
insertion to any flop or SRAM clock pin      640 ps
skew across both levels                      120 ps
skew inside a partition                      60 ps
============================================ ========

Clock gates
gate the per-set state, the pipeline registers on their valid, and the
large-page, EPT-root and walk-table entries. The gates open with ``scan_en``
during shift.

Power
-----

Partitions carry M1 and M2 rails and M5 and M6 straps, with M5 straps over the
M4 supply pins of each SRAM and the partition supply pins on M6. The top
carries the same grid in the spine and channels. M7 straps, 32 pairs to each
partition column (0.544 um wide), cross every M6 strap and the partitions'
M6 supply pins and join them to an M8 and M9 mesh over the whole block, one via
level at a time. A stack straight from M6 to M8 or M9 would take the full
crossing on every layer between, wider than M6 and M7 may be drawn, and is
dropped where it meets a strap of the other net. M8 and M9 straps are 2 um
wide, the kit's widest, at its 1 um spacing for wide metal, so each net covers
a third of both layers and a bump's current spreads in both directions. The
straps take about 17% of the M7 tracks, of which the top's signals use about
3%.

The block is fed from the chip's bumps above it and not at its edges, so the
mesh ends at the core. Its supply pins are the pieces of M9 strap of each net
below the pads of the bumps (see `Bump pitch`_), and the top's IR check feeds
each net at those pins alone.

The IR-drop limit of 2% per rail is split between the levels, since their
drops add. The top's check ends at the partitions' M6 pins, where it draws
each partition's current, and the partition's check starts there, so the
block's drop is the sum of the two. Both checks run at the typical corner,
where the workload's power is found, so the shares are taken at 0.7 V:

============ ====== =========
level        share  drop
============ ====== =========
partition    0.5%   3.5 mV
top          1.5%   10.5 mV
total        2.0%   14 mV
============ ====== =========

Each SRAM counts 3 mW, so the SRAMs of one partition draw 24 mW (about 34 mA)
and those of the block 192 mW. This figure rests on an abstract model and is
an estimate. The strap pitch over the SRAMs is set from the first IR run,
since the partition's share is only about 3.5 mV.

Bump pitch
~~~~~~~~~~

We take the die to be mounted as a flip chip, so that the block's supply
comes down from the bumps above it, and derive the array that feeds it:

- The block draws 497.2 mW at the workload (Fleabane-TLB integration notes,
  section Power, an estimate), which is 710 mA in each of VDD and VSS at
  0.7 V.
- Its outline of 874.962 x 297.27 um covers A = 0.260 mm2, so it draws
  about 2.7 A/mm2.
- We allow each bump 100 mA, a usual electromigration allowance at 100 C. On
  a square array of pitch p with VDD and VSS alternating on a checkerboard
  that starts half a pitch from the block's south-west corner, whole bumps
  count. At 130 um, 7 columns and 2 rows fit, 7 bumps of each net, about
  101 mA a bump. Three rows, and so enough bumps, fit up to a pitch of about
  118 um.
- Solder (C4) bumps stand at pitches of about 130 to 200 um and copper-pillar
  bumps at about 100 um and up. Micro-bumps, at a few tens of microns, join
  stacked dies rather than a die to its package.

C4 bumps at 130 um are over the current allowance, and the drop is over the
top's share too. Fed at 130 um, with each bump's pad on the M9 straps of its
net under a 50 um square, the top's drop is 1.78% (run 313). Most of it is
not in the mesh between the bumps. Each partition's current rises from its
M6 pins into the M7 straps beside its middle, where the analysis draws it,
and the drop there is about 5 mV even under a bump.

We therefore take copper-pillar bumps at 100 um, with the nets alternating
on a checkerboard that starts half a pitch from the block's south-west
corner, a VDD bump at (50, 50) um. Nine columns and three rows fit, 14 bumps
of VDD and 13 of VSS, about 55 mA a bump. Each bump's pad lies on the chip's
Pad layer above M9 and reaches, through V9, only the M9 straps of its own net
under a 40 um square. Those pieces of strap are the block's supply pins in
its abstract (Fleabane-TLB integration notes, section Supplies). The chip
places the block unmirrored on its bump array with that offset. Fed there,
the top's drop is given in `Measured figures`_. These figures rest on the
SRAM power estimate.

Timing budgets
--------------

Top ports
~~~~~~~~~

The port delays of the top, counted from the mean clock arrival, are listed in
Fleabane-TLB integration notes, section Port timing. The push side of the
fetch ingress is held at the west end beside its pins because of its input
budget. Placed at the centre, a fetch input would take 495 ps outside, about
240 ps of wire to the centre and 105 ps to the skid load enable, and with
setup, uncertainty and derate about 913 ps against 900. Toward the west end
the wire moves to the IN-to-DS path, which is register to register, as is the
return of the pops to the ready (see `Ingress buffers`_).

Partition ports
~~~~~~~~~~~~~~~

Each partition port has a register on both sides, a station register at the
top and a partition register or SRAM pin inside. The station stands in front
of the pins, so the top's half of each crossing is short, and the budgets give
most of the cycle to the partition.

========= ====== ====== =============================================
direction max    min    inside the partition (900 ps - 27 ps - max)
========= ====== ====== =============================================
input     300 ps 20 ps  573 ps from pin to register setup
output    400 ps 0 ps   473 ps from clock pin to output pin
========= ====== ====== =============================================

Both are counted from the mean clock arrival of the partition. The minimum
input delay of 20 ps stands for the shortest clock-to-output of a station
register, and the partition closes hold against it. With a minimum output
delay of 0 ps the hold of the return register is left to the top, which checks
it in flat timing.

These are the first budgets. They are fixed after the first clock tree,
together with the clock-port latency, and one set then holds in all eight
contexts, because the latency puts station and partition registers on one mean
arrival.

Longest paths
~~~~~~~~~~~~~

These are planned estimates at SS with 27 ps uncertainty and 5% derate on data
and on the capture clock, against 900 ps. The SRAM read is 218 ps in the kit's
model, which is abstract and typical-only, so it is budgeted at 240 ps (10%
more) and any path that crosses an SRAM is an estimate until an SS model
exists.

The spine wire on M6 was first taken at 50 ps per 100 um. The single-cycle
fetch response path, planned with that rate at 800 ps over 458 um of spine,
came out at 947 ps after the clock tree (run 111). We charge the whole
difference to the wire, which gives about 82 ps per 100 um, and the paths
along the spine below are estimated at that rate.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - path
     - estimate
     - margin
     - measured
   * - fill at P1 (SRAM read, compare, victim choice, partner select across
       both channels)
     - 820 ps
     - 80 ps
     - partition routed with +8.9 ps setup slack (run 015)
   * - lookup at P1 (SRAM read, compare, payload select)
     - 710 ps
     - 190 ps
     - as above
   * - fetch IN at the west end to DS at the centre (458 um of spine, then
       decode, arbitration, large-page compare)
     - 850 ps
     - 50 ps
     - not measured apart
   * - DS register to the farthest station (350 um of spine)
     - 490 ps
     - 410 ps
     - not measured apart
   * - farthest station return to EG (350 um of spine)
     - 460 ps
     - 440 ps
     - not measured apart
   * - fetch EG at the centre to the return register at the west end (458 um
       of spine)
     - 500 ps
     - 400 ps
     - not measured apart
   * - fetch return register to the fetch pins (450 ps out)
     - none kept
     -
     - +20.7 ps slack after the clock tree, register not held (run 111)

If the fill path fails, the fill's write moves one slot later (see `Fills`_).

The fetch response path was planned at 800 ps in one cycle, from EG at the
centre to the pins with the 450 ps output budget. It failed after the clock
tree (-47.4 ps, run 111) and after routing (run 113), so the fetch responses
and completions pass a return register (``u_fetch_return``), which takes the
fetch latency to 9, within the bound. The spine wire then lies in the
register-to-register path from EG, and the output budget holds only the
return register and its run to the pins.

The placement holds the return register and the push side of the fetch
ingress in a region at the west end of the spine, beside the fetch pins. In
run 111 the register was not yet held. The placer spread it from x = 49 to
342 um, and the fetch outputs passed with +20.7 ps, which means they took
about 879 ps of the 900 with the output budget, 309 ps more than the 570 ps
first estimated. A first placement of that run held the register in a
40 um region and gave -33 ps, with an earlier walker buffer. These paths
depend on placement more than an estimate can show, so no estimate is kept
for the last one. Their figures after routing are given in the run records.
The top has not yet been routed with the register.

No latency cycle is left in reserve. One more stage on the lookup's P1 path
or on the fetch IN-to-DS path would take fetch to 10 cycles, past the bound.
If either path fails, what remains is in the layout: SLVT cells, of which the
partition uses 1.0% and the top 4.6% against the 35% allowed (run 115), the
placement of the path's cells, and repair. The IN-to-DS estimate keeps only
about 50 ps at the measured wire rate, and the P1 path rests on the
typical-only SRAM model. After routing, the worst path of the top runs from
the fetch ingress's read select through the large-page compare into the
fetch egress, and it fails by 129.4 ps with four hold cells on its endpoint
(run 113). That miss is open. No change of the pipeline that would keep fetch
at 9 cycles with a slower path has been designed.

Cells are RVT and LVT, and SLVT is used only on paths that need it, within
35% of cells.

Further targets
~~~~~~~~~~~~~~~

======================================= =============
target                                  limit
======================================= =============
SLVT cells                              35% at most
hold buffers                            7% of cell area at most
partition utilization                   62%
channels between partitions             12 um at most
======================================= =============

RTL freeze and outlines
-----------------------

The RTL is frozen from the commit that declares the freeze in the README.
Every later change to rtl/ names its reason in its commit message: a report,
a review finding or a failing test. The outlines at the freeze follow from
the 62% partition utilization above and from the synthesized netlists:

================ ======================= ======================================
level            outline                 figure at the freeze
================ ======================= ======================================
``tlb_bank``     205.632 x 120.96 um     core 62.7% used (cells, taps, SRAMs)
``fleabane_tlb`` 874.962 x 297.27 um     partitions, 12 um channels, 45 um spine
================ ======================= ======================================

The partition came out 10 um narrower than the planning estimate, since
synthesis gave 15,801 cells of about 0.19 um2 rather than 28,000 of 0.15 um2,
and the top follows from it.

Measured figures
----------------

These replace the planning values above. Each comes from the run named in
runs/.

- Cells: 15,801 per partition after synthesis and 21,254 routed (run 015),
  and 62,935 at the top routed, 5.0% of them SLVT (run 123), by class in
  `Placed cells of the top`_.
- Clock-port latency 181 ps at SS and 110 ps at FF, measured in flat timing
  on the routed partition; insertion at most 578 ps and skew 78.9 ps across
  both levels at SS, 45 ps inside a partition (run 123).
- Hold cells: 3.1% of the partition's cell area and 3.7% of the top's
  (run 123).
- The top's side of the partition crossings: inputs at most 258 ps against
  300 and outputs at most 166 ps against 400 at SS; the earliest input at FF
  comes 27.4 ps after the copy's mean clock, above the 20 ps minimum, since
  the top's ECO pads the inputs that came sooner (run 123).
- Static IR drop of the whole block at the top 1.10% (VDD) and 1.09% (VSS),
  of the partition alone 0.39% (runs 123 and 120).
- The path delays of Longest paths, the SRAM read and power still rest on the
  kit's abstract, typical-only SRAM model, so they stay estimates.
- The strap pitch over the SRAMs is unchanged since the first IR run of the
  partition (run 014).
- Release 1.1's ECO adds 309 cells and removes 30 on the routed top, which
  then holds 63,214 cells (5.4% SLVT), with setup +36.1 ps at SS and hold
  +12.3 ps at FF, and flat timing, budgets and clock table as above (run
  302).
- The layouts of release 2.0 (run 308), with spare cells: 21,755 cells in
  the partition (855 spares) and 63,338 at the top (3,591 spares, 5.7%
  SLVT); the partition's clock-port latency 182 to 186 ps at SS by instance;
  insertion at most 597 ps, skew 75.5 ps across both levels and 53.7 ps
  inside a partition at SS; inputs at most 266 ps and outputs 157 ps at SS,
  the earliest input at FF 25.7 ps after the copy's mean clock; hold cells
  3.1% at both levels.
- Release 2.1's change on that top (run 312): 10 spares used, 45 nets routed
  again, no cell added, removed, resized or moved; sign-off setup +34.3 ps
  at SS and hold +4.8 ps at FF, flat setup +15.1 ps and hold +9.8 ps, and
  clock table, budgets, IR drop and power as for release 2.0. Its IR figure,
  as every top figure before run 313, was fed at ideal points on the M9
  straps.
- The layouts of release 2.2 (run 313): 22,908 cells in the partition (855
  spares) and 68,607 at the top (3,420 spares, 7.6% SLVT); the partition's
  clock-port latency 189 to 194 ps at SS by instance; insertion at most 593
  ps, skew 112.0 ps across both levels and 45.9 ps inside a partition at
  SS; inputs at most 248 ps and outputs 173 ps at SS, the earliest input at
  FF 22.0 ps after the copy's mean clock; hold cells 3.0% of the partition's
  cell area and 6.6% of the top's; sign-off setup +17.4 and +5.6 ps at SS
  and hold +8.4 and +9.4 ps at FF for the partition and the top, flat setup
  +4.3 ps and hold +9.4 ps; static IR drop of the partition 0.25% and of the
  top 1.27% on both nets, fed at its pins under the 100 um bump array, and
  497.2 mW.

The ordering rules of commands, walks and fills are model-checked before the
RTL of ``tlb_inval_seq``, ``tlb_fill_order`` and ``tlb_bank_ctrl`` is trusted.
The rules above include the decisions that the models forced, and the models,
what they leave out and their counterexamples are described in Fleabane-TLB
protocol models.
