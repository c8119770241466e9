Fleabane-TLB interface
======================

Fleabane-TLB is the second-level translation cache of one core. It takes
lookups from two load-store ports and one fetch port, answers each with a
hit or a miss 8 cycles later (9 at the fetch port) when its bank is free,
sends misses to the page walker, installs the walker's fills and carries out
invalidation, context-switch and configuration commands. Everything here is
seen at the ports of ``fleabane_tlb`` (the top) and ``tlb_bank`` (the
partition, eight instances). Every port is synchronous to ``clk``, sampled on
its rising edge.

The encodings are given once in ``rtl/tlb_pkg.sv`` and repeated here as
numbers. Cycle numbers count rising edges: a transfer "in cycle n" is a
handshake seen at the edge that ends cycle n.

Top ports
---------

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ================================================
port                  dir   width  meaning
===================== ===== ====== ================================================
``clk``               in    1      core clock, 900 ps
``rst_n``             in    1      synchronous reset of the core's clock domain, low
``scan_en``           in    1      scan shift enable, 0 in functional mode
``scan_in``           in    20     scan chain inputs
``scan_out``          out   20     scan chain outputs, 0 in the RTL
===================== ===== ====== ================================================

Chains 0 to 3 are the top's own. Chains 4 + 2i and 5 + 2i run through
``u_bank_i``.

Lookup ports
~~~~~~~~~~~~

Each of ``ls0_``, ``ls1_`` and ``if_`` has the same three channels. ``P`` stands
for the prefix.

======================= ===== ====== ==============================================
port                    dir   width  meaning
======================= ===== ====== ==============================================
``P_req_valid``         in    1      lookup request
``P_req_ready``         out   1      request accepted when both are high
``P_req_addr``          in    52     guest-linear (bits 47:0, 51:48 ignored) or guest-physical address
``P_req_type``          in    1      0 linear, 1 guest-physical
``P_req_tag``           in    6      requester's tag, returned with the response
``P_rsp_valid``         out   1      response, cannot be stalled
``P_rsp_tag``           out   6      tag of the request
``P_rsp_status``        out   2      0 hit, 1 miss with a walk outstanding, 2 miss with no walk slot free
``P_rsp_walk``          out   4      walk ID, with status 1
``P_rsp_frame``         out   40     host frame of the looked-up 4 KB page, HPA[51:12]
``P_rsp_perm``          out   5      permissions (bit 0 read, 1 write, 2 user, 3 execute supervisor, 4 execute user)
``P_rsp_memtype``       out   3      memory type
``P_rsp_size``          out   2      0 4 KB, 1 2 MB, 2 1 GB
``P_cpl_valid``         out   1      walk completion, cannot be stalled
``P_cpl_walk``          out   4      walk ID
``P_cpl_status``        out   2      0 filled, 1 fault, 2 retry
``P_cpl_frame``         out   40     host frame as filled (base of a large page)
``P_cpl_perm``          out   5      permissions as filled
``P_cpl_memtype``       out   3      memory type as filled
``P_cpl_size``          out   2      page size as filled
======================= ===== ====== ==============================================

On a miss the frame, permission, memory-type and size fields are zero. On a
hit the walk field is zero. With status 2 the walk field, and in a completion
with status fault or retry the frame, permission, memory-type and size
fields, are undefined. The response frame of a large page is the frame
of the 4 KB page that holds the address: ``{frame[39:9], addr[20:12]}`` for
2 MB and ``{frame[39:18], addr[29:12]}`` for 1 GB. The fields of a response
or a completion are defined only in a cycle in which its valid is high.

Walker ports
~~~~~~~~~~~~

