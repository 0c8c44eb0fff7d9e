======================
Eure-MMT design review
======================

The plan was reviewed before design work, with only the requirements and the
plan in hand, by reviewers who had no part in it. They worked concrete cases
through it by hand. The changes that followed (key order and release, the age
limits, the ring reset, the memory timing) were reviewed again in the same
way. Each finding below is fixed in *Eure-MMT specification* and
*Eure-MMT interface*. Runs named ``+test=NAME`` are runs of the
testbench ``eure_tb``.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At the end of an orbit a crossing counter cleared by ``tim_bcr``
       jumps from 3,563 to 0, which moves every stored age by 5. Rows emptied
       a few crossings earlier then read as live, and one noise hit fires a
       strength-8 candidate.
     - serious
     - Stored stamps, ages and the scrubber use ``age_ref``, which only
       strobes advance. Only ``ref6`` follows ``tim_bcr``, L strobes later,
       and the mapper also accepts ``ref6_prev``.
     - ``+test=wrap``
   * - 2
     - Two planes wait on one full bank, and whenever it has room each blocks
       the other, so neither enters. Their FIFOs overflow after about 18
       cycles, and the planes that need the neighbouring banks stall behind
       them.
     - serious
     - One reservation per bank, held by the plane that has waited longest
       (rotating tie-break) and released when it enters. The mainline RTL
       after release 1.5 replaces it with queue slots of each plane's own
       (see `Review of the queue slots per plane`_).
     - ``+test=admission``, ``+test=workload`` (``hits_lost`` = 0)
   * - 3
     - With W = 4 a hit of the previous crossing passes the mapper, then a
       strobe moves the counts on and the scrubber empties its row. The hit
       issues with the empty bytes inside its window and fires a one-hit
       candidate of strength 8.
     - serious
     - Only bytes below an age limit take part, updates aged 3 or more at
       issue are dropped and counted, and the scrub period is set against the
       4-bit wrap.
     - ``+test=scrub``
   * - 4
     - A track at strips 800 to 807 lies in roads 99 and 100 (banks 3 and 4),
       and with a backlog in bank 3 road 100's candidate leaves before road
       99's is formed. Both leave, and noise hits or a late lane fire a
       counted road again.
     - serious
     - A bank fires only when the strength rises. Each bank holds its
       candidate, the arbiter compares held neighbours in each cycle and
       releases a candidate only after both neighbour banks have tested
       all entries up to its key.
     - ``+test=admission`` (``admit_backlog``, ``admit_neighbours``), ``+test=latency``, workload candidates
       against the model
   * - 5
     - The collector holds one candidate while both candidate buses bring an
       unrelated one in the same cycle, and one is lost. A merge node given
       both roads of a track keeps one by position, possibly the weaker.
     - serious
     - The collector does not drop candidates. It takes released candidates one a cycle,
       oldest first, and tells the bank. Only the arbiter removes
       candidates.
     - ``+test=burst`` (``cand_per_cycle``)
   * - 6
     - After an odd number of accesses both handshake toggles are 1, and a
       core reset clears the acknowledge, so after release the core replays
       the last write. A request during core reset completes with no error.
     - serious
     - On release each side copies the other side's synchronized toggle into
       its own. The ring answers status 0x01 until the core is ready.
     - ``+test=resets``, ``+test=ring``
   * - 7
     - With both FIFO pointers at 13, a core reset clears the read pointer
       while the write pointer stays. The Gray pointer jumps three bits, and
       the core reads 13 entries from an 8-entry FIFO, five of them twice.
     - serious
     - FIFO pointers are reset only by their lane reset. During a core reset
       the read side steps up to the write pointer and discards. After a lane
       reset the write side waits for the read side's ready flag.
     - ``+test=resets``; unit bench ``front_lane_tb`` (occupancy 0 to 8 on both sides, no entry read twice)
   * - 8
     - The slope was the mean of planes 0 and 7 minus the mean of planes 1
       and 6, which is zero for a straight track through two equal
       quadruplets.
     - serious
     - Slope is the mean of planes 6 and 7 minus that of planes 0 and 1,
       times an inverse lever arm chosen by the precision planes present.
     - ``+test=window`` (fits of known slope); unit bench ``back_fitter_tb``
   * - 9
     - A 12 um channel between road macros was to hold two banks' logic and
       the hold buffers of 284 macro inputs, 103 to 127% of its area, and
       the core width leaves no room to widen it.
     - serious
     - The 13 um channel holds only the macro input registers, read capture
       and hold buffers. The rest of each bank sits at the channel mouth, the
       macro clock pins are tapped early, and the width budget is written
       down.
     - channel density check after global placement in CI
       (``flow/check_floorplan.py``)
   * - 10
     - A queue holds A (plane 0, row 3, stamp 5), B (plane 1, row 3, stamp
       4) and C (plane 1, row 3, stamp 5). A and C issue together, and B then
       overwrites plane 1 with the older hit.
     - minor
     - An entry joins the head's group only if no older queued entry has the
       same row and plane.
     - ``+test=admission`` (``admit_coalesce``)
   * - 11
     - The first constant write after a core reset lands in the middle of the
       memory clear and is zeroed.
     - minor
     - The ring answers status 0x01 until the clear has ended.
     - ``+test=resets``
   * - 12
     - No ASAP7 scan flop has a reset pin, so asynchronously reset flops
       cannot be scanned, and a synchronous lane reset needs rx_clk running.
     - minor
     - Synchronous resets behind ``reset_sync``, the synchronizers left out
       of the chains, and each reset held four cycles with its clock
       running.
     - scan shift simulation through all chains, ``+test=resets``
   * - 13
     - About 2,600 macro inputs at two to six hold buffers each, the clock
       trees and repair add 8,000 to 15,000 instances to the synthesized
       count.
     - minor
     - The size is the synthesized logic count. The layout's instance
       counts are recorded.
     - placed and routed cell counts in ``runs/``
   * - 14
     - The kit's Liberty charges 1.345 pJ per edge on each macro clock pin
       and sign-off adds 1.6 mW per road macro on top, about 140 mW for the
       20 macros instead of 35.
     - minor
     - Keep the conservative sum, gate the macro clocks with their port
       enables, size the grid for it and state what the drop rests on.
     - sign-off's power and ir checks
   * - 15
     - With every word valid the lanes offer exactly 3.2 hits/ns, and the
       hits still in flight at the end of a fixed run make it read 3.199.
     - minor
     - Count the hits offered in a steady-state window of whole lane cycles
       that are written, per ns of that window.
     - ``+test=workload`` (``hits_per_ns``)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Two neighbouring banks each hold a candidate and have a second one
       waiting in the fire stage, all from hits accepted in one cycle. Each
       held candidate waits for the other bank to test its waiting entry,
       which cannot happen before that bank's held candidate leaves, so both
       banks stall for good.
     - serious
     - Entries are ordered by key (accept cycle, plane). The watermark is the
       key of the oldest untested entry, a candidate waiting in a stalled
       fire stage counts as untested, and the straggler wait is waived
       towards a stalled bank. Any wait then points to an older key.
     - ``+test=admission`` (``admit_backlog``, ``admit_neighbours``), ``+test=workload``
   * - 2
     - With W = 4 an update can issue at age 2 while a plane of the same
       track three crossings older has reached age 5. With bytes taking part
       only up to age 4, that plane is lost and the coincidence does not
       fire.
     - serious
     - Bytes take part up to age 5 and are emptied from age 6, with each row
       scrubbed every 8 crossings. The largest ages reached are 14 for a live
       byte and 15 for an empty one.
     - ``+test=window``, ``+test=wrap``
   * - 3
     - After an odd number of accesses a ring reset alone clears the request
       toggle while the acknowledge is 1. The core sees the toggles differ
       and starts a false access with the old held request.
     - serious
     - While the synchronized ring reset is active and no access runs, the
       acknowledge follows the synchronized request and no access starts.
       On release the ring node copies the acknowledge into its request.
     - ``+test=resets``
   * - 4
     - A row was read and written on one edge, relying on the macro to
       return the old word. The read and write clocks pass separate clock
       gates and can arrive in either order, and when the read returns the
       new word the old and merged words match and the candidate is lost.
     - serious
     - The write lands at a later edge than the read, and each pending or
       same-edge write to the row is forwarded into the read data.
     - ``+test=admission`` (``admit_coalesce``), ``+test=scrub``
   * - 5
     - A track whose last lane arrives a lane period late first fires a
       weaker candidate in one road. Its neighbours have tested everything up
       to its key, so it leaves before the late hits make the adjacent road
       stronger, and two candidates leave for one track.
     - serious
     - Release also waits until the bank and its neighbours have tested
       all entries accepted up to 4 cycles after the candidate's (the
       straggler wait). A plane held up at admission is covered by a hold:
       while a plane in a backlog reports the candidate's crossing or one of
       the three before it, the candidate stays and its settle cycle moves
       up. Both waits are waived towards a stalled bank, where a second
       candidate can still leave (wrap run drawn with generator seed 8).
     - ``+test=admission`` (``admit_late_lane``, ``admit_neighbours_redraw``,
       ``admit_backlog``), ``+test=latency``; unit benches ``core_tb``
       (``hold``) and ``back_arbiter_tb``


