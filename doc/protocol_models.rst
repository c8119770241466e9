Fleabane-TLB protocol models
============================

Two Murphi models check the ordering rules of Fleabane-TLB before the RTL of
``tlb_inval_seq``, ``tlb_fill_order`` and ``tlb_bank_ctrl`` is trusted. The
message model follows lookups, walks, fills, completions and commands as
messages between the ports, the walk table and one bank. The bank pipeline
model follows one set of one bank clock edge by clock edge. Both are checked
with rumur, and ``make model`` builds them, runs them and then runs a broken
copy of each check, which must fail.

Both models are cut to the smallest size at which a fill, a lookup and an
invalidation meet on one set. Fields that a free walk, an invalid entry, an
idle port or an empty queue slot does not use are undefined, so that they do
not multiply the states.

Message model
-------------

The model holds one page that falls into one set of one bank and can also be
covered by a large-page entry. Its contexts are the host (VPID 0, EPT off) and
one guest (VPID 1) that runs on EPTP A or EPTP B. With one root slot, a VM
entry to the EPTP that does not hold the slot recycles it. Stored tags are
physical, as in the design, so guest entries of A and B have the same tag
(combined, VPID 1, slot 0) and only the sweep of a recycled slot keeps them
apart. Each entry and each walk also carries the context whose walk produced
it and whether an acknowledged command covers it, and each port records
whether a filled completion it received still stands. These fields are used
only by the checks.

================================ ==================================================
item                             size in the model
================================ ==================================================
lookup ports                     2, one lookup in flight each, 2 lookups per port
walk IDs                         2
bank set                         2 ways, enough for one host and one guest entry
large-page array                 2 entries
root slots                       1
commands                         3 in a run, from INVVPID single context (VPID 1),
                                 VM entry to A, VM entry to B (two beats) and VM exit
walker                           returns each walk in any order, 4 KB or large,
                                 entry or fault
================================ ==================================================

A lookup is accepted, passes DS, where it takes the current context and
compares the large-page array, and then waits its turn in the bank. The bank
handles lookups, 4 KB fills and sweeps strictly in order. A miss is resolved
when the lookup leaves the bank: it merges into a walk of the same context
that is not stale, or takes the lowest free walk ID, or gets status 2. Walk
requests leave in allocation order. A fill is taken from the walker only
outside a command. It is issued from the walk table outside a command, or at
any time when its walk is stale. At issue a stale walk is dropped, a fault
installs nothing, a 4 KB fill joins the bank queue, and a large fill is
written to the array at once. The completion status (filled, fault or retry)
is decided at issue from the stale mark and the fill status, as in
``tlb_fill_order``. A command presented after the issue does not change it.
The completion carries that status to every port that was given the walk ID,
and then frees the ID.

A command is presented in one step, or two for VM entry. From presentation to
acknowledge no lookup and no fill is accepted. The sequencer waits for the
lookups already accepted to pass DS, then issues one sweep and clears the
combined entries of the large-page array for INVVPID or a recycled slot. It
acknowledges once the sweep has left the bank, or, for a command without
bank operations, once the lookups ordered ahead have left the bank. The
context and the root slot change at the acknowledge.