======================= ===== ====== ==============================================
port                    dir   width  meaning
======================= ===== ====== ==============================================
``wk_req_valid``        out   1      walk request
``wk_req_ready``        in    1      walker takes the request
``wk_req_walk``         out   4      walk ID
``wk_req_addr``         out   52     address of the missing lookup
``wk_req_type``         out   1      0 linear, 1 guest-physical
``wk_req_vpid``         out   16     context of the lookup
``wk_req_pcid``         out   12
``wk_req_ept_en``       out   1
``wk_req_slot``         out   4      EPT-root slot, zero with EPT off
``wk_req_eptp``         out   40     EPT root, EPTP[51:12], zero with EPT off
``wk_fill_valid``       in    1      walk result
``wk_fill_ready``       out   1      result taken
``wk_fill_walk``        in    4      walk ID
``wk_fill_status``      in    2      0 entry, 1 fault (2 and 3 are taken as fault)
``wk_fill_size``        in    2      0 4 KB, 1 2 MB, 2 1 GB
``wk_fill_data``        in    128    entry in the stored format: tag in 127:64, payload in 63:0
======================= ===== ====== ==============================================

The walker builds the entry from the request: page bits from the address,
context fields from ``wk_req_vpid``, ``wk_req_pcid`` and ``wk_req_slot``, and
both parity bits. The block stores the entry exactly as given, parity
included. A fill for a walk ID that is not outstanding is taken and ignored,
and a fault of that kind holds no bank and removes nothing.

Command ports
~~~~~~~~~~~~~

======================= ===== ====== ==============================================
port                    dir   width  meaning
======================= ===== ====== ==============================================
``cmd_valid``           in    1      command beat
``cmd_ready``           out   1      beat taken
``cmd_data``            in    64     command word
``cmd_ack``             out   1      one-cycle pulse, one for each command, in order
======================= ===== ====== ==============================================

Partition ports
---------------

========================= ===== ====== ============================================
port                      dir   width  meaning
========================= ===== ====== ============================================
``clk``                   in    1      clock, delivered early by the clock-port latency
``rst_n``                 in    1      reset, pipelined from the top
``scan_en``               in    1
``scan_in``               in    2
``scan_out``              out   2      0 in the RTL
``op_valid``              in    1      one operation per cycle, never stalled
``op_kind``               in    2      0 lookup, 1 fill, 2 sweep
``op_set``                in    6      set
``op_tag``                in    64     lookup key, fill tag or sweep key, stored tag format
``op_data``               in    64     fill payload
``op_rule``               in    3      sweep rule
``cfg_valid``             in    1      load way enables, clear disabled ways
``cfg_way_en``            in    16     way enables (bits at and above WAYS are ignored)
``rsp_valid``             out   1      lookup result
``rsp_hit``               out   1      exactly one way matched
``rsp_data``              out   64     payload of the matching way, zero on a miss
========================= ===== ====== ============================================

An operation presented in cycle n has its result at the ``rsp_`` ports in
cycle n + 3. Only lookups give a result. A fill presented in cycle n reads its
set at the end of cycle n and writes the SRAM at the end of cycle n + 2, so
the top presents no operation to that bank in cycle n + 2, and no
``cfg_valid`` in cycle n + 1 or n + 2.

An address sweep (rule 0) of a command goes to every set of every bank. At
the address's own bank and set its key has the splintered bit (62) clear, and
it clears the exact page and the splintered entries of the region. Everywhere
else the top sets that bit, and the sweep clears only splintered entries of
the region. The removal that follows a fault (see `Fault removal`_) is a VPID sweep
(rule 1) of the address's set in every bank. A VPID sweep reads only the
VPID field of its key and ignores ``op_data``.

Formats
-------

Stored tag (64 bits)
~~~~~~~~~~~~~~~~~~~~

======== ============================== ==============================
bits     linear and combined entries    guest-physical entries
======== ============================== ==============================
26:0     VA[47:21]                      GPA[51:21] in 30:0
42:27    VPID                           (30:27 are GPA[51:48]), 42:31 zero
54:43    PCID                           zero
58:55    EPT-root slot (combined only)  EPT-root slot
60:59    type (1 linear, 2 combined)    type 3
61       global                         zero
62       splintered                     zero
63       parity, even over 62:0         parity
======== ============================== ==============================

Fields that a type does not use are zero. A large-page entry keeps the page
field of its size: for 1 GB, page bits 8:0 are zero and are not compared.