Reviews of the release changes
==============================

The release rule that closed the burst rate (``settled`` flags, commit e973da4)
and the admission hold that closed the admission run (commits 71076ea and
d64fb1d) each went to a review of their own, by reviewers who had no part in
them, with the requirements, the plan, the specification and the change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Release rule. A track of road 135 has six planes accepted in cycles
       167 to 171. Plane 3 waits at admission from cycle 175 to 179 because
       bank 6 is full, and the strength-6 candidate leaves in cycle 179
       through the new lower flag while bank 6's watermark still trails. The
       old rule held it, and two candidates leave for one track.
     - medium
     - The admission hold: a held candidate is not released while a plane
       of its crossing waits at admission.
     - case ``min15``, which fails on e973da4 and passes from 71076ea on
   * - 2
     - Release rule. The change adds 3,254 logic cells, which puts the
       synthesized cells and macros at 57.9% of the core of that time,
       0.06 points inside the floorplan check's window.
     - low
     - The core was sized again at the RTL freeze (56.0%).
     - ``make ci-check-floorplan``
   * - 3
     - Admission hold. With generator seed 22 the seven admission cases
       played in order lose a hit. Bank 6 keeps its candidate under the hold
       for 39 of 70 cycles while a plane backed up behind banks 5 and 6 waits
       about 50 cycles, and that plane's crossing-14 hit is dropped for its
       stamp. Road 790 then leaves at strength 7 and the strength-8 candidate
       is missing.
     - serious
     - The hold is waived while the candidate's own bank is stalled, as the
       straggler wait is (commit b717516). It only releases earlier.
     - the seed-22 admission cases, which pass from b717516 on
   * - 4
     - Admission hold. Two full tracks go to two rows of one bank and all
       eight planes then send five noise hits each into the bank seven
       places on. The planes back up on that bank, a strength-8 candidate
       whose release conditions are all met is held, the bank stalls 37 to
       40 cycles, and the scrubber's visit assertion fires.
     - serious
     - Same fix as no. 3. Stalls in these cases are now at most 2 cycles.
     - the four stall cases, which pass with assertions from b717516 on
   * - 5
     - Admission hold. With a longer hold the own-bank stall waiver fires
       more often: with seed 70 (roads 694 and 230) and seed 15 (roads 502
       and 486) a weaker candidate leaves while its own bank is stalled.
     - minor
     - None. This is the known weakness of a single held register per bank,
       listed as open.
     - listed in the pending list

Review of the second candidate register
=======================================

