Fleabane-TLB design review
==========================

The plan of Fleabane-TLB was reviewed against the requirements before any
design work. The review worked concrete cases through the plan step by step,
recomputed its budgets, and kept only faults that it could show with a failing
case. Each fault below is fixed in Fleabane-TLB specification, and each row
names the testbench case or the run that covers it. A later change to the
architecture gets the same review and adds its rows here.

Severity is high where the fault returns a wrong or stale translation, loses a
request or livelocks a requester, and medium where it costs extra walks,
breaks a check or misses timing with a fallback at hand. Bench cases are named
by their test (workload, latency, commands, random, resets, review). The
records of placed timing runs in runs/ are to follow.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A lookup one slot behind a fill hits a stale translation. An INVVPID
       clears way 5 of set S, and the retried lookup reaches the bank one
       slot after the fill that reuses way 5. It reads the old tag, the
       fill sets the valid bit at its P2, and the lookup resolves a hit on
       the old frame after the acknowledge.
     - high
     - Tags, valid bits and way enables are all taken at P0. A P2 update is
       seen only by operations with a later P0.
     - Bench case review (invalidate, refill the same way, look up at slot
       offsets 0 to 4 behind the fill). Bank pipeline model.
   * - 2
     - A fill taken from the walker but not yet issued escapes an
       invalidation. Fill F2 waits for its bank behind F1, an INVVPID is
       accepted and marks only the walks still outstanding, the sweep
       passes, and F2 then writes the stale translation.
     - high
     - A walk ID stays in use until its completion, after its fill is
       issued or dropped. All walks in use are marked stale when the command
       is accepted, walks allocated until its acknowledge are stale from
       allocation, and the stale check is made at issue.
     - Bench case review (two fills to one bank with an invalidation
       between them, for 4 KB and large-page fills and for slot
       recycling). Message model with a held fill.
   * - 3
     - A context switch is never accepted, or a lookup slips in beside it.
       With one lookup per cycle something is always in flight, and with
       registered readies a lookup and the switch can be accepted in one
       cycle, so the lookup sees the new context. With the drain counted,
       slot recycling would also pass 80 cycles.
     - high
     - The lookup ports go not ready as soon as a command is at the head of
       the channel. Its operations issue directly behind the last lookup,
       the context changes at the acknowledge, walks allocated before it
       are stale, and the bound is counted from presentation.
     - Bench case commands (back-to-back lookups on all ports with a VM
       entry that recycles a slot), which gives the figure sweep_cycles.
       Message model.
   * - 4
     - Replacement picks a disabled way. With way enables 0x00FF and ways
       0 to 7 valid, the LRU root points at ways 8 to 15, and the fill lands
       in a disabled way that never hits, so the requester livelocks. The
       LRU flops were not reset, so the victim was unknown in four-state
       simulation.
     - high
     - The victim is chosen among enabled ways only, with the LRU tree
       masked. A fill with no enabled way is dropped. Disabling ways clears
       their valid bits in one cycle. LRU flops are reset.
     - Bench case commands (way enables 0x00FF, 0x0001 and 0x0000).
       Four-state simulation after reset.
   * - 5
     - A reset of the block alone leaves the walker and the command sender
       out of step. Walk 0 is out, reset clears the walk table, a new walk 0
       is issued, and the old fill 0 returns and installs a translation of
       the old guest. A handshake in the first reset cycle is lost, and a
       lone second beat of a VM entry decodes as a new command.
     - high
     - ``rst_n`` is the core domain's reset and also resets the walker and
       the command sender. A handshake at the edge that first samples
       ``rst_n`` low counts on neither side. Ready flops take the raw
       ``rst_n``. Two-beat commands mark their first beat.
     - Bench case resets (minimum length in mid-traffic with walks out, in
       each cycle of a two-beat command, from a random start state, and an
       access in the first cycle after reset).
   * - 6
     - Scan outputs tied low in the RTL fail equivalence after stitching,
       because the netlist drives ``scan_out`` from the last flop of each
       chain.
     - medium
     - ``scan_en`` is held at 0 and the scan outputs are taken off the
       compared outputs for the equivalence run, with the reason written
       in its setup. Sign-off lists the scan ports as inserted.
     - Equivalence run in CI on the stitched netlist. Scan shift simulation
       through every chain.
   * - 7
     - A walk is forgotten before the lookups already in flight see its
       fill, so they start a second walk, and a second large-page entry
       for one page follows.
     - medium
     - A walk stays matchable for merging until the lookups that passed DS
       before its fill became visible have left. Large-page fills overwrite
       a matching entry.
     - Bench case review (retries to one page during its fill, for 4 KB and
       2 MB, counting walks and checking for a double hit).
   * - 8
     - A miss merges into a stale walk. After an INVVPID marks walk W stale,
       a new miss to the same page merges into W, whose fill is dropped,
       so no walk serves the miss.
     - medium
     - Misses merge only into walks that are not stale.
     - Bench case review (invalidation with a walk out, then a miss to the
       same page, checking that a new walk is issued).
   * - 9
     - The individual-address INVVPID leaves splintered entries. A guest
       2 MB page mapped by 4 KB EPT pages is held as 4 KB entries in all
       banks. INVVPID of address G clears only the set of G, and G + 4 KB
       still hits the old frame after the acknowledge.
     - high
     - A spare tag bit marks splintered entries. The individual-address
       scope also sweeps all sets for splintered entries of the VPID whose
       VA[47:30] matches, and the large-page array likewise.
     - Bench case commands (splintered fills across banks, INVVPID of one
       address, lookups to each 4 KB page of the region after the
       acknowledge).
   * - 10
     - The fetch ingress at the centre misses setup. 495 ps outside, 240 ps
       of wire and 105 ps to the skid load enable, with setup, uncertainty
       and derate, come to about 913 ps against 900.
     - medium
     - The fetch ingress is placed at the west end beside its pins, skid
       load enables come from registered state only, and spine buses run
       on M6. If the response path fails, a fetch return register at the
       west end takes fetch to 9 cycles.
     - Placed timing run of the top at SS, fetch port paths (runs/, record
       to follow).
   * - 11
     - The fill's P1 path (SRAM read, compare, victim choice, partner select
       across both channels) was missing from the budget. At about 820 ps
       it is the longest in the partition.
     - medium
     - It is listed in the budgets. If it does not fit, the fill's write
       moves one slot later, and no lookup stage is added.
     - Placed timing run of the partition at SS, worst fill path (runs/,
       record to follow).
   * - 12
     - An invalidation issued directly behind a fill misses the fill's
       entry. The sweep takes its snapshot of the set at P0, before the
       fill's SRAM write and valid update at P2, so the entry survives the
       acknowledge.
     - high
     - A command's first bank operation and any way-disable clear wait
       until the SRAM write and valid update of all fills already issued
       are done (at most three cycles).
     - Bench case review (a fill followed by an invalidation of its page at
       each slot offset). Bank pipeline model.
   * - 13
     - No command changes the PCID when software loads CR3 without a VM
       exit, so lookups hit the translations of another process.
     - high
     - A PCID-switch command loads the PCID at its acknowledge, and VM exit
       carries the host PCID.
     - Bench case commands (non-global entries of two processes under one
       VPID, with PCID switches and a VM exit between lookups).
   * - 14
     - A page fault or a fill that cannot be cached never reaches the
       requester, which then retries forever.
     - high
     - A miss returns its walk ID, and each port waiting on a walk gets one
       completion (filled, fault or retry) with the translation.
     - Bench case review (faults, stale fills and fills with no way
       enabled, one completion for each waiting port within 16 cycles).
       Bench case random.
   * - 15
     - Two entries can legally match one lookup. A non-global entry and a
       global one under another PCID both match in a bank, and a 2 MB and a
       1 GB entry both match in the large-page array. The payloads are
       mixed and the frame is wrong.
     - high
     - Several matches in one structure give a miss there and are all
       cleared. A large-page hit wins over a bank hit.
     - Bench case review (both pairs installed by fills, checking the miss,
       the clear and the single walk that follows, and a large-page and a
       4 KB entry on one address).