Payload (64 bits)
~~~~~~~~~~~~~~~~~

======== ===========================================
bits     field
======== ===========================================
39:0     host frame, HPA[51:12]
44:40    permissions
47:45    memory type
49:48    page size (0 in the 4 KB banks)
62:50    zero
63       parity, even over 62:0
======== ===========================================

Address split
~~~~~~~~~~~~~

The bank is address bits 14:12 and the set is bits 20:15, for both lookup
types. The tag page field takes the bits above 20.

Commands
~~~~~~~~

Bits 63:60 hold the opcode and bits 59:58 the beat: 0 a single-beat command,
1 the first beat of a two-beat command, 2 its second beat. Bits 57:56 are
reserved and ignored. The command is decoded from the opcode of its first
beat, and the opcode bits of a second beat are ignored.

====== ======================== ===== =================================================
code   command                  beats fields
====== ======================== ===== =================================================
1      INVVPID individual addr  1     VPID in 55:40, VA[47:12] in 35:0
2      INVVPID single context   1     VPID in 55:40
3      INVVPID all contexts     1
4      INVVPID single, globals  1     VPID in 55:40
5      INVEPT single context    1     EPTP[51:12] in 39:0
6      INVEPT all contexts      1
7      VM entry                 2     first: VPID in 55:40, PCID in 27:16, EPT enable in 0;
                                      second: EPTP[51:12] in 39:0
8      VM exit                  1     host PCID in 27:16
9      PCID switch              1     PCID in 27:16
10     configuration            1     way enables in 15:0, large-page array off in 16
====== ======================== ===== =================================================

Other codes are processed as commands without sweeps, with the same stale
marking, readies and acknowledge, and change nothing else. A second beat that does not
follow a first beat is taken and dropped without an acknowledge. A first
beat followed by anything but a second beat is dropped without an
acknowledge, and the new beat is processed as it stands.

What each command removes, in the banks and the large-page array alike:

====================== ==========================================================
command                entries cleared
====================== ==========================================================
INVVPID individual     linear and combined entries of the VPID with the page of
                       the address, every PCID, global or not; and splintered
                       ones of the VPID whose VA[47:30] matches. In the
                       large-page array, entries of the VPID whose VA[47:30]
                       matches.
INVVPID single         linear and combined entries of the VPID
INVVPID all            linear and combined entries of every VPID but 0
INVVPID single, global linear and combined entries of the VPID that are not global
INVEPT single          combined and guest-physical entries of the EPTP's slot,
                       none if the EPTP holds no slot
INVEPT all             every combined and guest-physical entry
VM entry               none, unless a root slot is recycled: then the combined and
                       guest-physical entries of that slot
VM exit, PCID switch   none
configuration          every entry of a disabled way; with bit 16 set, every
                       large-page entry
====================== ==========================================================

Operation
---------

Lookups
~~~~~~~

A lookup compares its address with the entries that the current context can
use:

- a linear lookup with EPT off matches linear entries of the current VPID
  whose PCID is the current one or which are global;
- a linear lookup with EPT on matches combined entries of the current VPID
  and slot whose PCID is the current one or which are global;
- a guest-physical lookup matches guest-physical entries of the current slot.
  With EPT off it matches nothing and starts a walk.

An entry matches only if its way is enabled, it is valid, and both its parity
bits are right. A way whose parity is wrong is cleared by the next operation
that reads its set. An operation one slot behind a fill at the bank sees the
set as it was before the fill, and its clears (double matches, parity,
sweeps) never remove the entry that the fill wrote.

A lookup granted its bank in cycle g has its response in cycle g + 7 at
``ls0`` and ``ls1`` and in cycle g + 8 at ``if``. A lookup accepted in cycle
0 is granted in cycle 1, and so answered in cycle 8 or 9, unless one of these
holds in cycle 1:

- an earlier lookup of the same port is still waiting;
- another port is granted the bank;
- a bank fill is issued to the bank, since fills go ahead of lookups;
- the bank is reserved for the write of a fill issued to it in cycle -1;
- a fault of a linear walk that was not stale was issued in cycle 0, since
  its removal takes every bank in cycle 1 (see `Fault removal`_).