.. list-table:: Checks of the message model
   :header-rows: 1
   :widths: 45 30 25

   * - check
     - failure message
     - broken copy that fails it
   * - No lookup accepted after an acknowledge hits an entry that the command
       removed
     - lookup hit a removed entry
     - ``FAULT_LARGE_CLEAR``
   * - No lookup hits an entry of a context other than the one current when
       the lookup was accepted
     - lookup hit an entry of another context
     - ``FAULT_NO_DRAIN``
   * - A stale walk's fill is never installed
     - fill of a stale walk installed
     - ``FAULT_CHECK_AT_HANDSHAKE``, ``FAULT_BORN_STALE``
   * - A miss never merges into a stale walk
     - miss merged into a stale walk
     - ``FAULT_STALE_MERGE``
   * - Every status-1 miss gets exactly one completion
     - every status-1 miss gets exactly one completion, completion not
       expected
     - ``FAULT_SINGLE_COMPLETION``
   * - A walk ID is never held twice, at the walker or by the ports
     - walk ID held twice
     - ``FAULT_EARLY_FREE``
   * - A completion says filled exactly when its fill was installed, which
       is decided at issue
     - completion status differs from what its fill did
     - ``FAULT_STATUS_AT_SEND``
   * - A lookup accepted after a filled completion hits, unless a command
       acknowledged after the fill was issued removed the entry or changed
       the context
     - lookup missed a filled translation
     - ``FAULT_EARLY_ACK``
   * - A lookup that passed DS before a fill was issued does not start a
       second walk for it, unless a command was presented meanwhile
     - second walk for a translation already filled
     - ``FAULT_EARLY_COMPLETION``
   * - No deadlock: every state that is not the quiet end of the run can
       move
     - deadlock
     - ``FAULT_DRAIN_WALKS``

An acknowledge, a completion or a walk request that its receiver does not
expect stops the run with an error.

Bank pipeline model
-------------------

The model holds one set of four ways in two SRAM words of two ways each, the
valid bits, the three pseudo-LRU bits, the way enables and the operation
registers between the P0, P1 and P2 edges. Each rule is one clock edge, at
which the operation in the last stage does its P2 update, the others move one
stage on, and the operation presented in that cycle takes its snapshot. The
snapshot is taken from the state before the updates of the same edge.

Tags are small numbers. Tag 0 is kept by the sweep and tags 1 and 2 are
removed by it. Three tags in four ways never force an eviction with all ways
enabled, so the way-enable masks (all ways, the lower half, the odd ways,
none) are what make the masked pseudo-LRU tree choose. The SRAM keeps the tag
of an invalid way, because the snapshot hazard depends on it, and it starts
at tag 0.

The top is reduced to the scoreboard. In each cycle it presents nothing, a
lookup, a fill, a sweep or a way-enable load, under these rules:

- nothing is presented in the cycle in which a fill writes (n + 2 for a fill
  presented in cycle n);
- one fill is in flight, so the next is presented in n + 3 at the earliest;
- a command is accepted between edges, after which lookups ordered ahead of
  it may still be presented, but no fill;
- the sweep or the way-enable load of a command waits until no fill is in
  flight;
- lookups wait from the sweep until its P2 update, where the command is
  acknowledged.

A fill picks its victim from the P0 snapshot: a valid enabled way with its
tag, then the lowest invalid enabled way, then the pseudo-LRU tree turned
away from halves without an enabled way. It writes both ways of the SRAM word
at P2, the partner with the data read at P0, and sets the valid bit and the
pseudo-LRU path bit by bit on the live flops. A lookup qualifies its tag
compare with the valid bits and enables of its snapshot. A sweep compares at
P0 and clears at P2. A way-enable load clears the valid bits of disabled ways
at its own edge.

``LATE_WRITE`` moves the fill's write and valid update one edge later, which
is the fallback of Fleabane-TLB specification, section Fills. The free slot
moves to n + 3 and the command then waits until n + 4. make runs the model in
both forms.

.. list-table:: Checks of the bank pipeline model
   :header-rows: 1
   :widths: 45 30 25

   * - check
     - failure message
     - broken copy that fails it
   * - A lookup resolves as the set stood at its P0 edge, so a lookup one
       slot behind a fill never pairs a new valid bit with an old tag
     - lookup result differs from the set at its P0 edge
     - ``FAULT_SNAPSHOT_BYPASS``
   * - No fill issued before a command survives its sweep
     - fill issued before the command survived its sweep
     - ``FAULT_SWEEP_EARLY``
   * - No fill into a disabled way
     - fill into a disabled way
     - ``FAULT_UNMASKED_VICTIM``, ``FAULT_CONFIG_EARLY``
   * - No valid entry in a disabled way, so no hit on one
     - no valid entry in a disabled way
     - ``FAULT_CONFIG_KEEPS_VALID``
   * - The SRAM is never written and read in the same slot
     - SRAM written and read in the same slot
     - ``FAULT_WRITE_SLOT``
   * - A valid way holds the tag last filled into it
     - a valid way holds the tag last filled into it
     - ``FAULT_TWO_FILLS``
   * - No tag is held twice in the set
     - no tag held twice in the set
     - ``FAULT_NO_DUPLICATE``