The runs ``wrap_stalled_bank`` and ``admit_stalled_bank`` failed on the frozen
RTL, because a stalled bank waived its own straggler wait. The proposed fix, a
next register behind the held register of each bank, went to a reviewer who
had no part in it, with the requirements, the specification and the change.
The reviewer worked cases by hand and ran nothing. Findings 1 to 3, 5 and 8
changed the rules before the RTL was written (commit 176b6ed). The unit cases
named below are in the core and back-end unit benches.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Road 576 at strength 6 waits in the next register. The held candidate
       of road 544 is taken at the edge at which road 576 fires at strength
       8. Placing the new candidate against the registers as they stood put
       the strength-8 one into the next register while the strength-6 one
       moved up, and both left, with no stall at all.
     - serious
     - Drops, the take and the move are applied first, and the new
       candidate is placed against the registers as they will stand.
     - unit case ``stronger_at_take``; ``wrap_stalled_bank`` passes
   * - 2
     - The held candidate is dropped while a stronger one of its own road
       fires and the next candidate moves up. Both write the held register,
       and one of them is lost.
     - serious
     - Same order of work. The next candidate moves up and the new one goes
       into the next register.
     - unit cases ``drop_with_own_road`` and ``replace_and_move_up``
   * - 3
     - The next candidate is dropped at the edge at which the held register
       empties. If it moved up it would leave beside the neighbour that
       dropped it, and a candidate firing in that cycle would stall the bank
       with only two roads.
     - serious
     - A dropped next candidate never moves, and a next register that is
       dropped or moves counts as empty.
     - unit case ``next_drop_at_take``
   * - 4
     - Three roads of one crossing fire in one bank within the straggler
       wait. The third stalls the bank, and the first leaves at strength 5
       before its late planes raise it to 7.
     - serious
     - None with two registers. Keeping the own wait in a stall closes a
       loop. Listed as a known weakness in the specification.
     - ``admit_stalled_bank`` (four tracks in every bank) passes from
       b771d5e on; whether a bank stalled with three roads in it was not
       traced
   * - 5
     - A released held candidate of road A waits for the collector, road B
       is next, and road A fires again. The bank stalls with two roads,
       against the change's claim that a stall needs three.
     - minor
     - The specification states both ways to stall.
     - unit case ``released_fires_again``
   * - 6
     - A late lane beside a bank that holds two other roads and fires a
       third. The neighbour is stalled, its straggler wait is waived, and a
       weaker candidate leaves first.
     - minor
     - None. Listed with finding 4 as a known weakness.
     - ``stall_neighbours`` played after ``admit_row_square`` fails on it
       (road 657 beside road 656), a listed miss
   * - 7
     - No rule bounds a stall. A chain of banks that each fire three roads
       a few cycles apart stalls the seventh bank of the chain for about 24
       cycles, past the scrubber's 22-cycle margin, and a 15-bank chain for
       about 45.
     - serious
     - None in the design. A deadline assertion checks every visit, and the
       case ``scrub_chain`` builds the chain through 15 banks.
     - ``scrub_chain`` (longest stall 11 cycles, deadline met, run scrub-01);
       listed as ``scrub_stall_bound``
   * - 8
     - With W = 1, a weaker candidate of the next candidate's road from a
       later crossing was discarded, so that crossing's track gave no
       candidate.
     - minor
     - A candidate replaces or is discarded against one of its own road
       only when their stored stamps are less than W apart.
     - unit case ``window_one_next``

The reviewer also worked the deadlock cases through the new rules (a held
candidate replaced by its own road while a next candidate waits, interleaved
keys in neighbouring banks, two stalled neighbours with a shared accept cycle)
and found every chain of waits falling strictly in key or ending at a bank
that is not stalled. The shared-accept-cycle case of the second review still
passes in ``back_arbiter_tb``, and the stalled-neighbours case of
``back_flow_tb`` passes with three roads per bank and fails with the stalled
bank's waiver removed. The reviewer did not check timing, area or the traces
of the two draws.

Review of the waiting candidate compare
=======================================

``stall_neighbours`` played after ``admit_row_square`` failed at commit 2716372:
road 657 waited in stalled bank 1 while road 656, of equal strength, was
released under the waiver towards a stalled bank, and road 657 left after it.
The change that lets the arbiter judge a waiting candidate went to a reviewer
with the requirements, the specification and the change, before the RTL was
committed (commit 49776e8).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The change did not say from which cycle a waiting candidate is shown.
       Shown a cycle after the waivers see the stall, road 656 is released
       first and road 657 still leaves. Shown from a stall decided in the
       same cycle, the stalls and drops of two neighbouring banks form a loop
       with two solutions.
     - serious
     - The waiting candidate is shown exactly while the bank's registered
       stall flag is set, the same flag that the waivers read.
     - ``admit_stalled_bank`` passes from 49776e8 on; arbiter bench case
       ``waiting road beside an equal held one is dropped``
   * - 2
     - Road 655 drops road 656 in the cycle in which road 656 drops the
       waiting road 657, so road 657 is lost although no rival remains.
     - minor
     - None. Pairs are judged on their own, as before. The specification
       says so.
     - flow model of ``back_flow_tb``, which judges pairs the same way
   * - 3
     - The change stopped counting a dropped waiting candidate in the
       watermark at the edge of its drop, against the rule that a drop
       reaches the watermark a cycle late.
     - minor
     - The watermark counts it for one cycle more, as for the other drops.
     - no case of its own; the top-level runs pass with it
   * - 4
     - The text still said that no candidate is lost in a bank, and did not
       say whether these drops count in ``CANDIDATES_DROPPED``.
     - minor
     - Reworded, and every drop counts.
     - ``front_ring_tb`` counter case, with random drop events on all 48
       inputs

Still uncovered, as the reviewer showed: entries frozen behind a waiting
candidate (a bank first stalled on another road) and a straggler behind a
dropped waiting candidate can still make a candidate that leaves after a
neighbour released under the waiver. The reviewer did not check timing, area,
latency or throughput.

Review of the admission hold's newer stamp
==========================================

``window_bound_backlog`` in the window run failed at commit 979dbb2 (RTL of
49776e8): with W = 2 and a far bank flooded in the crossing before, bank 4
held road 356 (stored stamp 14) while plane 0 of its equal-strength neighbour,
road 355, waited at admission with stored stamp 15. The hold looked only at
road 356's stamp and the three before it, so road 356 was released before road
355 fired, and both left. Hits sent in one crossing carry the current or the
previous stamp, so a rival of the same send crossing can be one stamp newer.