Later changes
-------------

Four changes after the first layouts alter the plan. Each was worked through
in the same way before it was kept.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - change and the case worked through
     - severity
     - result
     - covered by
   * - 16
     - The fetch ingress is split into a push side at the west end and a pop
       side at the centre, and its ready sees pops one cycle late. Case: a
       fetch lookup in every cycle while dispatch pops in every cycle. With
       two entries the late pop closes the ready in every other cycle.
     - medium
     - The fetch ingress has three entries, so the ready stays high under a
       sustained stream. The load-store ingresses keep two entries. The
       worst command length grows from 77 to 78 cycles, under 80.
     - Bench case workload (3.00 lookups per cycle) and latency. Run 110.
   * - 17
     - Walk requests leave through a two-entry buffer whose ready moves only
       a read select. Case: the walker holds ``wk_req_ready`` low for many
       cycles while misses keep allocating walks, then takes one request a
       cycle. A request must not be lost, doubled or reordered.
     - high
     - The queue sees each pop one cycle late and sends only into a free
       entry, so no entry is overwritten. Requests leave in allocation
       order at one a cycle.
     - Bench cases random (walker ready in 80% of cycles) and commands
       (90%). Long stalls of the walker are not in the bench. Run 111.
   * - 18
     - The fill buffer loads in every cycle in which ``wk_fill_ready`` is
       high, not only on a transfer. Case: a cycle with the ready high and
       no fill, while an older fill is still being decided.
     - medium
     - The ready is low while the buffer holds a fill, so a load without a
       transfer only writes an empty buffer, which its valid bit ignores.
     - Bench cases fills and random.
   * - 19
     - The partition's clock-port latency falls from 283 to 192 ps at SS,
       and the top's tree is rebuilt to deliver the partitions early by
       the new figure. Case: a station register launching into a partition
       input and a partition output captured by the station's return
       register, in all eight contexts.
     - medium
     - The partitions' registers and the top's registers share one mean
       arrival again. The figures are in the flat-timing clock table.
     - Runs 015 and 112, flat timing.

Cases that did not fail
-----------------------

These were worked through without a failure:

- the 8-cycle latency and in-order responses
- three lookups per cycle to distinct banks, and fills to one bank three slots
  apart
- the sweep length, the tag widths, and the partition and top areas
- pin capacity, and spine tracks at 60 to 76% at the centre cut
- clock insertion (about 460 ps) and hold-buffer area (1 to 4%), both
  estimates

Two items were not checked, and stay open until their first runs. IR drop
could not be recomputed because no strap pitch is set yet, and the SLVT share
needs a synthesized netlist.