A hit needs the way to be valid and enabled in the snapshot, so a hit on a
disabled way needs a valid bit on a disabled way first, and the invariant on
valid bits is the check that can fail.

Runs
----

``make model`` generates each verifier with ``--threads 4 --deadlock-detection
stuck``, compiles it with ``-O2 -mcx16`` and runs it under a limit of five
minutes. A run passes only with exit 0, "No error found" and a non-zero state
count. A broken copy is made by sed, which sets one constant of the model
true, and it passes only with exit 1 and its own failure message. Broken
copies are generated with one thread, so that the search order and the
first failure are the same in every run. The figures below were taken with
three threads (``make model MODEL_THREADS=3``) on release 1.0's models, and
the whole target took 3 minutes 24 and 3 minutes 26 seconds in two runs. From
release 2.0 the message model holds the fault removal (below).

=================================== ============ ============= ======= ========
run                                 states       rules fired   time    memory
=================================== ============ ============= ======= ========
message model                       17,252,367   54,189,800    76-82 s 0.85 GB
bank pipeline model                 1,281,896    5,777,568     13-18 s 55 MB
bank pipeline model, late write     2,722,580    9,592,602     20-29 s 112 MB
=================================== ============ ============= ======= ========

The message model changed when the completion status moved to the issue of
the fill and the acknowledge of a command without bank operations was made
to wait for the lookups ordered ahead. The second change removes the
interleavings in which such a lookup leaves the bank after ``cmd_ack``.

=========================== =========== ===============================
message model               states      time
=========================== =========== ===============================
status read at send         33,023,970  91-98 s (4 threads), 148 s (3)
status decided at issue     17,252,367  76-82 s (3 threads)
=========================== =========== ===============================

The 19 broken copies each fail within 3 seconds, after 197 to 351,281
states. A copy of the bank pipeline model with two
ways was run by hand (39,456 states, no error), and each of its eight broken
copies failed with the same message as with four ways.

What the models leave out
-------------------------

The message model has no PCID, global entries, guest-physical lookups,
INVEPT, the individual-address and all-context scopes with their splintered
entries, the PCID switch or configuration commands. It has one page, one set
and one bank, so it shows nothing about walk requests to different pages or
banks in one cycle. Way enables, parity and the multiple-match rule are not
in it (two entries cannot match one lookup without PCIDs or global entries).
It does not model reset, a lone second beat, a fill for an ID that is not
outstanding, or any time bound, so the 80-cycle acknowledge and the 16-cycle
completion are not checked.

The bank pipeline model has one set, so it does not show the 64 sweeps of a
command against fills to other sets. Payloads and parity are left out, and a
tag stands for the whole entry. The top is a source of legal slots without
ports, arbitration or the spine. A way-enable load takes a slot of its own,
although the ports allow it beside a lookup. The model has no liveness check,
because an idle cycle is always possible.

Decisions the models forced
---------------------------

- Walks allocated while a command is in progress are stale from their
  allocation. Marking the walks in use when the command is accepted is not
  enough, because a lookup ordered ahead of the command can miss after the
  acceptance. Fleabane-TLB interface, section Commands, already states the
  rule as "every walk allocated before ``cmd_ack``".
- With 16 root slots and LRU recycling the recycled slot is never that of
  the current context, so the recycled-slot case of ``FAULT_BORN_STALE``
  needs the one-slot table of the model. The previous rule is kept all the
  same, so that every walk allocated before the acknowledge completes with
  retry as stated.
- A walk ID is freed by its completion, not by the issue or drop of its
  fill. Otherwise a new walk can take the ID while a port still waits for
  the completion of the old one.