The change, that the hold also applies while the reported set holds the
stamp after C's, went to a reviewer with the requirements, the specification
and the change before the RTL was committed. That form made the failing case
pass but lost a hit in ``scrub_busy_bank``, so a second form, which counts the
newer stamp only while the bank's next register is empty, went to a second
reviewer. The second form is the one committed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Unconditional form: planes backed up on a busy bank nearly always
       carry the current crossing's stamp, so a candidate one crossing older
       saw its stamp + 1 reported almost every cycle. In ``scrub_busy_bank``
       (W = 4) bank 8 held its candidate for 44 cycles instead of 3, filled
       both registers, stalled, and a hit of plane 5 was dropped for its
       stamp (``HITS_ACCEPTED`` 246 of 247).
     - serious
     - The newer stamp holds C only while the bank's next register is empty.
     - ``scrub_busy_bank`` in the scrub run
   * - 2
     - Loops: the new wait is on planes whose heads need banks that are
       neither stalled nor reserved for a plane that needs a stalled bank,
       as before, and on C's own next register, which waits on nothing.
     - none
     - None.
     - reasoning only
   * - 3
     - The stamp index must wrap at 16 (stamp 15 holds for stamp 0).
     - minor
     - The index is a 4-bit sum.
     - no case of its own
   * - 4
     - Each cycle of hold moves C's settle cycle, so after the new term ends
       C still needs the watermarks or row flags to pass the later settle
       cycle. A second candidate of another road in that time stalls the
       bank where C would already have left. Measured in ``scrub_chain``:
       longest stall of bank 8 7 cycles before the change and 9 after, with
       the last visits of a strobe read 32 cycles after it in both. The
       settle cycle also moves while C's own bank is stalled, which the
       specification did not say.
     - medium
     - None in the RTL. The specification now says that the hold can delay a
       candidate into a stall and that the settle cycle moves during a stall.
     - ``scrub_chain`` with the scrubber's deadline assertion
   * - 5
     - A candidate sent on time in crossing S is also held by the next
       crossing's planes with stamp S + 1. While held, it can meet a candidate
       of the next crossing in an adjacent road and drop it, or be replaced by
       it in its own road (W of 2 or more). The reference model never
       compares candidates of different send crossings, so it expects both.
       The unconditional form did this almost every cycle, the committed form
       only while the next register is empty, and the old hold in a smaller
       form through late hits of stamp S. Derived, not run.
     - medium
     - None in this change. A hit taken at the previous crossing's stamp
       could mark its entry and candidate, so that only such a candidate is
       held for the stamp after its own. Listed as a known weakness.
     - no case written
   * - 6
     - With the next register occupied, a rival one stamp newer behind a
       backlog is not covered, and both candidates can leave. It needs the
       candidate's hits sent a crossing late, a candidate of another road in
       its bank and an admission backlog at the same time.
     - medium
     - None. Listed as a known weakness.
     - no case written
   * - 7
     - The new term adds a 4-bit increment, a 16-to-1 select and a gate into
       the release decision, which must settle in one cycle.
     - minor
     - None.
     - sign-off timing of the layout

The reviewers ran the bench at the RTL and at each form (all runs pass with
the committed form, ``hits_per_ns`` 3.2, none lost, isolated latency 21,
loaded latency 29) and a probe that counted stalls and hold cycles in a copy
of the bench. The worst latency of ``scrub_chain`` rose from 57 to 80 cycles
and of ``scrub_busy_bank`` from 46 to 51. They did not run the unit benches,
sign-off, mutants, synthesis or timing, nor the cases they proposed for
findings 5 and 6, and did not check two ``tim_bcr`` on consecutive strobes.

Review of the visits of a frozen bank
=====================================