Each such cycle delays the grant, and the response, by one cycle. For
example, a fetch lookup accepted in cycle 0 behind a fill issued to its bank
in cycle -1 has its response in cycle 10, and in cycle 11 when a second fill
is issued to that bank in cycle 2. When a fill is issued is given in `Walks
and completions`_.

Each bank takes one lookup per cycle, so three lookups per cycle to distinct
banks are all accepted and answered every cycle, apart from the cycles in the
list above. Outside reset and commands, ``P_req_ready`` is high in every cycle
that follows two cycles in which the port's ingress held no lookup. Responses
of one port come back in request order.

The result is chosen as follows:

1. If exactly one large-page entry matches, the lookup hits on it, whatever
   the banks hold.
2. Otherwise, if exactly one entry of the bank's set matches, it hits.
3. If several entries match in the bank or in the large-page array, those
   entries are cleared and that structure counts as missing.
4. A miss merges into an outstanding walk of the same page (4 KB page
   number), type and context that is not stale, and reports that walk's ID
   with status 1. Otherwise it allocates a free walk ID and reports status 1,
   or status 2 when all 16 walk IDs are in use.

Lookups from several ports in one cycle that miss on one page share one new
walk.

Walks and completions
~~~~~~~~~~~~~~~~~~~~~

Walk requests leave in the order the walks were allocated. A walk ID stays
in use, and a miss can merge into it, from its allocation until its
completion. Every port that got a
status-1 response naming a walk gets exactly one completion for it on its
``P_cpl_`` channel.

A bank fill is a 4 KB fill with status entry of a walk that is not stale,
other than a guest-physical walk made with EPT off. It goes to its bank and
takes a slot there, also when no way of its set is enabled. A fill taken in
cycle h is issued in cycle h + 1, or in cycle h + 2 when it is a bank fill
and the previous bank fill to the same bank was issued in cycle h - 1. Other
fills and faults never wait. ``wk_fill_ready`` is low from the cycle after a handshake up to
and including the cycle in which that fill is issued, and high in every other
cycle outside reset and commands, so two fills are issued at least two
cycles apart. A 2 MB or 1 GB fill issued in cycle X is written into the
large-page array at the end of cycle X. A fill issued in cycle X has its
completion in cycle X + 9 at ``ls0`` and ``ls1`` and in cycle X + 10 at
``if``, so at most 11 and 12 cycles after the fill handshake, within the 16
allowed. A miss answered in cycle X + 10 or later at ``ls0`` and ``ls1``, or
X + 11 or later at ``if``, can be given the ID again. On each port, no response names the walk after the port's completion.
The last response that names it comes at least one cycle before the completion
when the fill is a 4 KB entry issued to its bank, and can come in the same
cycle otherwise.

The fetch port's responses and completions both come one cycle later than
they would at a load-store port, so the order above holds on each port but
not across ports. A fetch response can name a walk in the cycle after that
walk's completion on ``ls0`` or ``ls1``.

A fill is installed and its completion says filled when the walk is not
stale and the status is entry. A 4 KB fill goes to its bank and set, a 2 MB
or 1 GB fill to the large-page array. A fault installs nothing and completes
with status fault. A stale walk installs nothing and completes with status
retry. When no way of the set is enabled a 4 KB fill is not installed, but
it still completes as filled, with its translation. A fill of a
guest-physical walk made with EPT off is not installed either, whatever its
size, and completes as filled, with its translation. In the same way, while
the large-page array is off (see `Configuration`_) a 2 MB or 1 GB fill is not
installed and completes as filled. The status is decided
when the fill is issued, and every port's completion carries that status,
``if`` included. A fault is issued in the cycle after it is taken, whatever
its bank is doing. A lookup accepted after the cycle of a completion with
status filled sees the fill if it was installed, unless a command
acknowledged after the fill was issued removed it or changed the context, a
fault issued after the fill removed it, or a later fill, a double match or a
parity clear took its way or entry.