- The completion status is decided when the fill is issued, from the stale
  mark and the fill status, and it travels with the completion, as
  ``tlb_fill_order`` does on its delay line. A fill issued before a command
  was presented keeps its outcome, and its completion can come after
  ``cmd_ack`` (Fleabane-TLB interface, section Commands). A copy that reads
  the stale mark again when the completion is sent (``FAULT_STATUS_AT_SEND``)
  reports retry for a 4 KB fill that is already queued ahead of the sweep.
- The completion waits until every lookup that had passed DS when the fill
  was issued has left the bank. Otherwise such a lookup misses the large
  fill and starts a second walk for the page.
- A command must not wait for walks to finish, because fills are refused
  from its presentation to its acknowledge.
- A held fill of a stale walk is dropped and completed while a command
  runs. Held until the acknowledge, a fill taken in the cycle of
  presentation would complete up to 80 cycles later, past the 16 cycles
  allowed after the fill handshake.
- The stale check is made at issue, not when the fill is taken from the
  walker, so that a fill held behind another fill to its bank is covered by
  a command presented meanwhile.
- The large-page array is cleared in the cycle that the command's
  operations are issued at DS, behind the last lookup ordered ahead.
- The acknowledge of a command without bank operations waits until the
  lookups ordered ahead have left the bank. The RTL raises ``cmd_ack`` no
  earlier than cycle D + 7 for this reason (Fleabane-TLB specification,
  section Command length). Without the wait, such a lookup misses after the
  acknowledge and starts a walk that is not stale but carries the old
  context. Its fill is installed and completes as filled under the new
  context (``FAULT_EARLY_ACK``), and in release 1.1 its fault would remove
  entries keyed by the new VPID.
- The sweep and the way-enable load of a command both wait for the write of
  the fill in flight. A way-enable load one slot behind a fill lets the fill
  write a way that has just been disabled.
- Valid and pseudo-LRU updates at P2 are made bit by bit on the live flops.
  Writing back a vector taken at P0 would undo the update of an operation
  one slot ahead. The models assume this rule, and no broken copy tests it.
- One fill per bank stays in flight because the fill writes both ways of
  its SRAM word. A second fill one slot behind writes back the partner way
  as it read it, before the first fill's write.

Counterexamples
---------------