Nothing in the design bounded a candidate stall, and a stall froze the scrub
visits with everything else, so the wrap margin rested on stalls staying
short (``scrub_stall_bound``). A stall limit was considered first: after a
number of stall cycles the held candidate would be released with its waits
waived and taken first by the collector. It was set aside because the
visits make no progress during any stall, and stalls repeat: every update
group that fires into full registers starts one, and up to four groups sit
in the frozen stages. One-cycle stalls at every update group already bring
the pipeline below the 8 visits per crossing that the scrubber needs (6.3
visits in 26 cycles when the stall ends by a take, 5.0 by a drop, on the
reviewer's model of the bank). The change instead lets a frozen bank's
visits go on on its idle memory ports (see *Eure-MMT specification*,
Scrubber). It went to a reviewer with the requirements, the specification
and the change, before the RTL was written. The reviewer worked the cases by
hand and on a cycle model of one bank, which matched the RTL's visit reads
in 10 runs on the unchanged bank, and searched it for the latest visit read
with stalls chosen by an adversary.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A visit in the merge stage writes row 12 at the edge at which the
       slots' first read after a one-cycle stall reads row 12. The read gets
       the old word, and nothing forwards the visit's write, against the
       memory timing rule. No result changed in the cases worked.
     - medium
     - The slots read again only after the visit path's last write has
       landed. A bank assertion holds that no slot read falls on the edge of
       a visit path write.
     - the bank assertion in every run; unit case ``visit_same_row``
   * - 2
     - A flag that keeps an aged byte out of a frozen word breaks forwarding
       if it is taken on the word as read, and it is needed across a single
       strobe: an empty byte read at age 15 in a frozen update's word
       reaches 16 (read as 0) at the next strobe.
     - medium
     - The flag is taken per plane on the byte after forwarding, set in any
       frozen cycle in which it is aged, and cleared when a new word is
       captured.
     - unit cases ``visit_forwarded`` and ``visit_sticky``
   * - 3
     - The change's text let a tail start visits whenever one was in flight,
       so a tail drained every owed visit even when the scrubber was not
       urgent (7 cycles against 1 in the chain on the model).
     - medium
     - After the stall, a visit starts only while the scrubber is urgent.
     - unit case ``visit_tail``
   * - 4
     - During a tail the bank's watermark stays at its frozen test stage's
       key, its own straggler wait is no longer waived, and planes waiting
       for it are reported to the admission hold again, so neighbours wait
       for the tail too and stalls along a chain grow. Worst latencies and
       queue ages grow with them.
     - medium
     - None in the design, since no wait loops through a tail. The effects
       are measured and stated in the specification.
     - run scrub-02: bench runs and the 40 draws of the chain before and
       after
   * - 5
     - The write port was driven by the test stage's registers, which hold
       the frozen group, so a visit path write could reach the macro only
       through a select after them, against the rule that each macro input
       comes straight from a register in the channel.
     - medium
     - The write port has registers of its own, loaded from the merge stage
       as a group enters the test stage, or from the visit path. The stored
       stamps of a visit path read are captured in flops before their ages
       are taken. Counted in the size.
     - ``make size-report`` in the changed copy (run size-06)
   * - 6
     - The first sketch of the bound had a false step: after the next
       strobe the scrubber is not urgent while the last visit of the
       strobe before can still sit in a read slot, and two one-cycle stalls
       ended by drops delay it from cycle 34 to 40.
     - medium
     - The bound is derived as in the specification: 40 cycles after the
       strobe. An assertion in the scrubber checks it.
     - the read bound assertion in every run; unit case ``visit_bound``; adversarial search on the RTL (run scrub-02)
   * - 7
     - The numbers of the rejected stall limit were off (restart about 1.1
       cycles after a take and 2.2 after a drop, not about 4).
     - minor
     - Corrected above.
     - the reviewer's model
   * - 8
     - Other 4-bit stamps wrap after about 14 crossings of freeze.
     - minor
     - The specification states that the design assumes freezes well under
       13 crossings (the chain's estimate is about 45 cycles).
     - none practical
   * - 9
     - Reset values of the new flags were not given.
     - minor
     - Every new register resets, and a visit path write registered before
       a core reset lands at the first reset edge, which the clear then
       rewrites.
     - the four-state reset check; unit case ``reset_stalled``
   * - 10
     - Text: only a merge-stage visit takes its ages in the first stall
       cycle; the urgent condition needs visits owed; cycle 11, not 10; the
       scrubber's assertion must allow visit path starts; a frozen visit
       passes the updates frozen ahead of it, with the outcome of issue
       order; updates keep half the slots except in tails.
     - minor
     - The specification and the interface say so.
     - none
   * - 11
     - Worked with no fault: two stalled neighbours with a shared accept
       cycle, the own bank's stall beside an admission backlog, ``tim_enable``
       low during a stall, a strobe in the cycle a visit starts, takes its
       ages or writes, and in the first and last cycle of a tail, write order
       between visits, done visits, read order, the collector, loops through
       the tail.
     - none
     - None.
     - reasoning and the reviewer's model

The reviewer found the bound at 40 cycles after the strobe, against the
strobe after next at 52 or later, reached on the model with 16 visits unread
at the strobe, the next strobe 27 to 31 cycles later and one-cycle stalls
ended by drops in cycles 32 and 35. The reviewer did not run the testbench,
synthesis or timing, did not review the arbiter's or collector's RTL, and did
not check two ``tim_bcr`` on consecutive strobes or a window change during a
freeze.

Review of the write port's offsets
==================================

Release 1.2 gave each bank's write port registers of its own, so that a visit
path write reaches the macro straight from a register. Its 32 offset registers
hold the same value as the test stage's offsets in every write but a visit path
write, whose offsets are zero. The change drives the macro's offset data
straight from the test stage's offsets and splits each byte's write mask into
the stamp nibble and the offset nibble, with an 8-bit register for the offset
nibbles. A visit path write clears that mask, so it writes the empty stamp and
leaves the emptied byte's offset as it was. An empty byte never takes part,
so its offset is never read into a candidate. The reason is the size miss
(run size-07, write port registers: 816 flops and 6,108 cells in the banks),
and the estimate was 24 flops fewer a bank, about 1,100 cells and 170 um2.
The change went to a reviewer with the specification and the change only,
before the RTL was written. The reviewer worked the cases by hand and on a
cycle model of one bank with four forms of the change, over 120 random runs of
3,000 cycles (window sizes 1 to 4, stalls of 1 to 60 cycles, a core reset in
half of them) and 200 directed runs with a core reset inside a stall. Only the
offset nibbles of bytes of age 6 or more differed from the present design.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The specification's empty byte (offset 0), its memory timing (writes
       from the write port's registers) and its size text no longer hold as
       written.
     - minor
     - The specification defines the empty byte by its stamp, says where
       the write data comes from and gives the new size.
     - none
   * - 2
     - If the post-reset clear did not load zero offsets into the test
       stage, the clear would write stale offsets (151 to 1,110 empty
       nibbles on the model after a reset), and the four-state check would
       see unknown offsets.
     - medium
     - The clear loads zero into the test stage's offsets, as it did. A bank
       assertion holds that the test stage's offsets are zero during the
       clear.
     - the bank assertion in every run; the four-state reset check
   * - 3
     - Every reader of the removed registers must move to the test stage's
       offsets, and a visit path write must stay out of the history.
     - minor
     - No other reader existed, and the history takes the test stage's
       write only. A bank assertion holds that the offset mask equals the
       stamp mask in every write but a visit path write, and is zero in that
       one.
     - the bank assertion in every run
   * - 4
     - No case completed a firing track in a row whose other planes were
       emptied on the visit path with offsets that are not zero, and an
       equivalence check cannot prove the change, since memory contents
       differ.
     - medium
     - The unit bench's memory model keeps the offset nibble of a byte
       emptied on the visit path, and a directed case fires a five-plane
       track over such a row.
     - unit case ``visit_offsets`` (window sizes 1 and 4); the unit bench's
       memory comparison at the end of every case
   * - 5
     - The macro's offset pins are driven by the test stage again, which
       moves the worst setup path of the register-to-road timing group.
     - minor
     - The routed path groups are reported again.
     - ``make routed-reports`` in the sign-off run
   * - 6
     - The gain lies within the spread of synthesis from one draw to the
       next.
     - minor
     - The gain is measured with the size report before the commit.
     - run size-07
   * - 7
     - Worked with no fault: bank conflicts at full rate with forwarding
       from the test stage and both history writes, with and without a
       freeze; consecutive groups on one row over emptied bytes at window
       sizes 1 to 4; strobes in a freeze; visit path writes on rows that the
       merge stage, the read slots or the test stage hold; the tail after a
       stall; a core reset in a freeze with a visit path write registered;
       ring and lane resets.
     - none
     - None.
     - reasoning and the reviewer's model

The reviewer did not read the RTL or the testbench and did not run
synthesis, timing, scan or the bench. The model leaves out the candidate
registers and the arbiter, whose stalls it draws from outside.

Review of the forwarding at capture
===================================

A row is read at one edge and written three edges later, so three writes were
forwarded into every word in the merge cycle: the test stage's and the last
two writes kept in history. The change forwards two of them at the capture
of the word, the history's last write and the test stage's, newest last, and
only the test stage's in the merge cycle, so the history keeps one write.
The reason is the size miss (run size-07, write history: 1,632 flops and
4,807 cells in the banks), and the estimate was 51 flops fewer a bank, about
2,000 cells and 340 um2, with the same number of byte selects moved from the
merge cycle to the capture path, which starts at the macro's output. The
change went to a reviewer with the specification and the change only, before
the RTL was written. The reviewer ran the present and the changed forwarding
side by side on a cycle model of one bank over 8,000 event streams twice
(full-rate issue on rows of period 1 to 5 and random rows, overlapping masks,
visits, freezes of 1 to 19 cycles, discarded reads, visit path writes, a core
reset and the clear), with 450,000 discarded reads, 54,000 captures right
after a freeze and 43,000 captures where the history and the test stage met
on one row. The merged words were equal in every merge cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The capture selects sit in front of the read capture flops, which
       the floorplan puts in the road channel, 52 to 63% full against a
       limit of 65% (an estimate of 6 points more).
     - medium
     - None in the design. The placement decides where the selects go, and
       the floorplan check measures the channels after placement.
     - ``make check-floorplan`` (channels 51.1 to 52.2% full on the layout of run signoff-09)
   * - 2
     - The change's text said that the history holds the write that landed
       at the read's edge. After a freeze that ends as the read is
       registered, it holds an older one and nothing lands at that edge.
       The result is the same, because the history shifts exactly at the
       capture edge and never while the word waits in the merge stage.
     - minor
     - The specification states that rule.
     - the reviewer's model
   * - 3
     - Three likely errors are caught on full-rate traffic only at some
       row periods: the capture's overlay order swapped (period 1 with
       overlapping masks), the history left out (periods 1 and 3), and the
       row taken from the read address register instead of the captured
       slot (periods 2 to 4).
     - minor
     - A directed case at row periods 1 to 4 with overlapping masks, with
       freezes in each pipeline cycle.
     - unit case ``forward_periods``
   * - 4
     - The specification's size text names the two history writes and the
       three forwarded writes, and the change needs its reason in the RTL
       freeze section.
     - minor
     - Both are rewritten.
     - none
   * - 5
     - A stale history write can be forwarded over a byte that a visit path
       write emptied. It differs from issue order alike in both forms, and
       only when a visit path write could change a byte that takes part,
       which it never does.
     - none
     - None.
     - the reviewer's model, with visit path writes drawn freely
   * - 6
     - Worked with no fault: full-rate conflicts at periods 1 to 4 and on
       random rows with visits in the pipeline; one row in consecutive
       groups and three and four groups apart; freezes before the read
       edge, between read and capture and in the merge cycle, with
       discarded reads and tails of up to 19 cycles; the frozen merge
       stage's visit; reads that wait for the visit path's last write; a
       core reset and the clear; ring and lane resets; groups in both read
       slots during visits; the held aged flags and a strobe in the capture
       cycle.
     - none
     - None.
     - reasoning and the reviewer's model

The reviewer did not read the RTL or the testbench and did not run
synthesis, timing, scan or the bench. The model leaves out strobes and age
arithmetic (aged bytes are drawn), the window test, the candidate registers,
the arbiter and other banks.

Review of the clock gating
==========================

Release 1.3 spends 35.6 mW of its 39.0 mW of standard-cell power on the
registers' clock pins and the clock tree (run power-01), so release 1.4 gates
the clocks of the register groups that hold in most cycles: seven groups in
each road bank and every queue entry, 176 gates in all (*Eure-MMT
specification*, Clock gating). The change went to a reviewer with the
specification and the change only, before it was committed. The reviewer
worked the cases below through the RTL and the clock tree hook, and ran the
gated road bank beside release 1.3's on one cycle model over 6 seeds and
1.2 million cycles (random queue traffic, strobes 26 to 40 cycles apart,
candidates held 56 to 86% of cycles, 3,720 to 38,473 stalled cycles a seed,
63 core resets of 1 to 6 cycles in mid-traffic). No output differed. The
reviewer's model is not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The gates stayed on core_clk as ordinary sinks and their own trees
       were built beside the register tree, so the registers behind a gate
       came a gate and a sub-tree later than the others. The first clock
       tree of the change had 127.0 ps of skew and 364.9 ps of insertion at
       SS, over both limits.
     - serious
     - The gates' trees are built first, and the register tree then takes
       the time behind each gate as that sink's insertion delay
       (``flow/cts_pre.tcl``).
     - ``make cts`` and ``make routed-reports`` (core_clk over all sinks,
       run gating-01)
   * - 2
     - The macro clock pins are tapped 50 ps ahead of the mean of the
       registers that drive the macro inputs. A road macro's read port is
       driven by ungated registers and its write port mostly by gated
       ones, so a late gated mean takes lead from the read port.
     - medium
     - None in the design. With the gated trees balanced, the gated and
       ungated registers arrive within 16 ps of each other at SS, and the
       hold into the macro pins is timed in every corner.
     - ``make routed-reports`` (groups ``reg_to_road`` and
       ``reg_to_constant``, hold at FF)
   * - 3
     - The visit path's row and stamps are the one gated group with a reset
       that no assertion holds to its enable. An enable without the data
       step passes every other check.
     - minor
     - Each road bank asserts that the visit path gate was open at the two
       edges before every cycle that ages a visit path word.
     - unit cases ``visit_bound``, ``visit_tail`` and ``random`` with that
       step left out of the enable (the new assertion fires)

The cases that showed no fault: a core reset in mid-traffic and the first
access after it (every gate with a reset is open during reset, and nothing
reads a free queue entry); lane and ring resets alone (no gated register is
in their domains); four-state start (no enable is unknown after reset); a
byte written in one cycle and read in the next, and a clear followed by an
update of the same row (the test stage's data and its write flag load at the
same edges); a frozen bank's visits (each visit path step loads in its
enable's cycle, and the read bound is unchanged); scan shift (every gate's
test enable is on ``scan_en``) and the return to functional (a core reset
follows, as before); every enable against the loads of the code before the
change. The reviewer named two enables for timing, the queue entries'
request decode, which fans out to 64 gates, and the reset, which gains 176
gate loads. Both are timed with the other enables in ``make routed-reports``.

