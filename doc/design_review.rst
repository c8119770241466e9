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
by their test (workload, latency, commands, random, resets, fills, contexts,
replacement, roots, large, stalls).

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
     - Bench case fills (invalidate, refill the same way, look up at slot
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
     - Bench case fills (two fills to one bank with an invalidation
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
     - Bench case fills (retries to one page during its fill, for 4 KB and
       2 MB, counting walks and checking for a double hit).
   * - 8
     - A miss merges into a stale walk. After an INVVPID marks walk W stale,
       a new miss to the same page merges into W, whose fill is dropped,
       so no walk serves the miss.
     - medium
     - Misses merge only into walks that are not stale.
     - Bench case fills (invalidation with a walk out, then a miss to the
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
     - The push side of the fetch ingress is held at the west end beside
       its pins, skid load enables come from registered state only, and
       spine buses run on M6. The fetch response path later failed, and the
       fetch responses and completions now pass a return register at the
       west end, which takes fetch to 9 cycles (rows 20 to 26).
     - Run 110 (fetch ingress paths placed at SS, all passing), run 111
       (after the clock tree).
   * - 11
     - The fill's P1 path (SRAM read, compare, victim choice, partner select
       across both channels) was missing from the budget. At about 820 ps
       it is the longest in the partition.
     - medium
     - It is listed in the budgets. If it does not fit, the fill's write
       moves one slot later, and no lookup stage is added.
     - Run 015: the partition routes at SS with +8.9 ps of setup slack on
       the abstract SRAM model, so the write stays at n + 2.
   * - 12
     - An invalidation issued directly behind a fill misses the fill's
       entry. The sweep takes its snapshot of the set at P0, before the
       fill's SRAM write and valid update at P2, so the entry survives the
       acknowledge.
     - high
     - A command's first bank operation and any way-disable clear wait
       until the SRAM write and valid update of all fills already issued
       are done (at most three cycles).
     - Bench case fills (a fill followed by an invalidation of its page at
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
     - Bench cases fills and contexts (faults, stale fills and fills with no way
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
     - Bench case contexts (both pairs installed by fills, checking the miss,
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
       worst command length grows by one cycle, to 77 as recounted in
       row 25, under 80.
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
     - Bench case stalls (walker requests, fills or both held for 200 to
       600 cycles under full lookup traffic, with commands inside the
       stalls). Bench cases random (walker ready in 80% of cycles) and
       commands (90%). Run 111.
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

Fetch return register
---------------------

The fetch responses and completions now pass a return register at the west
end (``u_fetch_return``), which takes the fetch latency to 9. This change was
reviewed from the requirements, the specification and the interface alone.
Where a finding concerned behaviour, the RTL was read to decide whether the
design or the text was at fault. None of the findings is a fault of the RTL,
and each is fixed in the specification or the interface.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The return register to the fetch pins was budgeted at 570 ps, but in
       run 111, with the register spread to x = 342 um, the fetch outputs
       took about 879 ps of the 900. The wire rate of 50 ps per 100 um had
       already put the single-cycle path at 800 ps against 947 ps measured.
     - medium
     - The placement holds the return register and the push side of the
       fetch ingress at the west end beside the fetch pins. The spine paths
       are re-estimated at the measured rate of about 82 ps per 100 um, and
       the register-to-pin path keeps no estimate and takes its figures
       from the runs.
     - Run 111 (after the clock tree, register not held). Run 119 (routed
       with the register held at the west end: no ``if_rsp_*`` or
       ``if_cpl_*`` output fails, where the worst had failed by 35.2 ps
       without the register). Run 123 (final layout: routed setup +37.9 ps
       at SS, sign-off +29.0 ps, flat timing +8.9 ps).
   * - 21
     - No cycle is left for a path that fails. At the measured wire rate
       the fetch IN-to-DS path keeps about 50 ps, and the lookup's P1 path
       rests on a typical-only SRAM model. One more stage on either takes
       fetch to 10 cycles.
     - medium
     - None in the pipeline. The specification states that only layout
       means remain (SLVT cells, placement and repair) and that no pipeline
       change to keep fetch at 9 cycles has been designed.
     - Run 015 (partition routed, +8.9 ps, 1.0% SLVT). Run 113 (the worst
       top path, from the fetch pop side through the large-page compare,
       failed by 129.4 ps after routing). Run 119 (a routed timing ECO with
       SLVT free took the top to +43.9 ps at SS). Run 123 (final layout: routed
       setup +37.9 ps at SS, sign-off +29.0 ps, flat timing +8.9 ps inside
       ``u_bank_0``, 5.0% of the top's cells SLVT against 35%).
   * - 22
     - A configuration that disables way 3 is presented in cycle 0 behind a
       fetch lookup that hits way 3. Read as "the lookups leave the
       pipeline", ``cmd_ack`` could come in cycle 8, before the fetch hit
       in cycle 9.
     - medium
     - No RTL change. The sequencer holds ``cmd_ack`` until the egress
       delay lines are empty, so it is high in cycle D + 7 at the earliest,
       the cycle of the last fetch response ahead (cycle 9 in this case).
       The specification gives this count.
     - The acknowledge check of the testbench in every run, which fails
       when a lookup ordered ahead is still unanswered at ``cmd_ack`` or a
       load-store response comes in its cycle. Bench case commands (way 3
       disabled behind a fetch hit accepted zero to two cycles before the
       presentation, then a miss after the acknowledge).
   * - 23
     - A fill issued to bank 3 in cycle -1 reserves the bank for its write
       in cycle 1, so a fetch lookup to bank 3 accepted in cycle 0 responds
       in cycle 10, and in cycle 11 with a second fill issued in cycle 2,
       although no other port uses the bank.
     - medium
     - The interface lists the causes of a later grant (an earlier lookup
       of the port, another port, a fill, a fill's write slot), each adding
       one cycle to the response.
     - Bench case latency (a lookup at each port behind one and two fills
       to its bank, each response checked in its exact cycle).
   * - 24
     - For a fill issued before a command, the specification gave retry
       once the completion leaves after the presentation, and the interface
       gave filled ahead of the acknowledge. A fetch copy that leaves the
       return register after the presentation had no status rule.
     - medium
     - No RTL change. The status is taken when the fill is issued and
       travels with the completion to every port, fetch included. A fill
       issued up to the presentation cycle completes as filled, and its
       completion can come after ``cmd_ack``. Both documents state this
       one rule.
     - Bench case commands (a fill issued in each cycle from c - 3 to
       c + 1 around a configuration and around a sweep, and the second of
       two fills to one bank held until c + 1, with status and cycle at
       ``ls0`` and ``if`` and a lookup afterwards).
   * - 25
     - Fill A passes DS at edge 1, and fill B, taken one cycle later for the
       same bank, would delay seven waiting lookups. With lookups going
       ahead of fills, the command would take 81 cycles.
     - medium
     - No RTL change. Fills go ahead of lookups at DS, the walker port takes
       no fill in the cycle after a handshake, and a fill issued after the
       presentation is stale and takes no bank slot. The recount gives
       D = 9, F = 10 and ``cmd_ack`` in cycle 77, and 16 for a command
       without sweeps. The earlier 78 assumed a fill issued at edge 2.
     - Bench case commands (longest command, ``sweep_cycles``, and the
       seven-lookup worst case at six positions of the round robin,
       checked against the bound of 80 cycles).
   * - 26
     - The completion was said to leave with the response of the last
       merged miss, while the worked timeline put it one cycle later, and
       the fill write one slot later was not counted.
     - low
     - One rule in both documents. A fill issued in cycle X completes in
       cycle X + 9 at the load-store ports and X + 10 at fetch, at most 11
       and 12 cycles after its handshake. The last response naming the
       walk comes one cycle earlier after an installed 4 KB fill, and in
       the same cycle otherwise or with the later write.
     - Bench case latency (the completion cycle at each port for a 4 KB
       fill issued one and two cycles after its handshake, a fault and a
       2 MB fill). The testbench also checks one completion for each
       waiting port within 16 cycles in every run.

These cases of the review did not fail:

- a fetch hit from the farthest bank without contention in cycle 9, the
  load-store ports in 8, and a large-page hit at fetch in 9
- a walk that all three ports wait on, and a response and a completion in
  one cycle at the fetch port
- a fill against a fetch lookup one slot behind, and a fetch lookup after a
  fetch completion, which sees the fill
- reset with a response in the return register, and the exit from reset
- the fetch responses without back-pressure, the throughput, and the sweeping
  commands, whose fetch responses ahead end long before the acknowledge

Cases that did not fail
-----------------------

These were worked through without a failure:

- the 8-cycle latency (9 at the fetch port since the return register) and
  in-order responses
- three lookups per cycle to distinct banks, and fills to one bank three slots
  apart
- the sweep length, the tag widths, and the partition and top areas
- pin capacity, and spine tracks at 60 to 76% at the centre cut
- clock insertion (about 460 ps) and hold-buffer area (1 to 4%), both
  estimates

Two items could not be checked in the review, since no strap pitch was set
and the SLVT share needs a synthesized netlist. The runs have since measured
both. The static IR drop is 0.39% in the partition alone (run 120) and 1.10%
on VDD and 1.09% on VSS for the whole block at the top (run 123), within the
shares of 0.5% and 1.5%. Both rest on the SRAM power estimate. The top's
figure assumes a feed on every M9 strap every 50 um, and fed from bumps at a
130 um pitch the drop would be 12.5% on VDD and 16.1% on VSS (run 125). SLVT
cells are 1.0% of the partition's cells (run 015) and 5.0% of the top's (run
123), against 35%.

Release 1.1: fault removal
--------------------------

The fault removal of release 1.1 (Fleabane-TLB specification, section Fault
removal) was reviewed twice against the requirements, the specification and
the interface alone: first in the form that removed the page's entries in
its own bank's slot, then in the final form that holds every bank for one
cycle and sweeps the walk's set in every bank. Rows 27 to 34 come from the
first review and rows 35 to 39 from the second. No finding of either review
showed wrong behaviour in the RTL. Where a row names the bench, the case is
in the bench of release 1.1, which ``tb/`` holds from release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - A 4 KB fill held for its bank and a fault taken two cycles after it
       seemed to let the removal meet the fill's write slot, because the
       interface said only that the walker port takes no fill in the cycle
       after a handshake.
     - medium
     - The interface states that ``wk_fill_ready`` is low from the cycle
       after a handshake until that fill is issued, which the RTL already
       did, so decisions are at least two cycles apart.
     - Assertions ``removal_alone`` and ``removal_without_fill`` in the
       patched RTL, in every bench run. Bench test fills, case
       ``faults_write_slot`` (a fault in a 4 KB fill's write slot, and one
       held by ``wk_fill_ready`` behind a delayed fill).
   * - 28
     - With the fill write moved to n + 3, the specification's fallback, a
       fill issued in cycle X - 2 would write after the removal reads the set.
     - low
     - The specification states that the removal relies on the write at
       n + 2, which the partition makes, and what would move with n + 3.
     - No test; the partition is unchanged.
   * - 29
     - The victim choice of fills one and two slots behind a removal, and
       the edge at which a large-page fill is written, were not stated.
     - medium
     - Rows in Meeting on one resource (k = 1 or 2 sees the set before the
       removal, k >= 3 after), and the large-page write at the end of the
       issue cycle in Walks and completions.
     - Bench test fills, cases ``faults_behind_large_fill`` (large fills 18
       and 2 cycles before the fault and 2 cycles after it) and
       ``faults_fill_behind`` (a 4 KB fill one slot behind the removal).
   * - 30
     - The new grant cause named a bank only "whose page it holds".
     - medium
     - The final form takes every bank in cycle X + 1, and the grant-cause
       list says so.
     - Bench test fills, every fault case: lookups on ``ls0``, ``ls1`` and
       ``if`` in every cycle from X - 8 to X + 13, with their grant and
       response cycles checked.
   * - 31
     - A page fault that the core raises on a hit (a store to a read-only
       translation) never reaches the block.
     - medium
     - No change: the interface has no port for it. The interface says that
       the core removes such entries with INVVPID of type individual
       address.
     - Not tested.
   * - 32
     - The staleness of faults after a command was worded too broadly, the
       EPT-root slot of removed entries was not stated, and the partition
       section still sent every address sweep to every set.
     - low
     - Reworded in both documents.
     - Review of the documents.
   * - 33
     - The exact removal needed a 16-way select of the walk's address and a
       16 by 43-bit compare in the large-page array, which did not route in
       the spine of the released top.
     - medium
     - The final form sweeps the walk's set in every bank for the VPID and
       clears every linear and combined large-page entry. The interface
       states what goes.
     - Run 301.
   * - 34
     - A removal in one bank's slot changed the grant logic, whose new copy
       missed setup by 277 to 509 ps after repair.
     - medium
     - The removal marks every bank's write slot for one cycle, which the
       grant logic already reads.
     - Runs 301 and 302.
   * - 35
     - A way-disable configuration presented in the cycle of a fault sends
       its clear to the partitions one or two cycles after the removal,
       which the partition rules did not cover.
     - medium
     - Both are clears of valid bits made bit by bit, so both take effect.
       A row in Meeting on one resource says so.
     - Not tested with a configuration.
   * - 36
     - The interface did not say when the large-page clear takes effect, so
       a lookup granted in X + 2 could not be predicted from it.
     - medium
     - The interface gives the outcome by grant cycle: X + 2 on for the
       large-page array, X + 4 on for the banks.
     - Bench test fills, as row 30.
   * - 37
     - A fault for a walk ID that is not outstanding had no stated effect.
     - low
     - It holds no bank and removes nothing, as the interface now says.
     - Not tested.
   * - 38
     - Entries with bad parity at the swept set do not stay, although the
       interface listed what stays without them.
     - low
     - The exception is stated.
     - Not tested.
   * - 39
     - The fill-issue sentence of the specification, "a later fault" in the
       interface, the update edge in Replacement, the order against a
       command's first sweep and the throughput claim were worded against
       the rules.
     - low
     - Reworded. A beat of a two-beat command that is replaced before its
       second beat was also asked about; that rule is release 1.0's and is
       left as it is.
     - Review of the documents.
   * - 40
     - Spare cells: a spare cut into a net adds two legs of wire, and the
       distance counted only the spare's own output, so a fix at 60 um
       could cost about 180 ps.
     - high
     - Both legs are budgeted (90 ps each), and the slack that a fix at the
       limit needs (about 196 ps) is stated.
     - Floorplan check, spare distance per unit; wire delay, run 304.
   * - 41
     - Spare cells: a new flop in the invalidation sequencer had no stated
       branch at the centre, and a station branch would leave its paths to
       the sequencer on 330 um of unshared tree.
     - medium
     - Spare flops join the branch nearest in x, the centre branch for the
       centre clusters, as the specification now states.
     - Clock table and skew targets of the top (run 307).
   * - 42
     - Spare cells: spare flops are not scan flops, so a used one is not
       tested by scan.
     - high
     - None. The spare flops stay out of the chains by the plan, and the
       specification states that scan does not test a used one.
     - Scan shift check of every chain; floorplan check, spare flops.
   * - 43
     - Spare cells: a new flop needs up to five cells, not one.
     - low
     - Stated, and the mix has inverters, NOR2 and AO22 for six new flops.
     - Review of the documents.
   * - 44
     - Spare cells: a fix of the way match in ``u_bank_7`` falls on the P1
       stage, which has about 10 ps of slack, and a partition fix changes
       every instance.
     - high
     - A P1 fault is fixed at P2 by masking the registered ways. A
       partition fix reaches all eight instances, and its views and flat
       timing are redone.
     - Review of the documents; partition slack, run 307.
   * - 45
     - Spare cells: a new flop in an end pair's station can drive a
       partition input sooner than the 20 ps minimum at FF, and a metal fix
       cannot run hold repair.
     - medium
     - New short paths are padded with the cluster's 24 spare buffers, and a
       new partition input driver is held to the minimum that way.
     - Review of the documents.
   * - 46
     - Spare cells: hold on a new short path through a spare cannot be
       repaired with new cells, and a fix may change base layers.
     - medium
     - Padding with spare buffers, and the fix's sign-off holds the layout
       to the base with ``[frozen]`` ``base_layers``.
     - Review of the documents.
   * - 47
     - Spare cells: "on the root clock" read as ahead of the tree would
       give spare flops 180 ps of skew, and "every input is tied" took in
       the clock pins.
     - low
     - Reworded: ungated sinks balanced by the tree builder, clock pins not
       tied.
     - Clock table of both levels (run 307).
   * - 48
     - Spare cells: a change like release 1.1's maps onto at least 140
       simple gates, more than a cluster of 100 held.
     - high
     - The cluster holds 144 gates and six flops.
     - Floorplan check, spare mix.
   * - 49
     - Spare cells: the ingress, miss queue, egress, fetch return and reset
       pipe have no cluster guaranteed within reach, and cones that end at
       SRAM pins are not traced.
     - medium
     - None. The units are those where a fix is likely, as the plan chose
       them; the centre units lie between centre clusters.
     - Not tested.
   * - 50
     - Spare cells: a cluster centred on the mean of the cells in reach can
       leave the first uncovered cell out of reach.
     - medium
     - The site is taken among unit cells within 25 um of the first
       uncovered cell, as the spare step already did; the floorplan check
       holds every unit cell to 60 um after legalization.
     - Floorplan check, spare distance per unit.
   * - 51
     - Spare cells: the partition's utilization with spares was not
       restated, and the spares serve no function.
     - low
     - Restated in the specification, with the reason for the spares.
     - Floorplan check, utilization.
   * - 52
     - Large-page off bit: a 2 MB fill issued in cycle c while the array is
       off, before a configuration that turns it on, is not installed, where
       the interface's table said it was.
     - low
     - The table's row gives both outcomes: installed when the array is on
       in the fill's issue cycle, else not.
     - Test large (fills around the acknowledge, bit set and clear).
   * - 53
     - Large-page off bit: the specification said that large pages are then
       kept as 4 KB entries of the banks, but the walker is not told, so every
       2 MB or 1 GB access walks again.
     - medium
     - The specification states the cost, and leaves a walker mode that
       returns 4 KB entries to the core. The integration notes say so.
     - Test large (off, on and off again: the pages walk while off).
   * - 54
     - Large-page off bit: "bits 63:17 ignored" overlapped the opcode and
       beat fields, and software of release 2.0 that sets bit 16 now turns
       the array off.
     - low
     - Bits 57:17 are ignored; release 2.0 software must write bit 16 as 0
       (interface and integration notes).
     - Test large (other commands and ignored bits leave the array on).
   * - 55
     - Release 2.1 layout: the new register's wires ran 62.5 and 60.6 um to
       two of its gates, over the 60 um distance, since only the wires to the
       routed logic were held to it.
     - medium
     - The binding holds every wire of the change, between its own gates
       too, to 60 um, and the stage fails above it (longest 51.7 um).
     - ECO stage, spares_used.csv (run 312).
   * - 56
     - Release 2.1 layout: the change adds loads to existing nets, and the
       other endpoints of those nets were not timed.
     - medium
     - make eco-paths times every moved pin, every used spare and the driver
       of every net that the change reads, against release 2.0, and the
       record gives the whole top's figures.
     - make eco-paths and the whole sign-off (run 312).
   * - 57
     - Release 2.1 layout: the document named no clock branch for the new
       register and gave no clock figures after the change.
     - low
     - Named (the centre tree's leaf that its cluster was given), with the
       clock table of the changed layout.
     - make eco-measure, clock table (run 312).
   * - 58
     - Large-page off bit: the register is on no chain and gates the reset of
       64 array registers, so after shift an ATPG capture sees them as
       unknown.
     - medium
     - Scan shift clears the register (in the RTL patch), so the array's
       reset is known at capture.
     - Four-state reset check of the patched top, which starts with three
       shift cycles and wants the register at 0 (``make reset-x-eco``; its
       selftest fails on a copy without the clear). The testbench holds the
       scan enable low.
   * - 59
     - Large-page off bit: the specification named the register by its RTL
       name only, left ``touch_way`` out of the cleared state and called the
       clear a reset, though lookups and fills are still taken.
     - low
     - The layout's flop is named, ``touch_way`` added, and the off state is
       called a synchronous clear.
     - Review of the documents.
   * - 60
     - Large-page off bit: the change held no testbench or reference-model
       update.
     - medium
     - The bench patch adds the bit to the reference model and tests every
       case of the interface's table, reset and other commands.
     - Test large and the random runs (bench patch).
   * - 61
     - The top's drop at the 100 um bump feed had no figure in the documents,
       the 130 um figure was over the share, and the text did not say whether
       the top's figure includes the partition's.
     - high
     - The run of the chosen feed is recorded and named in Measured figures;
       the specification says that the top's check ends at the partitions' M6
       pins and that the block's drop is the sum of both figures. The 2.16%
       of a layout with wider M7 straps is left to the run record, which says
       it is not explained.
     - Run 313 (IR of the release 2.2 layout fed at its bump pins).
   * - 62
     - The IR shares were turned into millivolts at 0.7 V while the targets
       are given at SS, 0.63 V, and the corner of the check was not named.
     - medium
     - The specification says that both checks run at the typical corner,
       where the workload's power is found, and takes the shares at 0.7 V
       there.
     - Review of the documents.
   * - 63
     - The bump count used the average A / (2p²): at 130 um only 7 bumps of a
       net fit (101 mA each), so 'current alone allows 130 um' was wrong.
     - low
     - Whole bumps are counted: 130 um is over the allowance, three rows fit
       up to about 118 um, and 100 um gives 14 and 13 bumps (about 54 mA).
     - Review of the documents.
   * - 64
     - A 40 um pad cannot be drawn in M9, whose widest metal is 2 um, and a
       40 um square crosses straps of both nets.
     - medium
     - The pad is the chip's, on its Pad layer above M9, and reaches only its
       own net's M9 straps through V9; those strap pieces are the block's
       supply pins.
     - Review of the documents; the pins are in the top's LEF (make handoff).
   * - 65
     - The bump array was placed from the die's corner, not the block's, and
       the net of the first bump and the allowed orientation were not given.
     - medium
     - The array starts half a pitch from the block's south-west corner with
       a VDD bump at (50, 50) um, and the block is placed unmirrored; the
       integration notes list the pins.
     - Review of the documents.
   * - 66
     - 'A lookup accepted after a completion with status filled sees the
       fill' also covered fills that are not installed (guest-physical with
       EPT off, no way enabled, array off) and left out later evictions.
     - high
     - The rule holds only for an installed fill, and later fills, double
       matches and parity clears are listed with commands and faults.
     - Review of the documents; the bench's guest-physical test checks the
       miss after such a fill.
   * - 67
     - A guest-physical fill made with EPT off still counted as a 4 KB fill
       in the bank-slot rule, the grant-delay list and the table, so a bank
       fill behind it would be expected a cycle late.
     - medium
     - One term, bank fill, is defined in Walks and completions and used in
       all four places; a fill with no way enabled still takes its slot.
     - Review of the documents; the bench's guest-physical test takes the
       following fill.
   * - 68
     - The specification masked 'the ways that the fill wrote', which would
       include the partner way that the fill rewrites with its old content,
       and keep a doubly matching partner valid.
     - medium
     - The mask is the victim way alone, whose valid bit the fill sets, as
       the RTL has it; the specification says so.
     - Review of the documents; the bench's one-slot-behind test.
   * - 69
     - A large-page fill and a double-match clear of the same entry at one
       edge had no stated outcome.
     - medium
     - An install wins over a double-match, parity or sweep clear at the same
       edge, as the array's logic has it; a row of the table of meetings says
       so.
     - Review of the documents.
   * - 70
     - Configuration said that with no way enabled every 4 KB fill is
       dropped, which elsewhere means a retry.
     - low
     - It now says the fill is not installed and completes as filled.
     - Review of the documents.
   * - 71
     - The documents said that the large-page off register is on no chain and
       cleared by shift, which holds only on spare cells.
     - high
     - The register is an ordinary scan flop on a chain; reset clears it. Its
       input also clears while scan_en is high, which shift does not see, and
       that term is kept from release 2.1's RTL.
     - make scan-shift (20 chains) and make reset-x on the release 2.2
       layout.
   * - 72
     - Text on the bit still described the spare-cell change, and Reset left
       the array's state out.
     - medium
     - Release 2.1 on spare cells is cut to what it did and where it runs
       (commit 3347701), and Reset lists the array as on.
     - Review of the documents.

These cases of the reviews did not fail: a fault behind a 2 MB fill of
the same region, issued two cycles before the fault; a fill issued after the
fault, which stays; a 4 KB fill to the same set two cycles before the fault,
which is installed and then removed; a fault in the presentation cycle of
every command kind, and one cycle later, which is stale; the X + 3 guarantee
on every port; back-to-back faults; the worst command length of 77 cycles
with a fault in it; the current VPID as the walk's VPID; and the completion
status and cycles.

In the review of release 2.1's change these cases did not fail: fills and
lookups by cycle around the acknowledge, a fault with the array off, a VM
entry that recycles a root slot while it is off, the bit cleared and set
again with a fill between, hold at FF on the new register's paths (at least
87 ps in run 312), setup at SS against the 196 ps cost of a fix at the
distance limit (the two cut points with less slack, 115 and 161 ps in run
312, take spares within 34 um of their drivers and loads), and the reset of
the register, of the array after reset and during a configuration.

In the review of the spare plan, a spare gate cut into an existing path adds a
stage and wire, so hold there only improves, and a new stage keeps the worst
command within 80 cycles (78). The spare flops' latency, read as ordinary
balanced sinks, stays within the insertion and skew targets.