The models as written found no error against the design's rules, and one
sentence of the interface that the RTL meets only in one reading (see
`Filled completion after a context switch`_). Every counterexample in the
table comes from a broken copy that is the plan's wording, or an easy
shortcut in the RTL, and each was settled by the rule in the right column,
which the models keep. Each is written out cycle by cycle as a directed case
in Protocol model counterexamples.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - broken copy
     - what the trace shows
     - settled by
   * - ``FAULT_LARGE_CLEAR``
     - A guest 2 MB entry is filled, INVVPID of the guest's VPID sweeps the
       bank, and the next guest lookup hits the 2 MB entry.
     - The command clears the large-page array at issue.
   * - ``FAULT_BORN_STALE``
     - A host lookup ordered ahead of a VM exit misses while the exit runs,
       and its walk is not marked stale. The fill is taken after the
       acknowledge and installed. In a copy run by hand with the fill and
       merge checks taken out and INVVPID left out, a guest B lookup ahead
       of a VM entry to A that recycles slot 0 misses, its 2 MB fill lands
       under slot 0 after the acknowledge, and guest A hits it.
     - Walks allocated during a command are stale.
   * - ``FAULT_CHECK_AT_HANDSHAKE``
     - A 4 KB fill is taken and held, a VM exit is presented and
       acknowledged, and the fill, found fresh when it was taken, is then
       installed.
     - The stale check is made at issue.
   * - ``FAULT_STALE_MERGE``
     - Port 0 misses and starts walk 0. A VM exit marks it stale, and after
       the acknowledge port 0 misses again and merges into walk 0, so it
       would get only a retry.
     - Merging checks the stale bit.
   * - ``FAULT_SINGLE_COMPLETION``
     - Both ports miss on one page and share walk 0, and only port 0 gets
       the completion.
     - The completion goes to every port recorded in the walk table.
   * - ``FAULT_EARLY_FREE``
     - Both ports look up one page. Port 0 starts walk 0, its 4 KB fill is
       issued and frees the ID, and port 1, whose lookup had passed DS
       before the fill, then misses and is given walk 0 again while port 0
       still waits for the old completion.
     - The ID is freed by the completion.
   * - ``FAULT_DRAIN_WALKS``
     - An INVVPID waits for walk 0, whose fill the block refuses until the
       acknowledge.
     - The command does not wait for walks.
   * - ``FAULT_EARLY_COMPLETION``
     - A second lookup to a page passes DS, the 2 MB fill is issued and
       completed, and the lookup then misses and starts walk 1 for the page
       now in the array.
     - The completion waits for lookups that were past DS at issue.
   * - ``FAULT_STATUS_AT_SEND``
     - A 4 KB fill is issued and queued for the bank, an INVVPID is
       presented, and the completion says retry although the entry is
       installed ahead of the sweep.
     - The status is decided at issue.
   * - ``FAULT_EARLY_ACK``
     - A host lookup is ordered ahead of a VM entry to A, which is
       acknowledged while the lookup is still in the bank. The lookup then
       misses and starts a walk that is not stale. Its 2 MB fill completes
       as filled, and the next lookup of port 0 runs as guest A and misses.
     - ``cmd_ack`` waits for the lookups ordered ahead.
   * - ``FAULT_NO_DRAIN``
     - After a VM entry to A, both ports accept a lookup, and a VM entry to
       B, which recycles slot 0, is presented while they are still in their
       ingress. Its sweep and acknowledge go ahead. The port 0 lookup passes
       DS with guest B's context, misses and fills a 2 MB entry, and the
       port 1 lookup, accepted under guest A, then hits it.
     - The command's operations and acknowledge wait until the lookups
       accepted before it have passed DS.
   * - ``FAULT_SNAPSHOT_BYPASS``
     - Tag 0 is filled into invalid way 0 in cycle 0, whose SRAM already
       holds tag 0 from reset. A lookup of tag 0 in cycle 1 reads the old
       word, and with the live valid bit at its P2 it hits and would return
       the old payload, where the set at its P0 edge held no valid entry.
     - Valid bits and enables are taken at P0.
   * - ``FAULT_SWEEP_EARLY``
     - Tag 1 is filled in cycle 0 and the sweep is presented in cycle 1. It
       reads the old tag, and tag 1 stays valid after the acknowledge.
     - The sweep waits until cycle 3.
   * - ``FAULT_CONFIG_EARLY``
     - A fill chooses way 0 in cycle 0, the way-enable load in cycle 1
       disables it, and the fill writes way 0 in cycle 2.
     - The way-enable load waits until cycle 3.
   * - ``FAULT_UNMASKED_VICTIM``
     - With the odd ways enabled, a fill takes invalid way 0.
     - The victim is chosen among enabled ways.
   * - ``FAULT_WRITE_SLOT``
     - A lookup is presented in cycle 2 behind a fill in cycle 0.
     - Cycle n + 2 is kept free.
   * - ``FAULT_TWO_FILLS``
     - Way 0 holds tag 0. Tag 1 is filled into way 1 in cycle 0 and tag 0
       again into way 0 in cycle 1. The second write restores way 1 to tag
       0 with its valid bit set.
     - One fill per bank in flight.
   * - ``FAULT_CONFIG_KEEPS_VALID``
     - Tag 0 is filled into way 0, and the odd ways are enabled without
       clearing way 0.
     - The way-enable load clears disabled ways.
   * - ``FAULT_NO_DUPLICATE``
     - Tag 0 is filled twice, three cycles apart, and lands in ways 0 and 1.
     - A valid enabled way with the fill's tag is taken first.

Filled completion after a context switch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fleabane-TLB interface, section Walks and completions, says that a lookup
accepted after a completion with status filled sees the fill, unless a
command acknowledged in between removed it or changed the context. We first
read "in between" as between the completion and the lookup, and the message
model then failed after 47,087 states with this sequence:

1. In the host context, port 0 misses and starts walk 0.
2. The walker returns walk 0 as a large entry, and the fill is issued and
   installed.
3. A VM entry to A is presented and acknowledged. Walk 0 is stale, but its
   outcome was decided at issue.
4. The completion of walk 0 reaches port 0 with status filled.
5. Port 0 looks up the page again, now as guest A, and misses.

The RTL does the same. A fill issued in cycle c completes in cycle c + 9 at
``ls0``, and an idle VM exit is acknowledged in cycle c + 7 (c + 8 for a VM
entry), so the completion comes after the acknowledge and the next lookup
uses the new context. The model therefore checks the rule with "in between"
meaning between the issue of the fill and the lookup, which is the reading
that the status at issue gives. The case is M12 in Protocol model
counterexamples.

Proposed additions to the interface
-----------------------------------

The models found these cases that Fleabane-TLB interface does not settle.
The interface is left unchanged, and these rules are proposed for it.

- Partition ports. ``cfg_valid`` is not presented in cycles n + 1 and n + 2
  after a fill presented in cycle n (n + 1 to n + 3 with the late write),
  because the fill would then write a way that has just been disabled.
- Section Meeting on one resource, lookup one slot behind a fill. The lookup
  sees the set as it was before the fill. It misses unless the set already
  held the fill's tag, in which case it hits the older copy.
- Section Walks and completions. A walk stays matchable until its
  completion, and the completion is sent only after every lookup that had
  passed DS when the fill was issued has its response.
- Section Walks and completions. A lookup accepted after a completion with
  status filled sees the fill, unless a command acknowledged after the fill
  was issued removed it or changed the context, or a fault issued after the
  fill removed it. The completion of a fill issued up to cycle c can come
  after ``cmd_ack`` of a command without sweeps, and a lookup accepted after
  it uses the new context.
- Section Meeting on one resource, duplicate misses. A lookup ordered ahead
  of a command can miss after the presentation, when the walk of its page
  is already stale. It then starts a second walk for the page even though
  the first walk's fill may be installed. The duplicate is harmless, because
  a 4 KB fill takes the duplicate way and a large fill overwrites its match.

Release 1.1 fault removal
-------------------------

Release 1.1 adds the fault removal of Fleabane-TLB interface, section Fault
removal, to the message model. At release 1.1 the change was a patch applied
to a copy, so that ``model/`` stayed as release 1.0 left it. From release 2.0
it is part of ``model/tlb_messages.m``, and ``make model`` runs it with all
its broken copies and the limits and pass rules above. The bank pipeline model is
unchanged, because the removal reaches the partition as a VPID sweep of one
set, and the top keeps it out of the slots behind a fill as it does every
sweep.

The rule is coarser than the faulting page. A fault of a linear walk that is
not stale removes, at the walk's set, every linear and combined entry of the
current VPID, whatever its page, and every linear and combined entry of the
large-page array, of every VPID. Guest-physical entries stay, and so do the
entries of other VPIDs at the set and every fill issued after the fault. A
guest-physical fault and a stale walk's fault remove nothing.

To show both what goes and what stays, the patched model has more than
release 1.0's one page:

- Pages X and Y share one set but lie in different 2 MB regions of one 1 GB
  page. Every large fill is a 1 GB entry, so a large fill for one page is
  also an entry of the other.
- Port 0 looks up X. Port 1 looks up X or Y, or, while a guest runs, X as a
  guest-physical page. A guest-physical walk returns a 4 KB entry, tagged
  with the root slot, or a fault.
- INVVPID leaves guest-physical entries, and the sweep of a recycled slot
  clears them.
- The set has 4 ways. A run has 4 lookups, so no fill needs to evict.
- A run holds 2 commands instead of 3. With 3, an earlier form of the
  patched model took 600 seconds for 109,588,197 states.

The removal is modelled as the RTL makes it. At the fault's issue the
large-page array loses its linear and combined entries, and a removal joins
the bank queue behind the operations already in it. In the bank it clears
the set's entries whose tag belongs to the VPID current at the issue. The
rule is written into the model separately, as marks. At the issue every
entry and every queued 4 KB fill that the rule covers is marked with the
walk ID, and when the completion is sent the marked entries count as removed.
A filled completion's promise of hits (release 1.0's check) now also ends at
a removing fault issued after the fill, except for a guest-physical fill.