Fault removal
~~~~~~~~~~~~~

A fault of a linear walk, with EPT off or on, removes the translations of its
page, as a page fault does in an x86 core. It removes more than the page, to
keep the change small. A fault issued in cycle X (not stale, so it completes
with status fault) removes:

- in every bank, at the set of the walk's address (address bits 20:15),
  every linear and combined entry of the current VPID, which is the walk's
  VPID because every command makes the walks before it stale;
- in the large-page array, every linear and combined entry, of every VPID.

Entries of every PCID and EPT-root slot go, global entries included.
Guest-physical entries stay, and so do the entries of other sets and, at the
fault's set, the entries of other VPIDs, except entries with bad parity,
which any operation that reads their set clears.

No lookup accepted in cycle X + 3 or later uses a removed entry, so none that
is accepted after the completion does (cycle X + 9 at ``ls0`` and ``ls1``,
X + 10 at ``if``). By grant cycle: a lookup granted in cycle X + 2 or later
misses on the removed large-page entries, one granted in X + 2 or X + 3 sees
the banks' sets as they were before the removal, and one granted in X + 4 or
later sees them without the removed entries. A lookup accepted earlier may
still hit on a removed entry. The removal
takes every bank in cycle X + 1, so no lookup is granted in that cycle, and
it never meets a fill or a command's sweep. A fill issued after cycle X installs its entry as
usual, even for the same page or set. The fault's status, the cycles of its
completion and the command bound are those of any fault. A command presented
in cycle c makes every walk allocated before its ``cmd_ack`` stale from cycle
c + 1, and its first bank operation comes after cycle c + 1, so a fault that
removes anything is issued to the banks before the command's first sweep.

The removal clears the valid bits at the same stage as a fill's valid update.
An operation one or two slots behind the removal at a bank (a lookup, or a
fill choosing its victim) sees the set as it was before the removal, and one
three or more slots behind sees it without the removed entries. The
guarantee above rests on the fill write at the end of cycle n + 2 of the
Partition ports section.

A page fault that the core raises on a hit, for example a store to a
translation without write permission, does not reach the block, because the
walker is not asked. The core removes such a translation with INVVPID of
type individual address.

A fault of a guest-physical walk, and a stale walk's completion with status
retry, remove nothing.

Replacement
~~~~~~~~~~~

A 4 KB fill takes, in order: a valid enabled way whose tag equals the fill's
tag, parity aside; the lowest-numbered invalid enabled way; the pseudo-LRU
way among the enabled ones. The pseudo-LRU tree of a set has WAYS - 1 bits
in heap order (node 1 the root, node n with children 2n and 2n + 1, leaf
node WAYS + w being way w). A node at 0 points at its lower half. A hit or a
fill on way w sets every node on w's path to point away from w. The victim
follows the pointers from the root, but turns to the other half wherever the
pointed half holds no enabled way. Tags, valid bits, pseudo-LRU bits and way
enables are all taken at the edge that samples the operation, and its own
update, made at the edge that ends its P2, is seen by every operation sampled
after that edge.

The large-page array uses the same three choices over its 16 entries, with
its own 15-bit tree, updated by the hits of ``ls0``, ``ls1`` and ``if`` in that
order and then by the fill of the same cycle.

Commands
~~~~~~~~

One command is processed at a time. A command is presented in cycle c, the
first cycle in which ``cmd_valid`` is high with no earlier command waiting for
its acknowledge. Lookups accepted in cycle c or before are ordered ahead of
the command and answered with the old context and old entries. From cycle
c + 1 to the cycle of ``cmd_ack``, every ``P_req_ready`` and
``wk_fill_ready`` is low. The response to a lookup ordered ahead of the
command comes before ``cmd_ack`` at a load-store port, and at the fetch port
no later than the cycle of ``cmd_ack``. Before its first bank operation, a
command waits until the SRAM writes and valid updates of all fills already
issued are done, so its sweeps see them.