Each term of each enable was then taken out, one at a time, and the unit
bench run on every such copy of the RTL. Every copy fails some case, and the
bank's load check of that group fires, but for three terms that cannot change
a load. ``stall`` in the candidates' enable always comes with ``next_valid``,
which the bank asserts in every cycle, and the reset in the test stage's and
the write port's enables always comes with the clear that the reset starts.
These three terms stay in the RTL as redundant. Three directed unit cases
were added where no case failed: ``visit_merge_alone`` and
``visit_slot_alone`` make a visit on the visit path while it is frozen in the
merge stage or in read slot 0 with no word arrived, no update waiting and
nothing owed, which the merge stage's and the read slots' enables cover only
by the freeze, and ``reset_idle`` resets an idle bank whose every gated group
holds data and checks that each group takes its reset value. The unit bench
passes 30 of 30 cases.

Review of the track-stream mend
===============================

At queue depth 4 a sustained stream of eight-plane tracks lost hits (run
stream-01). Commit b9dee8e starts the scrubber's slot claims 16 cycles after
a strobe instead of 10, which moves the read bound from 40 to 42 cycles, and
waives the admission hold while the bank's next register is full
(*Eure-MMT specification*, Bank cycle budget and Admission hold). The change
went to a reviewer after it was committed, with the specification, the RTL
and the unit bench. The reviewer ran the unit cases ``hold_next``,
``visit_delay``, ``hold``, ``hold_near``, ``hold_far``, ``visit_bound`` and
``stall`` at depth 4 on the change, both new cases on the RTL before it
(both fail), and a search of 10,608 scrubber schedules with 16 visits unread
at the strobe, strobes 26 to 31 cycles apart and stalls placed at cycles 9
to 44, in which the latest read came at cycle 36. The locked bench, the
track-stream runs and synthesis were not run in the review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The waiver can drop a candidate that leaves today. A candidate that
       the held one no longer drops can drop a third one beside it, and two
       adjacent candidates then leave (worked on paper, W = 1, roads R to
       R+2).
     - medium
     - None in the design. The specification's claim that only weaker
       candidates are no longer dropped was withdrawn, and the case is
       listed as a known weakness (Admission hold).
     - reasoning only; the reference model cannot state a result for such
       chains, so no generated case holds one
   * - 2
     - The argument for the waiver, that a held candidate with a full next
       register only waits for a third road's fire, holds only when a third
       road fires. Otherwise the hold used to keep the candidate for the
       whole backlog, and a straggler now gives a second, stronger
       candidate of its road after the weaker one.
     - medium
     - None in the design. The specification states the case as a known
       weakness. A narrower waiver, only while the bank's queue is also
       full, lost hits in two of the 16 track-stream runs (run stream-02).
     - reasoning only
   * - 3
     - The specification cited a run record that was not yet written, and
       the README still called the change not taken.
     - medium
     - Run stream-02 written, README renewed.
     - documents
   * - 4
     - No test reaches the new read bound. The worst read seen is at cycle
       36, so the assertion at 42 has not been seen near its limit.
     - minor
     - With the bound set to 35 in a copy, ``visit_bound`` fails with "1
       visits unread 36 cycles after their strobe", so the assertion can
       fire. A case that reads at cycle 42 is not written.
     - unit case ``visit_bound`` in a copy
   * - 5
     - The specification's Pacing gave 31 cycles where the read bound gives
       33, claimed no slot claims in the first 16 cycles also with more
       than 8 owed, said a freeze in an urgent cycle starts every owed
       visit although the tail stops at 8 owed when that alone made it
       urgent, and kept the wrap margin's "read within that strobe's
       crossing".
     - minor
     - Text corrected (Scrubber, Bank cycle budget). The wrap margin is
       now argued from two visits of a row at most 9 crossings apart, which
       gives the same largest ages, 14 live and 15 empty.
     - documents
   * - 6
     - ``hold_next`` checks only the bank's ``held_waits`` at W = 1, with
       the testbench releasing. The arbiter's release and the newer-stamp
       term at W of 2 or more are not checked with a full next register.
     - minor
     - None yet. Open.
     - none