.. list-table:: Checks added for the fault removal
   :header-rows: 1
   :widths: 45 30 25

   * - check
     - failure message
     - broken copy that fails it
   * - No lookup resolved after a fault's completion uses an entry that the
       fault removed
     - lookup used a translation removed by a fault
     - ``FAULT_REMOVE_NOTHING``, ``FAULT_REMOVE_PAGE``,
       ``FAULT_REMOVE_LARGE_VPID``
   * - A removal clears only entries that the rule covers, so guest-physical
       entries, entries of other VPIDs at the set and fills issued after the
       fault stay
     - fault removal cleared an entry that must stay
     - ``FAULT_REMOVE_EVERY_VPID``, ``FAULT_REMOVE_PHYSICAL_ENTRIES``,
       ``FAULT_REMOVE_AT_COMPLETION``
   * - A guest-physical fault and a stale walk's fault remove nothing
     - fault removal cleared an entry that must stay
     - ``FAULT_REMOVE_PHYSICAL``, ``FAULT_REMOVE_STALE``
   * - A lookup accepted after a filled guest-physical completion hits,
       whatever linear faults come between
     - lookup missed a filled translation
     - none first, see below
   * - The removal is keyed by the current VPID, which is the walk's VPID
     - fault removal keyed by another VPID
     - ``FAULT_EARLY_ACK``

The broken copies change the removal alone and leave the marks as the rule
sets them:

================================= ==========================================================
broken copy                       removal
================================= ==========================================================
``FAULT_REMOVE_NOTHING``          none
``FAULT_REMOVE_PAGE``             in the bank, only the fault's page
``FAULT_REMOVE_LARGE_VPID``       in the large-page array, only the current VPID
``FAULT_REMOVE_EVERY_VPID``       in the bank, the linear and combined entries of every VPID
``FAULT_REMOVE_PHYSICAL_ENTRIES`` in the bank, guest-physical entries too
``FAULT_REMOVE_AT_COMPLETION``    made when the completion is sent
``FAULT_REMOVE_PHYSICAL``         made for a guest-physical fault too
``FAULT_REMOVE_STALE``            made for a stale walk's fault too
================================= ==========================================================

``FAULT_REMOVE_PAGE`` and ``FAULT_REMOVE_LARGE_VPID`` together are the
earlier form of the rule, which removed only the page's own entries.

The interface asks the first check only of lookups accepted after the
completion. In the model every lookup still in flight at the completion
passes DS after the fault's issue, so the stronger form holds. Release 1.0's
broken copies all fail in the patched model with their own messages, except
``FAULT_EARLY_ACK``, whose first failure is now the removal's VPID. The
removal keys on the current VPID, as the RTL does, and that is the walk's
VPID only because ``cmd_ack`` waits for the lookups ordered ahead.

================================= ============ ============= ========= ========
run (``make model``)              states       rules fired   time      memory
================================= ============ ============= ========= ========
release 1.1 message model         23,545,485   73,443,703    124-126 s 1.6 GB
================================= ============ ============= ========= ========

The time is with three threads, at release 1.1. At release 2.0, ``make model``
with four threads explored the same 23,545,485 states and 73,443,703 rules in
91 seconds, and every broken copy failed with its own message. The 19 broken copies fail after 455 to
7,483,602 states. All but one fail within 17 seconds, and
``FAULT_REMOVE_LARGE_VPID`` takes 92 seconds, because its trace needs both
commands of the run (host 1 GB fill, VM entry, guest fault, VM exit, host
lookup). The whole target took 6 minutes 57 seconds on three cores
(``MODEL_THREADS=3``), about 2 minutes of it in compiling the
20 verifiers, and every run stayed well under its five-minute limit.

We also ran copies by hand, which make does not run:

- With the "must stay" check taken out, ``FAULT_REMOVE_PHYSICAL_ENTRIES``,
  ``FAULT_REMOVE_PHYSICAL`` and ``FAULT_REMOVE_STALE`` fail with "lookup
  missed a filled translation" (after 7,972,957, 6,080,654 and 1,506,949
  states). ``FAULT_REMOVE_AT_COMPLETION`` fails with "lookup used a
  translation removed by a fault", because a 4 KB fill queued before the
  fault is written after the late removal. ``FAULT_REMOVE_EVERY_VPID``
  explores for five minutes without an error, because a promise ends at a
  context switch and another VPID's entry is only looked up after one.
- Copies that stop on a chosen event show that the correct model reaches
  it: the bank removal clears an entry of the other page (137,808 states), a
  host entry at the set outlives a guest fault and is hit after the VM exit
  (11,107,220 states), a promised guest-physical hit follows a removal
  (7,973,965 states), and a promised linear hit follows a completed removal
  (2,138,231 states).

The patched model leaves out:

- PCIDs, global entries, splintered entries and 2 MB entries, so "whatever
  its page" is checked only for X, Y and 1 GB entries, and the rest of the
  rule's reach (every PCID and root slot, global entries) is not.
- guest linear entries with EPT off. In the model a VPID has only one entry
  type, so a removal keyed by type and one keyed by VPID behave alike in the
  bank.
- other sets and banks, so nothing shows that their entries stay.
- an end-to-end check that another VPID's entries stay. Only the removal
  check covers them, as the hand-run copy above shows.
- the faulting page's own 4 KB entry of its own VPID, which a correct run
  never holds, because misses of one page merge into one walk. The bank side
  is shown on the other page's entries.
- guest-physical large entries, and guest-physical lookups in the host
  context.
- the timing of the rule, which is lookups accepted from cycle X + 3, the
  hold of every bank in cycle X + 1, and the removal's slot against fills and
  sweeps. The model's queue orders the removal behind the operations issued
  before the fault and ahead of later ones. The RTL's assertion on the
  dispatch stage and the testbench check the cycles.
- entries with bad parity, which any operation that reads their set clears.
- runs of three commands, INVEPT and the rest of what the release 1.0
  message model leaves out.

Release 2.1 large-page off bit
------------------------------

Configuration bit 16 is not model-checked, because it changes no rule of
fills against commands that the message model holds:

- The configuration that sets or clears the bit is a command like any other.
  It is presented, holds the readies low from cycle c + 1, makes the walks
  allocated before its acknowledge stale and drains the fills already issued
  before it takes effect, exactly as the release 1.0 model's commands do.
- A fill's status is decided at issue from the walk's stale mark and the
  walker's status alone, and the bit enters neither. While the array is off
  a large fill completes as filled and installs nothing, which is the
  model's outcome of a large fill whose entry a later command clears at once.
  The model already allows a lookup after such a completion to miss and walk
  again.
- The bit's clear of the array happens before the acknowledge, inside the
  command, where the model's commands already clear large entries (INVVPID
  and a recycled slot), so no lookup or fill can meet a half-cleared array.

The message model has no configuration command at all (see `What the models
leave out`_), so the bit's own outcomes, by cycle around the acknowledge, are
checked by the testbench cases of the Configuration section of the interface
and not by a model.

Release 2.2 function mends
--------------------------

Neither mend of release 2.2 is model-checked, because each lies where the
models leave out (see `What the models leave out`_):

- The P2 mask spares the way that a fill wrote from the clears of the
  operation one slot behind it. Those clears come from double matches and
  parity, which neither model holds: the message model has no PCID or
  global entry and no parity, and the bank pipeline model has neither
  parity nor two entries that match one tag. The mask changes no slot,
  stall or bypass that the pipeline model checks.
- A fill of a guest-physical walk made with EPT off is not installed. The
  message model has no guest-physical lookup in the host context. The fill's
  status is still decided at issue from the stale mark and the walker's
  status alone, as the model has it.

The testbench's test fills checks both, in cases that fail on the RTL
before the mends (run 313).