``cmd_ack`` comes at most 80 cycles after cycle c, for a VM entry counted from
its first beat, and after the last entry it removes is cleared. A lookup
accepted after ``cmd_ack`` sees every entry it removed as gone and uses the new
context. Every walk allocated before ``cmd_ack`` is stale from cycle c + 1, so
a fill issued in cycle c + 1 or later installs nothing and completes with
status retry. A fill issued in cycle c or earlier keeps its outcome, and its
completion can come after ``cmd_ack`` on every port. A miss never merges
into a stale walk.

Context
~~~~~~~

The current context is a VPID, a PCID, an EPT enable, an EPT-root slot and
that slot's EPTP. VM entry loads VPID, PCID, EPT enable and, with EPT on,
the slot of its EPTP. VM exit loads VPID 0, EPT off and the host PCID. PCID
switch loads the PCID alone. All three take effect at the acknowledge.

The EPT-root table has 16 slots. A VM entry with EPT on uses the slot that
holds its EPTP, else the lowest free slot, else the least recently used
slot, which is recycled: its combined and guest-physical entries are cleared
first. A VM entry that uses or takes a slot makes it the most recently used.
INVEPT frees no slot.

Configuration
~~~~~~~~~~~~~

The way-enable register holds 16 bits, bit w for way w; bits at and above
WAYS are ignored. A configuration clears the valid bits of every disabled way
in every set of every bank before its acknowledge. No lookup hits a
disabled way, and no fill takes one. With no way enabled every 4 KB fill is
not installed and completes as filled.

From release 2.1, bit 16 of a configuration turns the large-page array off,
so that a fault in the array can be worked around in the field. Bits 57:17
are ignored, as the reserved bits are. A configuration sets the way enables
and the bit together, and each keeps its meaning. Software written for
release 2.0 must write bit 16 as 0.

- Reset clears the bit, so the array is on after reset.
- A configuration with the bit set clears every large-page entry before its
  acknowledge. From then on no lookup hits the array, and a 2 MB or 1 GB fill
  is not installed but completes as filled, with its translation.
- A configuration with the bit clear turns the array on again, empty. A
  configuration that leaves the bit clear while the array is on changes
  nothing in it.
- While the array is off it holds nothing, so the clears of INVVPID, INVEPT,
  a VM entry's recycled slot and a fault's removal find no large-page entry.
  Their other effects, in the banks and in the EPT-root table, are as usual.

The array takes the bit in the cycle after the sequencer sends the way
enables to the banks, and is cleared in every cycle while the bit is set:
no valid entry and the pseudo-LRU bits at zero. A configuration with the bit
clear therefore finds the tree at zero, and its first fills take entries 0,
1, 2 and so on. The array still takes lookups and fills while it is off;
only what they leave in it is cleared.

Around the acknowledge of such a configuration, in cycle X, the command's
rules in the Operation section on commands decide what can meet the array. ``wk_fill_ready`` and
every ``P_req_ready`` are low from cycle c + 1 to cycle X, and a lookup
ordered ahead of the command is granted by cycle X - 8.

=============================================== ===============================================
case (configuration acknowledged in cycle X)    outcome
=============================================== ===============================================
2 MB fill issued in cycle X - 2, X - 1, X or    none can be issued: the fill channel is closed
X + 1                                           from cycle c + 1, and a fill taken in cycle c is
                                                issued by cycle c + 1, which is before X - 5
2 MB fill presented in cycle X - 2 to X + 1,    taken in X + 1 and issued in X + 2. Its walk was
and issued in cycle X + 2                       allocated before the acknowledge, since no lookup
                                                is accepted from c + 1 to X, so it is stale:
                                                status retry, nothing installed, whatever the bit
2 MB fill issued in cycle c or earlier          installed if the array is on in its issue cycle,
                                                then cleared before X when the bit is set; not
                                                installed if the array is off then, even when this
                                                configuration turns it on; completes as filled
large-page lookup granted in cycle X - 1, X or  none is granted: a lookup accepted by cycle c is
X + 1                                           granted by X - 8, one accepted after c waits
                                                until X + 1