The cases that showed no fault: the read bound's derivation with 16 visits
owed at the strobe, with a freeze ending at cycle 15 (visits at 19 to 33,
read by 42) and with a freeze in an urgent cycle; the wrap margin (largest
ages 14 live and 15 empty); the widths of ``since_strobe`` (5 bits,
saturating at 31), ``owed``, ``unread`` and the read bound's elapsed count;
and wait loops, since the waiver only removes a condition from the release
and from the settle cycle's move, and ``next_valid`` is a register.

Review of the queue slots per plane
===================================

The mainline RTL after release 1.5 gives every plane its own slots in each
bank queue, at depth 8 (run queue-01). Admission loses its reservations and
waiting order, a late entry issues first unless an older entry of its row
and plane blocks it, and its group carries the oldest queued
key, the admission hold applies with a full next register again, a plane
counts as backed up from its first refusal and reports while its head needs a
stalled bank too, and a stall starts the visits that the scrubber owes only
while the scrubber is urgent, and otherwise makes those already in the bank's
stages (*Eure-MMT specification*, Queues and issue, Admission hold and
Scrubber). The findings below come from reading the change against the
specification and the figures of runs queue-01, stall-01 and signoff-13.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The argument that no wait closes a loop, now that a plane whose
       earlier update sits in a stalled bank is reported, is a derivation
       through chains of stalls. No tool has proved it, and no model checker
       covers the admission and release waits.
     - medium
     - None. Open.
     - ``stall_neighbours``, ``wrap_stalled_bank``, ``admit_stalled_bank``
       and ``scrub_chain`` pass (run queue-01)
   * - 2
     - The dense draws lost hits. On the RTL of 488e95b
       ``mixed_stream_dense_4`` and ``_5`` lost 6 and 9, and
       ``dense_stream_1`` to ``_26`` lost hits in 5 of 26 (1 to 45), since a
       plane's slot in bank 15 stayed full until the edge after its entry
       issued (run stall-01).
     - medium
     - The slot takes the plane's next update in the cycle its entry issues,
       and entries of an earlier crossing go first (8ba0a90, see Review of
       the slot reuse below).
     - ``mixed_stream_dense_1`` to ``_6`` and ``dense_stream_1`` to ``_26``
       lose no hit at depths 8 and 16 (run dense-01)
   * - 3
     - A group whose late head goes ahead of older entries
       carries the oldest queued key, so its candidate counts as older than
       its true key. The collector, which sends the oldest key first, can
       then send it ahead of candidates with older true keys, and the
       arbiter's key condition on the neighbours' watermarks is met earlier;
       the settle condition, which lies the straggler wait after the
       candidate was held, still binds. No case shows a candidate of such a
       group beside a held neighbour, so both effects are untested.
     - minor
     - None. Open for a test.
     - locked bench only (``latency_cycles`` 21, ``loaded_latency_cycles``
       23)
   * - 4
     - Sharing is per plane, not per hit. Every plane gets the same slots in
       a bank whatever its load, so a plane with many hits for one bank
       waits behind its own updates, and its head blocks its hits for other
       banks meanwhile. Behind a stalled bank that wait follows the stall,
       which nothing bounds, while other planes' slots in the bank stand
       free.
     - minor
     - None. Open.
     - ``admit_every_bank`` and ``admit_full_bank`` in the admission run
   * - 5
     - Depth 16 is accepted and less verified than depth 8. On the RTL of
       488e95b it passes ``hold_next_full`` (16 of 16), ``mixed_stream``
       (24 of 24), ``mixed_stream_dense`` (6 of 6), ``scrub_stall_bound``
       (16 of 16) and ``late_blocked_head`` (8 of 8), and ``dense_stream``
       gives weaker second candidates in 4 of 26 (run stall-01), and the
       RTL of 8ba0a90 gives the same (run dense-01). Its synthesis gives
       124,759 logic cells on 488e95b, over the ceiling.
     - minor
     - None. Open.
     - the extra runs named, at depth 16
   * - 6
     - The RTL's comments described release 1.5 (the hold only while the
       next register is empty, planes needing a stalled bank left out), and
       the crossbar computed that waiver without reading it.
     - minor
     - Comments renewed and the unused waiver and the crossbar's stall input
       taken out.
     - reading only
   * - 7
     - Timing of the change. The report depends on the admission decision of
       its own cycle, the group compare follows the head choice with its
       late select, and the watermark adds the bound's compare. The layout
       of 488e95b meets setup by +48.6 ps and hold by +12.0 ps over all
       corners and modes, and its core_clk registers by +103.8 ps at SS
       (runs signoff-13 and cts-05).
     - none
     - None.
     - sign-off timing of run signoff-13
   * - 8
     - The hold applies again while the next register is full, so the cases
       that the waiver gave up (Review of the track-stream mend, findings 1
       and 2) no longer arise. The arbiter's release with a full next
       register is now played at W = 1 to 4 (its finding 6).
     - none
     - None.
     - ``hold_next_full_a_1`` to ``_8`` and ``hold_next_full_b_1`` to
       ``_8`` pass at depths 8 and 16, and fail 16 of 16 at both depths with
       the waiver put back (run queue-01)

The RTL of 488e95b passes the locked bench (12 of 12, ``hits_per_ns``
3.2000, none lost), the track-stream runs (16 of 16), ``unrelated_latency_w1``
to ``_w4`` (22 cycles) and ``mixed_stream_1`` to ``_24`` (24 of 24) at depth
8 (run stall-01). Its layout is signed off with the mutants check open (run
signoff-13).

Review of the slot reuse
========================

The RTL of 8ba0a90 lets a plane's slot take its next update in the cycle
its entry issues, with the new entry younger than every entry that stays,
and makes late every entry of an earlier crossing (stored age 1 or more)
where it took age 2 (*Eure-MMT specification*, Slots and Issue order). The
findings below come from reading the change against the specification and
the figures of runs dense-01 and signoff-14.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Slot reuse alone lost one hit in the locked ``scrub_busy_bank``: a
       backed-up plane's turn in the busy bank fell behind a stall, and a
       hit went stale in its FIFO. Serving the earlier crossing first
       mends that case, but how much margin it leaves there was not
       measured, and sharing stays per plane, not per hit (finding 4
       above).
     - medium
     - None. Open.
     - locked ``scrub`` run (passes), ``scrub_stall_bound`` at depth 16
       (16 of 16, run dense-01)
   * - 2
     - Dense draws still give a weaker second candidate of a road in 4 of
       26 runs at each depth, with no hit lost, from the waiver of the
       straggler wait and the hold for a stalled bank.
     - medium
     - None. Open.
     - ``dense_stream_1`` to ``_26`` (22 of 26 at depths 8 and 16)
   * - 3
     - A straggler or a backed-up plane's entry of the previous crossing
       now issues ahead of the current crossing's tracks in its bank, so a
       current track can wait longer behind a backlog. The measured
       latencies did not change (locked bench 21 and 23 cycles,
       ``unrelated_latency_w1`` to ``_w4`` 22), but no case holds a backlog
       across a strobe beside a timed track.
     - minor
     - None. Open.
     - locked bench, ``unrelated_latency_w1`` to ``_w4``
   * - 4
     - The issue decision of a cycle now feeds admission: queue flops, head
       choice, group compare, removal, the vacant slot, the admission and
       the mapper's output register in one cycle.
     - none
     - None.
     - routed ``core_reg`` setup +25.1 ps at SS (run dense-01) and sign-off
       timing of run signoff-14
   * - 5
     - A reused slot's age-matrix bits and late flag are written as those of
       a free slot, so a removed entry's order and age cannot leak into the
       new one.
     - none
     - None.
     - core unit bench, which checks the age matrix against the keys and
       the late flags against the stamps at every edge (random case at
       depths 8 and 16)