large-page lookup granted in cycle X + 2,       bit set: misses the array; bit clear after the
X + 3 or X + 4 (accepted from X + 1)            array was off: misses, since the array is empty
                                                and the first fill that can be installed is
                                                issued in X + 13 or later; bit clear with the
                                                array on: the array as before the configuration
fault presented in cycle X - 1 to X + 2         none can be issued in X, since the fill channel
                                                is closed; it is taken in X + 1 or X + 2, its
                                                walk is stale, and it removes nothing. A fault
                                                of a later walk removes in the banks as usual
                                                and finds no large-page entry while the array
                                                is off
VM entry that recycles a root slot while off    the slot's combined and guest-physical entries
                                                are cleared in the banks; the array holds none
bit cleared, 2 MB fill, bit set again           the fill issued after the first acknowledge is
                                                installed and hits; the second configuration
                                                clears it before its acknowledge, and later
                                                lookups of that page miss the array and walk
=============================================== ===============================================

Meeting on one resource
~~~~~~~~~~~~~~~~~~~~~~~

========================================== ===================================================
case                                       outcome
========================================== ===================================================
two or three ports to one bank, one cycle  one is granted, round-robin between ports; the
                                           others wait in their ingress; the order is free,
                                           each result is correct
bank fill and lookup to one bank, same     the fill is issued first; the lookup also waits
cycle                                      out the fill's write slot two cycles later
lookup k cycles behind a fill to its set   k = 1: sees the set as it was before the fill, and
(presented at the bank)                    its clears spare the fill's entry; k = 2: never
                                           issued (write slot); k >= 3: sees the fill
fill against an invalidation               a fill issued up to cycle c is installed and then
                                           cleared by the command where it covers the fill;
                                           a fill of a walk allocated before ``cmd_ack`` and
                                           issued after cycle c is dropped
fault behind a fill                        a fill issued before the fault is installed and
                                           then removed by it when it is a linear or
                                           combined large-page entry, or a 4 KB entry of
                                           the fault's VPID and set (a 2 MB entry of the
                                           same 2 MB page, or the 4 KB entry of an earlier
                                           walk of the page); a fill issued after the fault
                                           stays
lookup or fill k slots behind a removal    k = 1 or 2: sees the set before the removal;
(presented at the bank)                    k >= 3: sees it without the removed entries
fault and lookups, cycle X + 1             the removal takes every bank; the lookups wait
                                           one cycle
fault and a command                        a fault issued up to cycle c sends its removal
                                           to the banks before the command's first sweep or
                                           way-disable clear, and both take effect; a fault
                                           issued later is stale and removes nothing
context switch against lookups in flight   lookups accepted up to cycle c use the old context
lookup in the cycle after ``cmd_ack``      accepted only from the cycle after ``cmd_ack``, with
                                           the new state
duplicate misses                           merged into one walk
large-page and 4 KB hit on one address     the large-page entry is returned, unless the
                                           large-page array is off (see `Configuration`_)
two matching entries in one structure      miss, and both are cleared
large-page fill and a clear of its entry,  the fill's entry stays: an install wins over a
same edge                                  double-match, parity or sweep clear
========================================== ===================================================

Reset
-----

``rst_n`` resets the whole core clock domain: the load-store unit, fetch, the
walker and the command sender are reset with the block. It must be held low
for at least 16 cycles. A handshake at the edge that first samples ``rst_n``
low counts on neither side. From the cycle after that edge until the block
has left reset, every ``P_req_ready``, ``wk_fill_ready``, ``cmd_ready`` and
``cmd_ack`` is low, and no ``P_rsp_valid``, ``P_cpl_valid`` or ``wk_req_valid`` is
high. The readies rise at most 8 cycles after the first edge that samples
``rst_n`` high. Reset leaves every entry invalid, every walk ID and root slot
free, the pseudo-LRU bits at zero, all ways enabled, the large-page array on
and the host context
(VPID 0, PCID 0, EPT off). A two-beat command cut by reset is forgotten.
