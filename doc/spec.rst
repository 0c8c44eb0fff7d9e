=======================
Eure-MMT specification
=======================

Eure-MMT finds muon track candidates in one Micromegas sector of eight
planes. Planes 0, 1, 6 and 7 measure the precision coordinate. Planes 2 to 5
are stereo planes, U on planes 2 and 3 and V on planes 4 and 5. Hits arrive
on four forwarded-clock lanes at up to 3.2 G hits/s, about three per core
cycle. Each hit is written into two overlapping roads of a road memory, and
each write reads its road back. A road that holds three precision and two
stereo planes within a programmed window of one to four bunch crossings
becomes a candidate. Of two candidates in adjacent roads the stronger one
survives, a fitter adds position, slope and a second coordinate from per-road
constants, and one 72-bit candidate per core cycle can leave on the east edge.

We harden the block as one flat level, ``eure_mmt``, in ASAP7 at 1.0625 GHz
(core_clk period 941.176 ps) at the SS corner (0.63 V, 100 C). Its RTL
synthesizes to about 98,700 logic cells and 20 SRAM macros, about twice the
required size (see `Size`_). A flat level keeps the lane capture trees,
which start at the pins, under direct control, and the flat sign-off run fits
the machine.

The ports, the packet and register formats and the outcome of requests that
meet on one resource are specified in *Eure-MMT interface*.

.. contents::
   :local:
   :depth: 1


Units and data flow
===================

Hits move from west to east. The module names below are used by the
constraints, the floorplan scripts and the run records.

.. list-table::
   :header-rows: 1
   :widths: 18 16 7 14 45

   * - unit
     - module
     - copies
     - clock
     - job
   * - lane receiver
     - ``lane_rx``
     - 4
     - rx_clkN
     - capture on both edges, frame check, write side of two hit FIFOs
   * - hit FIFO
     - ``hit_fifo``
     - 8
     - rx_clkN, core_clk
     - 8 x 19 bits per plane, Gray pointers
   * - mapper
     - ``hit_mapper``
     - 8
     - core_clk
     - stamp check, stored stamp, road pair and strip offsets
   * - crossbar
     - ``road_xbar``
     - 1
     - core_clk
     - admits both updates of a hit together, each into its plane's own
       slot of the bank queue
   * - bank queue
     - ``bank_queue``
     - 16
     - core_clk
     - ``BANK_QUEUE_DEPTH`` entries, one or two slots per plane, age matrix
       in key order
   * - road bank
     - ``road_bank``
     - 16
     - core_clk
     - issue with coalescing, memory access with forwarding, window test,
       firing, scrubber, held candidate
   * - arbiter
     - ``road_arbiter``
     - 1
     - core_clk
     - compares held candidates of adjacent roads, drops the weaker, releases
   * - collector
     - ``cand_collect``
     - 1
     - core_clk
     - released candidates to the fitter, one a cycle, oldest first
   * - fitter
     - ``track_fitter``
     - 1
     - core_clk
     - constants read, position, slope and second coordinate, output
       register, constant memory clear and ring access
   * - ring node
     - ``ring_node``
     - 1
     - ring_clk
     - byte-wide register ring, forwards packets of other nodes
   * - control
     - ``csr_core``
     - 1
     - core_clk
     - configuration, counters, crossing numbers, ring requests,
       ``core_ready``
   * - wrappers
     - ``sram_road``, ``sram_const``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     -
     -
     - the only modules that instantiate kit cells or macros

Lane n carries plane 2n in its rising-edge word and plane 2n+1 in its
falling-edge word, so lanes 1 and 2 carry the stereo planes. Each lane
receiver writes two hit FIFOs, one per plane. On the core side each plane has
a mapper, which turns a hit into an update for each of its two roads.
The crossbar places both updates into their bank queues in the same cycle,
each into a slot that belongs to the hit's plane.
Each of the 16 road banks issues from its queue into its 64x64 register
file, tests the road it has just written and holds any candidate it fires.
The arbiter settles adjacent roads, the collector hands released candidates
to the fitter, and the fitter reads the road's constants from one of four
256x64 memories and drives the candidate port.


Lanes and hit FIFOs
===================

Each lane has 21 capture flops on the rising edge of rx_clkN and 21 on the
falling edge. The rising-edge word at edge R and the falling-edge word half a
period later form a pair, and both are taken into the lane's pair register at
the next rising edge. The frame check, the hit format and the counters are
given in *Eure-MMT interface*.

A valid word is written into its plane's FIFO as 19 bits (strip and stamp).
Each FIFO has 8 entries and 4-bit Gray pointers that cross through
``sync_cell`` (two flops). The read side uses an entry only once the
synchronized write pointer shows it written. The lane counters
(``FRAME_ERRORS``, ``FIFO_OVERFLOWS``) are 8-bit Gray counters in the lane
domain that cross the same way.

For the admission hold (see `Admission hold`_) each FIFO also registers in
core_clk the set of banks that its written entries update
(``pending_banks``). Only the entries between the read pointer and the
synchronized write pointer take part, and the other slots are masked before
the OR, so a slot that is being written never reaches the register. The
register loads at the same edge as the output register would load the
entry, so an entry counts from the cycle in which it could first be read.

A FIFO fills in 8 lane cycles (20 ns, 21 core cycles) when its plane is
blocked at full rate. The read side takes one entry per core cycle, so it
drains 2.7 times faster than the lane fills it.


Crossing numbers
================

``csr_core`` registers ``tim_strobe``, ``tim_bcr`` and ``tim_enable`` once on
entry and keeps these counts:

``ref6``
  6 bits, follows the timing block's numbering. It advances by one on each
  strobe. The L-th strobe after the strobe that carries ``tim_bcr`` loads 0
  instead of advancing, where L is ``CONTROL[13:8]`` (0 to 63). With L = 0
  the ``tim_bcr`` strobe itself loads 0. A new ``tim_bcr`` restarts the
  count. The count takes L at the ``tim_bcr`` strobe.
``ref6_prev``
  the value that ``ref6`` held before the last strobe.
``age_ref``
  8 bits, of which the low 4 are used for ages. It advances on each strobe
  and is cleared only by core reset.
``cycle_now``
  10-bit free-running core cycle count, the clock of entry keys.

All three crossing counts stay at zero until ``core_ready`` rises, because
strobes are ignored while the core is in reset or clearing. This keeps the
empty bytes written by the post-reset clear at age 6 until the scrubber
starts (see `Scrubber`_). ``ref6`` follows the timing block only after the
first ``tim_bcr`` in any case.

Each mapper accepts a hit by its 6-bit stamp:

============================  ======================================
stamp of the hit              result
============================  ======================================
equal to ``ref6``             stored stamp ``age_ref[3:0]``
equal to ``ref6_prev`` only   stored stamp ``age_ref[3:0]`` - 1
any other                     dropped, ``STAMP_DROPS`` of the plane
============================  ======================================

Stored stamps and all age arithmetic use ``age_ref``, which steps by one
per crossing whatever ``tim_bcr`` does. The candidate carries the 6-bit stamp
of its head hit. Accepting ``ref6_prev`` lets a hit of the previous crossing
through across the step that ``tim_bcr`` makes.


Road memory
===========

A road is 16 strips wide, and road r covers strips 8r to 8r+15. Strip s
therefore lies in road s>>3 at offset s&7 and in road (s>>3)-1 at offset
(s&7)+8. Strips 0 to 7 have one road only. The 1,024 roads are spread over 16
banks with bank = road[3:0] and row = road[9:4], so the two roads of a hit
always sit in adjacent banks.

Each bank owns one ``fakeregfile_64x64`` (two ports, rclk and wclk, bit write
mask) behind ``sram_road``. A memory word holds one road, byte p for plane p,
with the stored stamp in bits [7:4] and the strip offset in bits [3:0].


Queues and issue
================

A queue entry holds row, plane, offset, stored stamp, the 6-bit stamp and the
accept cycle. Its key is (accept cycle, plane). An age matrix keeps the
entries of a bank in key order, comparing accept cycles modulo 1024 (a is
later than b when (a-b) mod 1024 lies in 1 to 511) and then plane numbers,
and the same order holds across banks. The two updates of one hit share a
key, and no bank holds two entries with the same key.

Slots
-----

Each queue has ``BANK_QUEUE_DEPTH`` entries, 8 by default, which is the
depth that the flow builds. The RTL accepts 8 and 16. Slot i belongs to
plane i mod 8, so at depth 8 every plane has one slot in each queue and at
depth 16 two. A plane's update is written into a slot of its own plane, the
lowest free one, and needs no select in front of the entry.

A plane's hit enters when each of its one or two banks has a slot of that
plane that is free or whose entry issues in that cycle. Both updates then
enter in the same cycle, the accept cycle, and a slot freed by an issue is
written at the edge that removes its entry. The new entry is younger than
every entry that stays.
Otherwise the hit waits at the head of its FIFO. Admission needs no
reservation and no waiting order between planes: a plane waits only for its
own earlier updates in that bank to issue, so no plane can keep another out
of a bank, and no plane starves.

Issue order
-----------

Each bank issues one group per cycle. The group's head is the oldest queued
entry, except that late entries, those of an earlier crossing (stored age 1
or more), go first, the oldest of them first, unless an older entry of their
own row and plane is still queued. That older entry must leave first, and the
oldest queued entry leads meanwhile, which no entry blocks. A late entry's
plane is backed up, or the entry is a straggler, and the hits behind it at
admission carry stamps no newer than its own, so serving the oldest stamp
first keeps a backed-up plane's hits from going stale in its FIFO. An entry
of age 2 is also dropped as aged if the next strobe comes before its issue.
The flag that marks a late entry is registered from ``age_ref`` and the
stored stamp, so it lags a write or a strobe by one cycle, which only delays
the entry's turn.

A group is the head together with the other queued entries of the head's row
and stored stamp, provided no older queued entry has the same row and plane.
Each entry is compared with the head. The row-and-plane condition only
matters at depth 16, where a plane can hold two entries in one bank. All the
group's bytes go out in one masked write. An entry whose stored stamp has
age 3 or more at issue (``age_ref[3:0]`` minus stored stamp, 4-bit) is
dropped and counted in ``AGED_DROPS``.

Because every plane has its own slot, all eight updates of a track fit into
its main bank at once. While the bank is busy they wait for one another and
leave as one group, and several tracks of one crossing in one bank leave in
this way one after the other. A track whose planes reach an idle bank over
several cycles issues in several groups.

A late entry can issue ahead of older entries. Each group
therefore takes the key of the oldest queued entry, which is its head's
unless such an entry goes first, so the keys along the pipeline never fall
and the watermark (see `Watermark`_) can still take the key of the first
stage that holds an update, or else the oldest queued entry's. A candidate
of a group that went first only counts as older than it is. Its release
still needs the neighbours' watermarks past its settle cycle, which lies
at least the straggler wait after its true key.

Memory timing
-------------

A group reads its row at one edge and writes it three edges
later. The write port's row, mask and stamp registers take the group's write
as it enters the test stage, and the offsets come from the test stage
itself. A read whose data is older than a pending or same-edge write to the
same row gets the written bytes forwarded in: the last write kept in history
and the test stage's write as the word is captured, newest last, and the
test stage's write again in the merge cycle. The history takes the test
stage's write only when the test stage moves on, so it never changes while
a word waits in the merge stage. Updates
and scrub visits therefore take effect in issue order, and no result depends
on the order in which rclk and wclk arrive at the macro. The one exception
is a visit made while the bank is frozen (see `Scrubber`_), which passes the
updates frozen in the pipeline. It empties only bytes of age 6 or more, and
updates write only their own planes, so rows and candidates come out as if
in issue order.


Window test and firing
======================

The age of a byte is ``age_ref[3:0]`` minus its stored stamp (4-bit), taken
in the merge cycle, one cycle before the strength compare. Only bytes of age
5 or less take part, so an empty or stale byte does not count. A model that
takes ages a cycle later can differ when a strobe falls in that cycle.

For the group's stored stamp S, each taking-part plane gives d, the stored
stamp minus S as a signed 4-bit value. For window W = ``CONTROL[1:0]`` + 1,
window position k in 0 to W-1 contains the plane when k-W+1 <= d <= k. A
position qualifies when it contains at least three precision and two stereo
planes. The road's strength is the largest plane count of a qualifying
position, or 0 if none qualifies. The candidate's plane mask is the set of planes
in the lowest position k that reaches that strength.

The merged word (old row, forwarded bytes and the group's bytes) and the old
word (without the group's bytes) are both tested against S. The bank fires
only when the merged strength exceeds the old strength. Noise hits in a road
that has already fired therefore fire nothing, and a late plane that raises
the strength fires again.

A candidate holds road (row*16 + bank), the head entry's 6-bit stamp, S, the
mask, the strength, the offsets of the mask planes (zero elsewhere) and the
head entry's key.

With W = 4, an entry can issue at age 2 while a plane of the same track is
three crossings older, at age 5. This is why bytes take part up to age 5 and
not 4.


Scrubber
========

Each bank's scrubber visits its rows in ascending order, wrapping, starting
at row 0. A visit reads the row and rewrites each byte of age 6 or more as
the empty byte, whose stored stamp is ``age_ref`` - 6. A visit in the
pipeline writes offset 0 with it, and a visit of a frozen bank (below)
leaves the byte's offset as it was. An empty byte never takes part, so its
offset is never read into a candidate. A visit goes through the
same read, forward and write pipeline as an update group and costs one issue
slot. A visit does not fire.

Pacing. Each strobe adds 8 owed visits, so the 64 rows are covered every 8
crossings. Visits use idle issue slots. When visits are owed and 16 or more
cycles have passed since the last strobe, or when more than 8 are owed, the
scrubber takes one issue slot in two from updates. The delay leaves every
slot to the updates while the tracks of a crossing arrive (see `Bank cycle
budget`_). Strobes are at least 26 core cycles apart (25 ns bunch spacing),
and the 8 visits of a strobe are issued by cycle 33 after it even when the
bank has no idle slot (see the read bound below), so the last reads of a
strobe can fall after the next strobe, and the read bound keeps them before
the strobe after next.

Visits of a frozen bank. This part came with release 1.2 (see `RTL
freeze`_), and the frozen RTL of release 1.1 does not have it. While a bank
is stalled (see `Held candidate`_), its capture, merge and test stages are
frozen and its memory ports are idle. While the scrubber is also urgent, its
visits go on there, one started a cycle, in the order they are owed: a visit
frozen in the merge stage first, then those in the read slots, then those
the scrubber owes. A visit in the merge stage has its word and takes its
ages in the cycle it starts. Any other registers its read at the end of its
start cycle, the memory reads at the next edge, the stored stamps are
captured at the edge after, the ages are taken in the following cycle and
the write lands one edge later. Visits in flight are on consecutive rows and
read after every write from before the freeze has landed, so they need no
forwarding. A visit made this way passes the stages later as an empty slot,
so each visit is read once. A stall while the scrubber is not urgent makes
only the visits already in the merge stage and the read slots, at most
three, and starts none that the scrubber owes. The freeze then ends with the
stall or with the three steps of the last visit started, at most four cycles
after the stall.

After the stall ends, the freeze goes on while the scrubber is urgent and a
visit is still to start, one started a cycle, and then until the last
captured word has taken its ages. This tail lasts at most 19 cycles, 16
visits and the three steps of the last. The read slots read
again only after the last of these writes has landed, since nothing forwards
it. While the pipeline is frozen the scrubber issues no visit into the read
slots.

A word frozen in the merge stage is held through any strobe that falls in
the freeze. A byte of that word that was of age 6 or more, after forwarding,
in any cycle of the freeze stays out of the window test, so a byte emptied
meanwhile in the memory cannot wrap back in through the frozen copy. Other
4-bit stamps (of queue entries, read slots and write history) would only wrap
after about 13 crossings of freeze, far beyond any stall that traffic gives.

Wrap margin. Ages are 4-bit, so a byte whose true age reached 16 would read
as age 0 and take part again. We keep all bytes below that:

* A row is visited once every 8 strobes, and each visit is read and written
  before the second strobe after the one that owed it (see the read bound
  below). Two visits of a row are therefore at most 9 crossings apart.
* A live byte left alone by a visit has age 5 at most, so it reaches age 14
  at most before the next visit empties it.
* An empty byte is written at age 6 and reaches age 15 at most before the
  next visit's write lands.

The largest age ever reached is 14 for a live byte and 15 for an empty one.
The bound needs each strobe's visits read and written before the strobe after
next. A bank whose visits fell two strobes behind would let an empty byte
reach age 16 and count as live.

Read bound. With the strobe in cycle 0, the last visit owed at it takes its
ages by cycle 42, for any traffic and any stall, against the strobe after
next in cycle 52 or later:

* At a strobe at most 16 visits are unread, the 8 just owed and at most the
  8 of the strobe before, since the deadline check has found every older one
  read (by induction over the strobes).
* The scrubber is urgent from cycle 1 while more than 8 are owed, and from
  cycle 17 otherwise. Unfrozen, the pipeline offers a slot every cycle but
  the two after a freeze, and the scrubber takes every second one. A freeze
  in an urgent cycle starts owed and frozen visits one a cycle while the
  scrubber stays urgent, which with more than 8 owed lasts until 8 are left.
  With more than 8 owed, the count falls to 8 by cycle 1 + 2 x 7 = 15. In
  either case at most 8 are owed from cycle 16, and the last visit of the
  strobe is issued by cycle 17 + 2 + 2 x 7 = 33.
* An issued visit takes its ages three cycles after issue. At most two update
  groups are ahead of it, and each can hold it by one stall. A stall makes
  the visits in the merge stage and the read slots on the visit path, one
  started a cycle, whatever the scrubber's state: the visit in the merge
  stage takes its ages at once, the one in read slot 0 at most four cycles
  after the stall's first cycle and the one in read slot 1 at most five,
  each at most three cycles later than without the stall. A stall of one
  cycle that ends before the visit's turn costs it at most three cycles too.
  So it is read by 33 + 3 + 2 x 3 = 42.

The stall itself stays unbounded by construction (about 45 cycles through a
chain of 15 banks, see `Held candidate`_), and the margin no longer rests on
it.

Deadline check. An assertion in the scrubber checks the rule that the margin
rests on: every visit owed at a strobe must be read before the strobe after
next. A visit counts as read in the cycle in which it takes its ages, in the
merge stage or on a frozen bank's visit path, and a visit read in the
strobe's own cycle is late. The bank flags that cycle to the scrubber
(``visit_read``), and the scrubber counts the visits still unread at each
strobe. The check implies the earlier one, that no more than 8 visits are
owed at a strobe, and replaces it. A second assertion checks the read bound:
no visit owed at a strobe after the clear is still unread 42 cycles after
that strobe. Visits owed at strobes during the clear are for rows that the
clear rewrites, and are left out of it.

After core reset each bank writes the empty byte (stored stamp 10, since
``age_ref`` is 0) into all 64 rows, and the fitter writes zero into all 256
words of each constant memory. ``core_ready`` rises when all of these are
done. The scrubber's pacing starts with the first strobe after ``core_ready``,
so the empty bytes of the clear follow the same bound.


Bank cycle budget
=================

At the full lane rate the block accepts about 3 hits per core cycle, which is
6 updates per cycle over 16 banks, or 0.375 of each bank's issue slots when
no updates coalesce. The scrubber needs 8 visits per crossing of 26.6
cycles, 0.30 of the slots. Together they take about 0.68, and the rest
absorbs bursts. Coalesced updates take less. In catch-up the scrubber takes
at most one slot in two, so updates keep at least half, except in a
freeze's tail, which holds them for up to 19 cycles while the urgent visits
are made.

The tracks of a crossing arrive together, and the rate holds only if they
meet the whole issue rate of their banks. At the start of a track stream
every road is free, and one bank can get about six tracks in one crossing,
48 updates of its own roads, while the candidates of that crossing are held
by the backed-up planes. Three properties keep the bank's slots for them:

* Every plane has its own slot in each queue (see `Queues and issue`_), so
  all eight updates of a track can wait in its main bank at once and leave
  as one group, and no other plane can take the track's slots.
* The scrubber takes no slot from updates in the first 16 cycles after a
  strobe, unless more than 8 visits are owed (see `Scrubber`_).
* A stall starts the visits that the scrubber owes on the bank's visit path
  only while the scrubber is urgent. In the first 16 cycles after a strobe,
  with 8 or fewer visits owed, a stall makes only the visits already in the
  bank's stages, at most three, and freezes the bank for at most four
  cycles past the stall.

The admission hold applies while the bank's next register is full too (see
`Admission hold`_). A candidate held there waits for the backed-up planes
and for the next fire of a third road, which stalls the bank until the
candidate has left. While the scrubber is not urgent, such a stall costs
the bank only its own cycles and the two slots after it.

A plane's slot takes its next update in the cycle its entry issues (see
`Slots`_), so a plane's head waits at admission only while its own entry is
still queued. Entries of an earlier crossing go first (see `Issue order`_),
so a plane backed up across a strobe gets its older hits out before current
ones, and its FIFO does not age its later hits past a crossing. In the dense
draws below, where bank 15 takes a third of the tracks and most of its groups
still carry one or two planes, the planes are refused there in a quarter of
the cycles that they were with the slot free only at the edge after the
issue, and the bank stalls half as often (run dense-01).

The extra runs (``make extra-runs``) hold every word of all four lanes valid
and give the following on the RTL of 8ba0a90 (run dense-01), at depth 8
unless a depth is named:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - runs
     - traffic
     - result
   * - ``track_stream_1`` to ``_8``
     - one eight-plane track per lane cycle, spread over 120 roads in all
       banks
     - 8 of 8 pass, no hit lost
   * - ``track_stream_bank15_1`` to ``_8``
     - the same with a third of the tracks in bank 15
     - 8 of 8 pass, no hit lost
   * - ``mixed_stream_1`` to ``_24``
     - 2,500 lane cycles, tracks in 0, 35, 70 or 100% of the lane cycles
       from a pool of 100 roads (30 in bank 15), a road busy from its last
       track giving its lane cycle to noise, one third of the tracks on a
       random qualifying plane set and one in twenty on a set that cannot
       qualify, all other words noise that cannot qualify (W = 2)
     - 24 of 24 pass at depths 8 and 16, no hit lost
   * - ``mixed_stream_dense_1`` to ``_6``
     - the same at 100%, with every lane cycle carrying a track of a free
       road
     - 6 of 6 pass at depths 8 and 16, no hit lost
   * - ``dense_stream_1`` to ``_26``
     - the dense stream with W (1 to 4) and the strobe spacing (26 to 40
       cycles) drawn per run
     - no hit lost in 26 of 26 at depths 8 and 16. 22 of 26 pass at each
       depth; runs 8, 18, 19 and 24 at depth 8 and 13, 18, 19 and 24 at
       depth 16 give a weaker second candidate of a road
   * - ``scrub_stall_bound_1`` to ``_16``, depth 16
     - three neighbouring banks take noise on 40 or 45% of the free words
       and fire three roads each at once, stalling just after a strobe
     - 16 of 16 pass, the read bound of 42 cycles asserted throughout
   * - ``late_blocked_head_1`` to ``_8``, depth 16
     - a plane's hit of the previous crossing queued behind its own hit of
       the current one in the same row, behind a flood of its bank
     - 8 of 8 pass, no aged drop
   * - ``hold_next_full_a/b_1`` to ``_8``
     - a held candidate with a full next register and its planes backed up
     - 16 of 16 pass at depths 8 and 16

The weaker second candidates come from the waiver of the straggler wait
and the hold while a bank is stalled (see `Arbiter`_); in the one traced
(``dense_stream_24`` at depth 16, run stall-01), the missing plane entered
bank 14 three cycles before the bank stalled.

Traffic that sends most hits of several crossings to a few banks overflows
the hit FIFOs, and those hits are lost and counted. Draws of the chain case
of run scrub-01, at about 2.3 hits a cycle on a few banks at a time, lost
hits in 32 of 40 draws.


Candidates, arbitration and release
===================================

Held candidate
--------------

Each bank has two candidate registers, the held register with a ``released``
bit and the next register behind it. Only the held candidate is released and
taken by the collector. The arbiter judges both.

At each edge the bank first applies the arbiter's drops, the collector's take
and the move of the next candidate into an emptied held register. A dropped
next candidate never moves. The new candidate from the fire stage is then
placed against the registers as they will stand after that edge:

1. If the held register holds an unreleased candidate of the same road whose
   stored stamp differs from the new one's by less than W, the stronger one is
   kept there, and the new one on a tie.
2. Otherwise, if the next register holds a candidate of the same road on the
   same terms, the stronger one is kept there, and the new one on a tie.
3. Otherwise it goes into the held register if that is empty, and else into
   the next register if that is empty.
4. Otherwise it waits in the fire stage, and the bank's pipeline stalls
   (``stalled`` = 1) until the next register empties.

A candidate leaves a bank only when it is taken or the arbiter drops it. A bank
stalls when both registers are occupied
and the new candidate can replace neither, that is with candidates of two
other roads, or with a released candidate of its own road still waiting for
the collector. An isolated track never uses the next register.

A stall freezes the capture, merge and test stages behind the waiting
candidate. In release 1.1 the scrub visits wait with them, and the margin
rests on stalls shorter than 22 cycles, which nothing bounds. Since release
1.2 they go on during it on the bank's idle memory ports while the scrubber
is urgent (see `Scrubber`_), so the wrap margin does not rest on the length
of a stall, and the last visit owed at a strobe is read within 42 cycles of
it. Nothing in the design bounds the length of a stall. Every wait of a
stalled bank ends, since it points to older entries, but a chain of banks
that each fire three roads within a few cycles can stall the seventh bank of
the chain for about 24 cycles, and a chain through 15 banks for about 45
(see *Eure-MMT design review*, Reviews of the release changes). The
``scrub_chain`` case builds such a chain through 15 banks with strobes 26
cycles apart.

The freeze's tail lengthens stalls along such a chain. During a tail the
bank is not stalled, so its watermark stays at the frozen test stage's key
and its own straggler wait holds again, and a neighbour waiting on it waits
for the tail too (see *Eure-MMT design review*, Review of the visits of a frozen
bank). In ``scrub_chain`` the longest stall of bank 8 rose from 9 to 15
cycles, and over the 40 draws of the chain from 13 to 20 cycles, while the
latest visit read fell from 37 to 30 cycles after its strobe (run scrub-02).
In one of those draws (draw 38, which loses no hit) a longer stall of bank 14
kept the twin of a candidate frozen behind its waiting candidate until the
other twin had left, so both left, an instance of the known weakness of
entries frozen behind a waiting candidate (see `Arbiter`_). No bench run
shows it.

Watermark
---------

Each bank reports a watermark ``wm``, the key of its oldest entry not yet
tested, or (``cycle_now``, 0) when no entry is left untested. An entry
dropped for age counts as tested, and so does a candidate in the next
register, which the arbiter sees. A candidate that waits in a stalled fire
stage still counts as untested, with its own key, until the edge at which it
moves into a candidate register, so that a neighbour never releases past a
stronger candidate that the arbiter cannot see yet. In a freeze's tail (see
`Scrubber`_) the group in the frozen test stage is not tested until the
freeze ends, so it counts as untested with its own key. Keys are unique, so these
waits still cannot close a loop. When the candidate moves only because a
candidate of its bank was dropped in that cycle, or is itself dropped, the
watermark counts it as untested for one cycle more. That can delay a release by a cycle and never
allows an early one. A group that goes ahead of older entries carries the
oldest queued key (see `Queues and issue`_), so the keys of the stages stay
in order.

Arbiter
-------

In each cycle, for each bank b holding an unreleased candidate C with key K:

* Neighbours are roads C.road-1 and C.road+1. Bank 15 row r neighbours bank 0
  row r+1, and bank 0 row r neighbours bank 15 row r-1. Road 0 has no lower
  neighbour and road 1023 no upper one.
* If a neighbour bank holds an unreleased held candidate, a next candidate or
  a waiting candidate D in the adjacent road, and the stored stamps of C and D
  differ by less than W (4-bit modular difference, in either direction), the
  weaker of the two is dropped. On equal strength the higher road is dropped.
  Next and waiting candidates are compared in the same way with the unreleased
  held, the next and the waiting candidates of the neighbouring banks. A
  waiting candidate is one that waits in a stalled fire stage, and it is
  presented exactly while the bank's registered ``stalled`` flag is set, the
  same flag that the waivers read. Every drop counts in
  ``CANDIDATES_DROPPED``, so a bank can count up to three in one cycle.
* C is released when each of the banks b-1, b and b+1 is done with it and
  the admission hold (see `Admission hold`_) did not apply to C in the
  cycle before. A neighbour bank is done when its ``wm`` > K and, unless it
  is stalled, its ``wm`` cycle is later than C's settle cycle. Bank b itself
  is done when it is stalled or its ``wm`` cycle is later than C's settle
  cycle.
* A bank is also done with C, whatever its ``wm``, when it held no untested
  entry and no waiting candidate in the road concerned at the end of a
  cycle in which ``cycle_now`` was already later than C's settle cycle, and C
  was held in that cycle. The road concerned is C.road for bank b, C.road-1
  for bank b-1 and C.road+1 for bank b+1.
* A candidate that loses a comparison is dropped, not released, even when its
  release condition holds in the same cycle. A released candidate is not
  dropped. A next or waiting candidate is never released. A dropped waiting
  candidate is discarded at the next edge, which ends the stall, and it
  never moves into a register. Each pair is judged on its own, so a
  candidate that is dropped in a cycle can still drop its other neighbour's
  candidate in that cycle.

The settle cycle of C is the cycle before C enters the held register. The
pipeline from acceptance to the held register puts it at K's cycle + 4 (the
straggler wait) or later, and an assertion in the bank checks this. The
settle cycle moves up to the cycle before each cycle in which the admission
hold applies to C.

All pairs are judged on the registers as they stand at the start of the
cycle, and drops and releases take effect together at the next edge. The
decision takes one cycle, so the next candidate of each bank meets its
result.

The key condition makes sure that the candidate from the other road of the
same hits, which has the same key, has been tested before C leaves. The
straggler wait lets a lane that arrives up to one lane period late (2.7 core
cycles) raise a neighbouring or the same road before the weaker candidate
leaves. Starting the settle cycle at the cycle before C is held also covers
a late plane accepted while C was still in the pipeline, and the hold below
covers the planes that are accepted later still.

Only entries of the three roads concerned can change C or make a rival for
it, so with the road condition C still meets every rival and replacement
that the watermarks would let it meet, while a busy bank's entries of other
roads no longer hold it. Each bank registers one flag for its own held
road and one for each neighbour's, so the arbiter reads them a cycle late,
and the settle cycle must have passed in the cycle the flags were taken,
which covers the entries accepted in that cycle. Without this condition the
candidates of a burst waited on unrelated entries of busy and stalled
neighbours, and after the first few had left, the output stood idle for two
cycles with ten candidates held.

The waiver towards a stalled bank is needed to avoid a deadlock. A stalled
bank cannot test any entry behind its waiting candidate until its held
candidate leaves. Two neighbouring stalled banks whose held candidates each
waited for the other's watermark would therefore wait for good. With the
watermark as a key and the straggler wait waived towards stalled banks, a
held candidate only ever waits on a stalled neighbour whose held candidate
has an older key, so waits cannot close a loop. The road condition only
ever releases earlier, so it adds no wait.

The cost is that a late lane next to a stalled bank, or in the candidate's
own bank while it is stalled, can still produce a second, stronger candidate
after the first has left. With one held register per bank, a second road
firing in a bank was enough to stall it. The wrap run drawn with generator
seed 8 showed this in road 576 at commits b56304e, d64fb1d and b717516 (run
draws-01, kept as the testbench run ``wrap_stalled_bank``): the tracks of
roads 544 and 576 lie in bank 0 in one crossing, planes 4 and 6 of road 576
waited behind the candidate of road 544, and the strength-6 candidate of road
576 left before the planes that raise it to 8 were tested. The next register
takes the second road's candidate, so the pipeline flows on and the bank's own
straggler wait holds. Keeping that wait while the bank is stalled would close
a loop (the held candidate waits for its own entry behind the waiting one,
which waits for the next register, which waits for the held candidate), so
the waiver stays for a stalled bank. A bank that fires three roads within the
straggler wait, or a late lane beside such a bank, can therefore still give a
weaker candidate that leaves first. This is a known weakness. The run
``admit_stalled_bank`` puts four tracks of one crossing into every bank, in
rows one bit apart, and at b717516 gave weaker candidates in roads 58 and 314
of bank 10 (run draws-01).

The same run then plays ``stall_neighbours``, and there the second case showed
with the next register alone (commit 25d8b37). Road 656 (bank 0, key 729.6) is held while bank
1 holds a released candidate that the collector has not yet taken, has road 561
in its next register and fires road 657 from a group with key 730.0, so bank 1
stalls. Bank 1's watermark (730.0) is past road 656's key and its straggler
wait is waived because it is stalled, so road 656 leaves. The waiting candidate
of road 657, of equal strength and the higher road, was never compared with it
and left after it. Since commit 49776e8 the arbiter also judges a waiting
candidate (see `Arbiter`_), which drops road 657 in the cycle in which road 656
is released. Entries frozen behind a waiting candidate are still not seen, so
a rival that they would make, or a straggler of a dropped waiting candidate's
road, can still leave after a neighbour released under the waiver.

Admission hold
--------------

The straggler wait counts from acceptance into the queues, so it does not
cover a plane that waits at admission behind full queues. Such a plane can
bring the last planes of a track many cycles after the first, and a weaker
candidate of the road would leave before them. A hold covers these planes.

* A plane is in a backlog from the cycle in which its head is first refused
  until its head is accepted with nothing left behind it in the mapper or
  the FIFO output register.
* While it is in a backlog, the plane reports the stored stamp of its oldest
  hit, that is its head, or the hit in the FIFO output register when no head
  is valid. That hit is taken at ``age_ref[3:0]`` - 1 if its stamp is stale.
  The lanes send each plane's hits in crossing order, so this stamp bounds
  the stamps of all the hits behind it. Hits sent a crossing late belong to
  the next batch in the model and are not covered.
* With the stamp, the plane reports the banks that its pending hits update.
  Its pending hits are those in the mapper's output and spare registers, in
  the FIFO output register and in the FIFO entries that the synchronized
  write pointer shows written (see `Lanes and hit FIFOs`_). A plane whose
  head needs a stalled bank reports like any other.
* The crossbar registers, for each bank b, which reporting planes have a
  pending hit for bank b-1, b or b+1, counted modulo 16 because road 0 of a
  row in bank 0 neighbours the last road of the row below in bank 15. It
  also registers each plane's 4-bit reported stamp and the set of all
  reported stamps. The banks see all three one cycle late.
* The hold applies to a held, unreleased candidate C in bank b in a cycle in
  which a plane registered for bank b reported C's stored stamp or one of the
  three stamps before it, that is, when C's stored stamp less the plane's is
  0 to 3 modulo 16. Each bank makes this compare for each plane. The hold
  applies whether or not the bank has a candidate in its next register.
* When W is 2 or more and C's bank has no candidate in its next register,
  the hold also applies while the set of all reported stamps holds the stamp
  after C's (modulo 16).
* The hold and the straggler wait are waived while C's own bank is stalled.

Only hits in C's road and the two roads beside it can raise C or make a
rival for it, and each such hit updates bank b-1, b or b+1. A backed-up plane
whose pending hits update none of these banks can therefore change C only
through a hit that has not reached its FIFO yet. The pending hits cover the
stragglers that the hold is for, which are sent within one lane period of
C's track:

* On a free plane a straggler is in the FIFO output register in some cycle
  V and is accepted in cycle V + 1. The straggler wait covers it only when
  V + 1 is at most C's settle cycle K + 4, that is V <= K + 3.
* On a backed-up plane the same hit counts in the FIFO's bank register from
  the same cycle V, and it stays counted in the FIFO, the FIFO output
  register, the spare or the output register until it is accepted. From its
  accept cycle on, the settle cycle and the watermarks cover it as before.
* C is held from cycle K + 6 at the earliest, and the hold in that cycle
  reads the reports of cycle K + 5. A straggler that the straggler wait
  would cover on a free plane is therefore counted two cycles before the
  first report that can hold C.

In lane time the margin is smaller. A word at lane edge E is written at
E + 1.25 ns (falling word) or E + 2.5 ns (rising word). The synchronizer
shows the new write pointer two or three core edges later, and the bank
register loads at the next edge, 2 to 4 core cycles after the write (the
4 cycles of `Latency budget`_). C's first entry is written at least
1.25 ns after the track's first lane edge, reaches the FIFO output register
at least 2 cycles later and the mapper a cycle after that, where it is
accepted in cycle K at the earliest, so cycle K + 5 starts at least 8
cycles after that write. A straggler whose first lane edge lies at most one
lane period (2.5 ns) after the track's first lane edge is written at most
3.75 ns (3.98 cycles) after C's first entry and counted at most 4 cycles
later, which is 7.98 cycles. The worst phase thus leaves 15 ps, and the
path from the write pointer through the synchronizer's first stage leaves
more in practice.

The limit to the pending hits' banks leaves out a straggler of C's stamp, or
of the three before it, that reaches its FIFO later than that, because it
was sent more than one lane period after C's track, for example behind other
words of its plane on the lane. Such a straggler holds C only once it is
counted, as on a free plane, where the straggler wait does not cover it
either (see `Held candidate`_, a plane more than one lane period late).

The stamp after C's is not limited in this way. The rival that it is for is
sent in the crossing after C's near planes, and its last plane can trail the
other words of its plane on the lane. In ``window_bound_newer`` that plane
goes out behind four flood words, so it reaches the FIFO only after C is
held, and limiting the newer stamp to the pending hits' banks as well lets
both candidates of every one of the case's 256 pairs leave. A candidate with an
empty next register can therefore still be held by a backlog on any bank
while a backed-up plane reports the stamp after its own. A plane backed up
on a busy bank reports its oldest hit, which is several lane words old, so
this happens to a candidate of the current crossing only once the backlog
has moved on to the next crossing.

With planes 4 and 5 carrying a hit for banks 8 and 7 in every lane cycle,
and six-plane tracks of the other planes in other banks, the tracks leave
within 22 cycles of their first lane edge at W = 1 to 4, as alone (extra
runs ``unrelated_latency_w1`` to ``_w4``, run queue-01).

A straggler that was held up at admission is reported in each cycle in which
it is refused and in the cycle in which it is accepted. The hold therefore
blocks the release from the cycle after its first refusal through the cycle
after its acceptance, and moves the settle cycle to the cycle of its
acceptance, so the watermarks or row flags must show the straggler tested
before C leaves. Counting the refusal cycle itself is needed in
``window_bound_newer`` at depth 8, where the flood no longer backs the
planes up at once (run queue-01).

Hits sent in one crossing carry that crossing's stamp or the one before, so
a rival of C from the same send crossing can be one stamp newer than C and
still meet it in the arbiter. The ``window_bound_backlog`` case shows it at
W = 2, with road 355's last plane waiting at admission one stored stamp
after road 356's candidate. Under steady load, planes backed up on a busy
bank nearly always report the current crossing's stamp, so a candidate one
crossing older sees the stamp after its own almost every cycle. Held for it
with both registers full, a busy bank stalled and lost a hit of
``scrub_busy_bank`` for its stamp, which is why the newer stamp counts only
while the next register is empty. Each cycle of hold also moves the settle
cycle, during a stall of C's own bank too, so a held candidate can be kept
into a stall of its bank that it would otherwise have left before (see
*Eure-MMT design review*, Review of the admission hold's newer stamp).

With a candidate in the next register, C still waits for the near planes.
A third road that fires meanwhile stalls the bank, which waives the hold,
and while the scrubber is not urgent that stall freezes the bank only for
its own cycles (see `Bank cycle budget`_). The extra runs
``hold_next_full_a_1`` to ``_8`` and ``hold_next_full_b_1`` to ``_8`` hold
a candidate for planes 4, 5 and 7, backed up behind a flood of bank 2, while
a second candidate of its bank fills the next register. In form b the
backed-up planes make the road above the stronger one. Both forms pass 16 of
16 at depth 8 and 16 of 16 at depth 16, and fail 16 of 16 at both depths with
the hold waived while the next register is full (run queue-01).

Three cases stay open, and all are known weaknesses:

* With a candidate in the next register the stamp after C's holds nothing,
  so a rival one stamp newer behind a backlog can come after C has left,
  and both leave.
* A candidate sent on time is also held by the next crossing's backed-up
  planes, and while held it can drop a weaker candidate of the next
  crossing in an adjacent road, or be replaced by a stronger one of its own
  road, where the reference model compares candidates of one send crossing
  only and keeps both. A hit taken at the previous crossing's stamp could
  mark its entry and candidate, so that only such a candidate waits for the
  stamp after its own.
* A plane that arrives more than one lane period late is outside the
  straggler wait, and its road's weaker candidate can leave before it
  (three lane words late, run mutants-05). The testbench's generator keeps
  a track's lane delays within one lane period, or long enough for the hits
  to form the next batch.

The first two were derived by review, and no case shows them yet.

Under admission backlogs the hold keeps a crossing's candidates near the
backed-up planes' pending hits until those hits have entered, so their
latency follows the backlog and is not bounded by `Latency budget`_. The
cases of the admission run check every candidate's latency against a bound
of 120 cycles.

Waiving the hold while C's own bank is stalled releases C at once and ends
the stall. Held through such a stall, C would keep the bank stalled while
planes back up on another bank, long enough for a backed-up hit to be
dropped for its stamp and for the scrubber's visits to fall behind (see
*Eure-MMT design review*, Reviews of the release changes). A candidate
released under the waiver can still leave before a stronger one of its
road, the known weakness of a single held register per bank.

No wait can close a loop:

* A candidate waits on a neighbour bank's watermark only for an older key,
  and never on the straggler wait of a stalled bank.
* It waits on the hold for backed-up planes. A plane waits at admission only
  for its own earlier updates in its banks to issue, and a bank that is not
  stalled issues from its queue without waiting for any candidate.
* A plane can also wait for its own earlier update in a stalled bank s. The
  stall of s ends when s's held candidate leaves. That release depends only
  on the watermarks of banks s-1 and s+1, on the candidate's own straggler
  wait and hold, both waived while s is stalled, and on compares with its
  neighbours, which only drop one of a pair. A bank that is not stalled keeps
  issuing, and a held candidate counts as tested, so C does not hold back
  the watermark of its own bank. A chain of stalled banks ends at a bank
  whose candidate can leave.
* While C's own bank is stalled the hold does not apply, so it never
  lengthens a stall of C's bank.
* The mapper takes stamps of the current and the previous crossing only, so
  a bounded number of hits of C's crossing and the three before it can still
  come, and the hold ends once they have entered or been dropped for their
  stamp.

A hold can therefore lengthen a candidate's wait by a chain of stalls, but
never close a loop. This is a derivation, and no tool has proved it. The
runs that build chains of stalls (``stall_neighbours``,
``wrap_stalled_bank``, ``admit_stalled_bank`` and ``scrub_chain``) pass on
this RTL (run queue-01).

Collector
---------

``cand_collect`` takes released candidates oldest first by key, one per
cycle, and tells the bank with a take pulse, after which the bank empties its
register at the next edge. The order is oldest first within each group of
four banks and among the group registers. A candidate released into an empty
group reaches the last pick one cycle later, so a younger candidate already
waiting in another group register can leave before it. Nothing depends on
the order across groups. Since the arbiter does not drop released candidates
and the collector takes only released ones, a bank does not see a drop and a
take for the same candidate. The burst run's ``collect_order`` checks that
candidates released in one cycle leave in key order, through each group's
second register. The collector is built as merge stages along
the macro rows, so only two candidate buses reach the fitter. While
``tim_enable`` is low, taken candidates are discarded and counted in
``CANDIDATES_DISCARDED``. Hits are still written, so the road memory stays
current.


Fitter
======

The fitter reads the road's constant word from macro road[1:0] at address
road[9:2] (fields in *Eure-MMT interface*). Offsets are in
strips and results in 1/16 strip. Means use a reciprocal table indexed by the number of planes n in
the set:

.. code-block:: text

   R[1] = 256   R[2] = 128   R[3] = 85   R[4] = 64
   mean16(set) = (sum of the set's offsets * R[n]) >> 4     (0 for an empty set)

Only planes in the candidate's mask are present.

.. code-block:: text

   position = base_pos + mean16(precision planes present)                 mod 2^16
   slope    = ((mean16(planes 6, 7 present) - mean16(planes 0, 1 present))
               * inv_lever) >>> 4                                         14 bits, signed
   second   = base_second[12:0] + mean16(planes 2, 3 present)
              - mean16(planes 4, 5 present)                               mod 2^13

The inverse lever arm is chosen by the precision planes present:
``inv_lever_all`` with all four, ``inv_lever_inner3`` when plane 0 or 1 is
missing and ``inv_lever_outer3`` when plane 6 or 7 is missing. A candidate
has at least three precision planes, so one of these always applies. The
slope difference lies within +-240 and the lever arm below 256, so the
shifted product fits 14 signed bits and the truncation loses nothing.

Ring constant accesses take a constant macro's port in a cycle in which the
fitter does not read that macro.


Latency budget
==============

Core cycles for an isolated track, counted from the lane clock edge at the
pins that carries the track's first word to the core_clk edge at which
``cand_valid`` rises. The bound of 24 cycles holds for every candidate whose
hits' banks and plane FIFOs carry no other entries, except while a backlog
elsewhere reports the stamp after the candidate's (see below).

=======================================================================  ======
step                                                                     cycles
=======================================================================  ======
capture, FIFO write at the first rising edge after the falling word           3
Gray pointer synchronizer and FIFO read                                       4
mapper                                                                        1
crossbar into queue                                                           1
issue, macro access, merge                                                    3
window test and coincidence                                                   1
arbiter release and collector                                                 4
constants read                                                                2
fit and output register                                                       3
total (limit 24)                                                             22
=======================================================================  ======

The collector's output register, added to close timing at placement, takes
one of the plan's three spare cycles. The two left absorb straggling lanes
(up to one lane period, 2.7 cycles, of which the phase sweep of the latency
run covers the part that reaches the first lane edge). The latency run
measures 21 cycles at worst. Any stage added later must come out of this
table.

The straggler wait costs nothing for an isolated track whose neighbouring
banks are idle. The update is accepted in cycle K, and issue, macro access,
merge and the window test fill the five cycles after it, so the candidate is
held from cycle K + 6 on with settle cycle K + 4. The idle banks' watermark
cycles are then at least K + 5, and no plane waits at admission, so the
candidate is released in the first cycle it is held.

A backlog elsewhere does not change this in most cases. The bound holds for
a candidate in bank b that meets no contention in its own bank and planes,
as long as no backed-up plane reporting the candidate's stored stamp or one
of the three before it has a pending hit for bank b-1, b or b+1, and, at W
of 2 or more with its next register empty, no backed-up plane reports the
stamp after its own (see `Admission hold`_). A candidate that a backed-up
plane can still change waits for that plane's hits, and its latency is not
bounded by this table.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 12 44

   * - clock
     - period
     - source
     - setup uncertainty
     - sinks
   * - core_clk
     - 941.176 ps
     - chip PLL
     - 28 ps (3%)
     - core logic, 16 road macros (rclk, wclk), 4 constant macros
   * - rx_clk0 to rx_clk3
     - 2.5 ns
     - forwarded with lane n
     - 50 ps
     - capture flops on both edges, FIFO write side
   * - ring_clk
     - 10 ns
     - register ring
     - 300 ps
     - ``ring_node``
   * - scan_clk
     - 10 ns
     - shift mode, created on all six clock ports
     - 300 ps
     - every flop

Hold uncertainty is 8 ps on all clocks. The lane clocks are asynchronous to
core_clk and to each other, and ring_clk is asynchronous to all.

All resets are active low, asserted asynchronously and released through
``reset_sync`` (two ``DFFASRHQNx1`` stages) in their domains:
``rst_core_n``, ``rst_ring_n`` and ``rst_rx0_n`` to ``rst_rx3_n``. Behind
the synchronizers all functional flops use a synchronous reset, because no
ASAP7 scan flop has a reset pin. A reset must therefore be held for at least
four cycles of its clock with the clock running. A domain that needs another
domain's reset level gets a ``reset_sync`` copy: the lane resets and
the ring reset in core_clk, and ``core_ready`` in ring_clk.

The port-visible effect of each reset is given in
*Eure-MMT interface*. Inside, the resets work as follows.

* Lane reset. The FIFO write pointers and the lane flops are reset by
  ``rst_rxN_n``. The read pointers of the lane's FIFOs are held in reset by
  the copy of the lane reset in core_clk, which asserts together with it. The
  write side writes nothing until a ready flag from the read side has come
  back through ``sync_cell``, so no Gray pointer jumps while the other side
  samples it.
* Core reset. The FIFO read pointers are not reset. While ``core_ready`` is
  low, each read side steps one entry a cycle up to the synchronized write
  pointer and discards what it passes. The lanes keep running and no pointer
  jumps. Configuration lives in the core domain and is cleared.
* Ring reset. It aborts the packet being received or sent, and nothing else.

Ring requests cross to ``csr_core`` as a request toggle R (ring side) and an
acknowledge toggle A (core side), with the request held on both sides. The
core starts an access when sync(R) differs from A, ``core_ready`` is 1 and
the synchronized ring reset is inactive, and sets A to the R value it started
on when the access ends. An access that the synchronized ring reset meets is
completed, but ends with A and the held response unchanged, because the ring
node has dropped its request. While the synchronized ring reset is active and no
access is in progress, A follows sync(R). On release of the core reset,
``csr_core`` copies sync(R) into A before it looks for requests. On release
of the ring reset, ``ring_node`` copies sync(A) into R, so a request sent
after the ring reset differs from A and starts an access of its own once the
cut one has ended. Neither reset can therefore replay an old request, start a
false one or answer a request with the result of another.

Crossings are the hit FIFOs (Gray pointers, and the output word and the
bank set of the written entries, both qualified by the synchronized
pointer), the lane resets and the ready flags, the Gray lane
counters, the request and acknowledge toggles with their held data, the
``core_ready`` and ring reset levels, and the reset synchronizers. Each is
bounded in the SDC by ``set_max_delay`` at the faster clock's period, with a
reason.


Modes and scan
==============

There are two modes. In ``func`` (the main mode) ``scan_en`` is held at 0.
In ``shift`` ``scan_en`` is held at 1, all resets are held inactive and
scan_clk runs at 100 MHz on all six clock ports. Capture is not a timed mode.

We use 16 chains, stitched by the flow after global placement:

============  ===============  =========================================
chains        domain           length in run scan-01
============  ===============  =========================================
0 to 10       core_clk         1,456 flops each, balanced
11 to 14      rx_clk0 to 3     425 flops each
15            ring_clk         357 flops
============  ===============  =========================================

The plan's 10,500 flops gave about 780 flops a core chain. The synthesized
design has 18,073 scan flops, so the core chains are almost twice as long.
No chain crosses a clock domain, so the separate
trees need no lockup latches, and no chain ends on the first stage of a
synchronizer. Scan flops are ``SDFH``, and ``SDFL`` for the falling-edge
capture flops. The reset synchronizers keep their asynchronous flops
(``DFFASRHQNx1`` has no scan twin) and stay out of the chains. Clock gates
are ``ICGx1`` cells with their test enable on ``scan_en``. A full load takes
the longest chain, 14.6 us at 100 MHz.

Shift port budgets. The chip's test controller drives ``scan_in`` and
samples ``scan_out`` on its copy of scan_clk, whose tree is not balanced
against ours. Our port paths are short. The first or last chain flop sits
near its pin, and even a path across the core (under 330 um with repeaters)
takes well under 1 ns at SS. We therefore give the outside 40% of the period
on each side:

=============  ===========================  ======================
port           budget                       measured from
=============  ===========================  ======================
``scan_in``    input delay, 0 to 4.0 ns     mean scan_clk arrival
                                            at the chain registers
``scan_out``   output delay, 0 to 4.0 ns    mean scan_clk arrival
                                            at the chain registers
=============  ===========================  ======================

This leaves 6.0 ns, less 0.3 ns of uncertainty, for each of our port paths,
more than five times what they need. The remaining fifth of the period
covers the difference between the top's and our scan_clk insertion (ours is
up to 350 ps on the core tree), so the top can put its scan sources and sinks
anywhere on the die. With a minimum delay of 0, the top must not change
``scan_in`` before our mean clock arrival, which a lockup latch or a
falling-edge launch on its side provides.

Shift hold exceptions. The trees of the six clock ports are not balanced
against each other, so the shift constraints take the hold check off four
groups of data pins behind the crossings:

* the first stages of every synchronizer (``*_sync.meta*``),
* the FIFO output words (``fifo_hit``), from the FIFO slots,
* every flop of ``csr_core``, from the held ring request,
* every flop of ``ring_node``, from the held response.

This holds only because ``scan_en`` is 1 in shift, so each of these flops
loads its scan input and its D pin captures nothing. Their scan inputs stay
timed. ``make shift-proof`` checks it on a layout. It reads the layout and
the shift constraints in the layout tool, resolves every false and multicycle
path as the timer does, and fails unless each pin that one covers is the D
pin of a scan flop whose SE the timer holds at 1 under the mode's case
analysis. A pattern that matches nothing also fails it. CI runs it on the
placed layout and ``make signoff`` on the routed one. Capture is not timed,
so these hold paths are not checked with ``scan_en`` at 0 in any mode.


Floorplan
=========

The core is a 1.4:1 rectangle, wider than tall, sized for 56% utilization of
standard cells and macros after synthesis. From the estimates:

================================  ===============================  =========
item                              size                             area um2
================================  ===============================  =========
standard cells                    estimate                         7,600
16 x ``fakeregfile_64x64``        8.36 x 28.0 um each              3,745
4 x ``fakeram_256x64``            16.72 x 42.0 um each             2,809
total                                                              14,154
core at 56%                       14,154 / 0.56                    25,275
================================  ===============================  =========

At 1.4:1 the height is sqrt(25,275 / 1.4) = 134.4 um and the width 188.1 um.
We take 188 x 134 um, rounded to the row and site grid, which gives 56.2%.
The macros fill 26% of the core, and the cells start at 41% of the area left
to them. The first synthesis's cell area replaces the 7,600 um2 estimate,
and the core it gives is recorded with the runs. The core is then frozen with
the RTL.

The synthesized design is larger than the estimate. The outline below is
frozen with the RTL. The synthesis of commit bffd49c gives 97,056 logic
cells in 13,714.5 um2:

=====================================  ==========================================
item                                   value
=====================================  ==========================================
cells and macros                       13,714.5 + 6,421.1 = 20,135.6 um2
core at 56%                            20,135.6 / 0.56 = 35,956 um2
core at 1.4:1                          224.4 x 160.3 um
core as laid (592 rows, 4,166 sites)   224.964 x 159.84 um, 56.0%, 1.41:1
die (2.16 um to each core edge)        229.284 x 164.16 um, 37,639 um2
=====================================  ==========================================

The height is rounded to a whole number of 2.16 um steps, so that the rows and
the 0.048 um pin tracks of the macros meet at both edges. The bands below keep
their widths, so the road rows end about 37 um further west of the constant
block than the width budget shows, and the middle band is 104 um tall. The
constant block stands in the middle of the east edge, with the candidate pins
above and below it.

* West band, about 20 um wide. The four lane receivers in lane order, lane 0
  northmost, each in its quarter of the edge. Capture flops sit within a few
  microns of their pins, with the FIFO storage behind them.
* Road macros in two rows of eight, along the north and south edges and
  flush with them. The macro pins are all on one vertical edge (M4), so
  macros are placed in facing pairs (MY and R0) around a 13 um channel. The
  channel holds only each bank's macro input registers, read data capture
  and hold buffers. The rest of each bank (issue, window test, coincidence,
  scrubber, held candidate) is placed at the channel's mouth in the middle
  band.
* Middle band between the rows, 134 - 2 x 28 = 78 um tall. Mappers at the
  west end, then the crossbar and the 16 queues packed together, the banks'
  logic at the channel mouths above and below, and the arbiter and collector
  towards the east.
* East end. The four constant macros as a 2 x 2 block (2 x 16.72 + 12.6 =
  46 um wide, 2 x 42 + 2 = 86 um tall) with their pins facing a central
  channel that holds the fitter. The block stands against the east edge in
  its middle, with the candidate pins above and below it and the output flops
  beside them.
* South edge. Ring, timing block, reset, scan and core_clk pins.

Width budget across the core:

.. code-block:: text

   20 (west band) + 8 x 8.36 (road macros) + 4 x 13 (channels) + 46 (constant block)
   = 185 um of 188

The rows cannot widen further. Each road channel is 13 x 28 = 364 um2. A pair
of macros needs 284 input registers and 128 read capture flops (about
150 um2 as ``SDFHx1``), and the hold buffers add 40 to 80 um2 at two to four
small buffers per input. The channel is then 52 to 63% full, against a limit
of 65% checked after global placement. More than four hold buffers per input
would overfill it, which is why the macro clock pins are tapped early (see
`Clock trees`_).

Signals route on M1 to M7. Pins are on M4 on the west and east edges and on
M5 on the south edge. The pin order is given in *Eure-MMT interface*.


Power grid and IR drop
======================

The grid has M1 and M2 rails on the rows, M5 and M6 straps every 5.4 um over
the core, M7 straps every 10.8 um, and an M8 (horizontal) and M9 (vertical)
mesh with each net's straps every 5.4 um. The M9 straps are the block's supply
pins. The M5 straps cross the macros' horizontal M4 supply pins, which is how
the macros are fed. Vias between M6 and M7 and above use a cut pitch that keeps
the deck's via spacing.

With M7 to M9 every 21.6 um, an 8.4 um road macro met one M7 strap of each
net, its current ran along M6 to that strap, and the south macro row dropped
3.13% on VDD (run signoff-01), against the 2% limit. Halving that pitch brought
the drop at the block pins to 1.59% (run signoff-02). Halving the M8 and M9
pitch again brought it to 1.32% (run ir-01). The worst pins are still the
road macros' supply pins, and most of what remains lies in the M5 and M6
straps and the macros' own M4 pins, which no change above M7 can reach.

The macro load is an estimate, because both macros have typical views only.
The kit's Liberty charges 1.345 pJ on each edge of each macro clock pin,
which is 5.7 mW per road macro (two clock pins) and 2.9 mW per constant
macro at 1.0625 GHz. Sign-off adds 1.6 mW and 2.4 mW per macro on top. We
keep this conservative sum, about 140 mW for the 20 macros (10 mA per road
macro at 0.7 V), rather than 35 mW, and gate each macro clock pin with its
port's enable through ``clock_gate``. The drop is judged on the sum.

Static IR drop is judged at the typical corner (0.7 V), fed at the block's
M9 supply pins, where the chip's grid lands on them. The 2% per rail (14 mV)
is shared between the levels, because their drops add. The block's share is
what sign-off measures at its pins on the workload's power (106 mW, of which
69 mW in the macros), and the chip's grid from the bumps down to the block's
M9 pins must keep within the rest:

======  =======================  ============================
rail    block, at its M9 pins    chip grid, bumps to the pins
======  =======================  ============================
VDD     1.32% (9.3 mV)           0.68% (4.7 mV)
VSS     1.17% (8.2 mV)           0.83% (5.8 mV)
======  =======================  ============================

The block's figures come from run ir-01. The chip's grid must meet its share
at the block's workload power, and for each of the four copies.

We also report the drop with feeds at a 50 um bump pitch, as an estimate for
integration. Each bump (25 um) feeds the block's own M9 straps under it, so
the figure takes in what the block's grid does between bumps, but no chip
grid. ``make routed-reports`` runs it with two macro loads, both with the
timer's default activities for the logic:

===============================================  ==========  ======  ======
macro load                                       macros      VDD     VSS
===============================================  ==========  ======  ======
the specification's 1.6 mW and 2.4 mW per macro  35.2 mW     0.97%   1.03%
the Liberty's per-edge energy added to these     99.1 mW     2.80%   2.94%
===============================================  ==========  ======  ======

These figures come from run ir-01 (2.80% and 2.94% were 3.90% and 3.49% in
run hold-01). Fed only at 50 um bumps, the conservative sum misses the 2%, so
the chip's grid must land on the M9 straps along their length rather than
only at bumps. All IR and power figures of this block are estimates, since
they rest on the macros' typical-only views and on the macro power estimates.


Clock trees
===========

core_clk has one tree, insertion at most 350 ps and skew at most 80 ps, with
clock wires estimated on M5. The tree's buffers are SLVT. With LVT buffers the
latest sink of the size-04 netlist arrived 349.97 ps after the clock pin at SS
(run place-11), and with SLVT buffers the present RTL's tree has 286.8 ps of
insertion and 67.4 ps of skew at SS (run cts-04). The macro clock pins (through their clock gates)
are disconnected before the tree is built and hung on the register tree
afterwards, tapped about 50 ps ahead of the flops that drive the macro
inputs. Each macro input is driven straight from a register in the channel.
The macros' inputs need about 50 ps of hold at all corners (an estimate from
the typical views, derated by 10% at sign-off). The early tap meets most of
it with few buffers and leaves the full cycle for the logic ahead of those
registers.

Each rx_clkN gets a separate short tree from its pin. The 42 capture flops sit
on one balanced level and the FIFO write side on a second branch, so that
insertion at the capture flops stays under 150 ps and the spread of data
delay minus clock delay across them stays under 50 ps, at SS and at FF. The
pins hold data stable 300 ps either side of each edge. Against that the
capture flop spends its setup or hold time, the 50 ps uncertainty and the
offset between clock and data delay, which is at most 150 ps, so the tighter
side keeps about 80 ps at worst. The per-lane report gives the real margin.

ring_clk has a small separate tree. In shift mode scan_clk uses the same
trees. SLVT cells stay under 32% of instances.

Hold margin
-----------

The chip times this block flat inside the top, and flat timing of blocks
inside a top has read hold 4 to 6 ps worse than the same blocks alone. A block
that just meets hold on its own can therefore miss it at the top. We leave at
least 10 ps of hold slack at FF in both modes at sign-off:

* 6 ps for the largest gap seen,
* 4 ps more, because that gap was measured on other blocks and not on this one.

The 5% OCV derates and the 8 ps hold uncertainty are already in the
constraints, and the top applies the same, so they are not counted again.

The flow's hold figures differ from sign-off's by a few picoseconds, because
sign-off extracts afresh and times one corner at a time, each with its own
parasitics. Sign-off read hold 0.7 to 2.1 ps below the flow's last figure in
signoff-04 and 0.9 ps below it in hold-01. The hold repairs after the tree and
after global route (``HOLD_SLACK_MARGIN``) and the ECO on the routed database
(``ECO_HOLD_MARGIN``), which repairs both modes on extracted wires, therefore
aim at 13 ps. In hold-01 this gave 12.2 ps at FF in both modes for 200 more
hold buffers, and 11.8 ps on the layout of run ir-01.

The inputs are the exception. Sign-off times them against the register clock
pin nearest the mean arrival, and an input into a late leaf reads less there
than in the flow: 9.1 ps from ``scan_in[5]`` in run eco-01, and 7.7 ps in run
signoff-09, 10 ps below the flow's figure for that end. The routed ECO
therefore repairs the inputs' shift-mode hold with 5 ps more in hand, and the
scan inputs with 12 ps, which gave 12.2 ps at FF in both modes in run
release-04.


Clock gating
============

Release 1.3 draws 108.5 mW on the workload at TT (run release-04), and the
standard cells take 39.0 mW of it. Nearly all of that is clock: the clock pins
of the 20,320 flops take 24.4 mW and the clock tree 11.2 mW, of which the 374
leaf buffers of core_clk take 9.3 mW. The flops' data and the logic take
3.4 mW. A flop of core_clk draws 1.28 uW at its clock pin whether or not it
loads (``make power-table`` on release-04's sign-off power, run power-01).
Yet most register groups hold in most cycles, so their clocks are gated.

Rule
----

A register group is gated when all of these hold:

* at least 16 flops load under one enable,
* the enable is asserted in at most half of the workload's cycles,
* the enable is taken from registers through a few gates, so it is ready early
  in the cycle. The gate's clock arrives ahead of its registers' by the gate
  and its own tree, and the enable's setup is checked there,
* the enable is asserted in every cycle in which any register of the group can
  load. Where nothing reads the group's data while a valid flag of its stage is
  clear, the group loads only with valid data instead of every cycle.

A gate is an ``ICGx1`` behind the ``clock_gate`` wrapper, with its test
enable on ``scan_en``, so every gate is open in shift mode. Synthesis infers no
gates of its own. A reset opens every gate of its domain, so each gated group
that has a reset keeps it. The queue entries have none, because nothing reads a
free entry, and a free entry loads only while the head of its own plane
requests its bank.

Valid flags, stall and freeze flags, counters and the watermark are not
gated. The watermark changes in 93% of the cycles, and the flags are single
bits. The collector, the mappers, the fitter, the control registers and the
hit FIFOs (on the lane clocks) together draw under 4 mW of clock-pin power
and are left as they are.

Gated groups
------------

Duties are the share of the workload's cycles out of reset with the enable
asserted, counted by ``make duty`` in the workload run over all 16 banks and
the 64 queue entries of release 1.4's depth of 4, and the rows give release
1.4's flops. The 128 entry gates of depth 8 clock 3,840 flops (hand-off
netlist of run signoff-13), and their duty has not been counted. A saving is
the group's clock-pin power
and its share of the leaf buffers (0.46 uW a flop), times the share of cycles
gated. Each gate costs about 2 uW more, which is not counted in the rows.

.. list-table::
   :header-rows: 1
   :widths: 20 10 42 8 10

   * - group (per road bank unless named)
     - flops (all banks)
     - enable
     - duty
     - saving (mW, estimate)
   * - held, next and waiting candidates
     - 3,593
     - test stage valid, a candidate waits, or the next register is full
     - 6.2%
     - 5.9
   * - queue entries (one gate per entry, in the crossbar)
     - 2,112
     - the entry is the lowest slot of its plane that is free or freed in
       the cycle, and that plane's head requests the bank
     - 4.7%
     - 3.5
   * - merge stage (group and captured word)
     - 2,160
     - slot 0 holds an arrived word, or a freeze can be on
     - 34.3%
     - 2.5
   * - read slots 0 and 1
     - 2,272
     - slot 0 holds an arrived word, a queue head or a scrub visit is
       waiting, or a freeze can be on
     - 42.6%
     - 2.3
   * - test stage data
     - 1,696
     - merge stage valid, or a clear
     - 34.6%
     - 1.9
   * - visit path row and stamps
     - 704
     - a visit path read or its data is under way
     - 0.0%
     - 1.2
   * - write history
     - 816
     - the test stage holds a write
     - 34.6%
     - 0.9
   * - write port address, masks and stamp
     - 416
     - merge stage valid, a clear, or a freeze can be on
     - 34.6%
     - 0.5

"A freeze can be on" is the stall, the registered freeze or a visit path step,
which covers every cycle of a freeze. The 176 gates take 18.7 mW less by this
estimate, less about 0.4 mW for the gates themselves, so the workload power
should come to about 90 mW, and the flops and the tree to about 18 mW. The
layout reads 93.1 mW and 21.0 mW (run power-02). The registers of the eight
groups saved 13.8 mW, as estimated for their clock pins, and the tree 1.7 mW
against the 4.9 mW of leaf buffer share counted above, because the gated
flops hang under 1,338 leaf buffers of their own.

Clock tree
----------

Each gate is moved to the middle of the registers that it clocks before the
tree is built, and its own tree is built first. The register tree then takes
the time behind each gate as that sink's insertion delay, so the registers
behind the gates are balanced against the others, and the skew and
insertion limits of `Clock trees`_ hold over all sinks, gated or not. Built
the other way round, with the gates as ordinary sinks, the gated registers
came a gate and a sub-tree late, with 127 ps of skew and 365 ps of insertion
at SS (run gating-01). The gate enables are timed at the gate's clock pin in
both modes, at SS and FF, by ``make routed-reports``.

Loads
-----

The groups that load only with valid data are the test stage data, the write
port's address, masks and stamp, the visit path's row and stamps and the queue
entries. Every reader of these registers is qualified by its stage's valid
flag, the write enable, or the visit path step that loaded them. The other
groups load in exactly the cycles they loaded before. Each road bank asserts,
for every group with a reset, that no load falls outside its enable, and that
the visit path's gate was open at the two edges before a visit path word
takes its ages. Each queue asserts that a plane enters only while it
requests the bank and has a slot there that is free or being freed.


Size
====

The requirements ask for about 52,000 instances and 20 SRAM macros. The block
misses that size: sign-off counts 98,723 logic cells (run signoff-14), and the
routed layout places 115,252 cells, about twice the required figure. The
locked limits hold a ceiling of 104,000 logic cells, twice the required
figure, as a guard against growth, and the block lies 5,277 cells under it.
Sign-off's own size check allows 1.5 times that ceiling. Sign-off counts logic
cells with buffers, tie cells and macros aside. Layout adds the hold buffers
at the macro inputs, the clock trees and the repair buffers.

The admission hold limited by bank (see `Admission hold`_) costs cells in
the FIFOs' pending banks, the mappers, the crossbar's per-bank plane flags
and per-plane stamps and the banks' stamp compares. In release 1.5 it took
about 7,400 cells, about 4,000 of them logic and the rest what synthesis
spends on timing. The RTL now reports each plane's 4-bit stamp, and the
FIFOs and mappers OR the one-hot upper banks of their hits and shift the
result once for the lower banks, the functionally identical encoding of run
size-08.

Most cells belong to registers. A flop comes with a select for its enable
and, where it has one, its synchronous reset, and the small ``xp`` and
``x1p`` sizes let most of these selects take the flop's inverted output
directly. The road banks hold about three quarters of the cells:

* A row is read at one edge and written three edges later, so a group
  passes two read slots, the merge stage with the read word and the test
  stage that drives the write port, and the last write is kept in history
  for forwarding. The held, next and waiting candidates take about 77 flops
  each.
* Each queue slot belongs to one plane and is written from that plane's
  update alone, so no entry bit has a select in front of it. Queues whose
  entries each take any plane's update need an eight-way select per entry
  bit, and at depth 8 that form added 29,788 cells (run stream-01). Depth 16,
  with two slots per plane, synthesizes to 124,759 logic cells (run
  stall-01).
* Coalescing compares each entry with the chosen head. Comparing the entries
  in pairs beside the head choice took 1,934 cells more in a trial of run
  queue-01.
* Every plane's byte read from the memory gets the forwarded writes and its
  own age and window compares.

Synthesis flattens the design, so ``make size-report`` synthesizes it a
second time with the borders of the units' modules kept, and counts each
cell in the unit whose module holds it (``build/size/units.rpt``,
``modules.rpt`` and ``bank.rpt``). The crossing constraints name registers
inside the hit FIFOs, the ring node and the control unit, so these modules
stay flat in the top level and their cells count with the lane receivers.


RTL freeze
==========

The RTL is frozen at commit b717516, after the release and admission changes
that the burst and admission runs called for and the one change that the
review of the admission hold called for (see *Eure-MMT design review*). The
outline above comes from the synthesis of bffd49c, and that last change adds a
handful of gates to it. A later RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

Two changes followed the freeze. The runs ``wrap_stalled_bank`` and
``admit_stalled_bank`` failed on b717516 with weaker candidates that left a
stalled bank first (run draws-01), so commit 2a7f3ff added the next candidate
register to each bank, after the review of the change (see *Eure-MMT design
review*, Review of the second candidate register). Both runs pass from
b771d5e on. A third case of the same run then failed at 2716372 on a waiting
candidate that the arbiter did not see, so commit 49776e8 lets the arbiter
judge waiting candidates too, after a review of its own (see *Eure-MMT design
review*, Review of the waiting candidate compare). The two changes add 10,300
logic cells and 1,313 flops (106,980 and 19,899 in all in the flow's synthesis)
and 1,290 um2 of cells (14,968.3 um2). The outline stays as it was frozen, so
the cells and macros took 59.9% of the core in the floorplan check (59.5%
with synthesis' own macro area), 3.9 points above the specification's 56% and
outside the check's window of 54 to 58%. The synthesis settings of size-04
bring the cells to 14,684.4 um2 and the start utilization to 59.1% (run
place-11), still outside the window. The miss stands in the pending list,
and the check prints it as open.

A third change followed the window run's ``window_bound_backlog`` case, which
failed at 979dbb2 with a weaker candidate released while its rival's last
plane, one stamp newer, waited at admission. Commit 00a6cd6 lets that
stamp hold the candidate while its bank's next register is empty (see
`Admission hold`_), after two reviews (see *Eure-MMT design review*, Review of
the admission hold's newer stamp). Commit aeebd5e writes the widened set of
reported stamps as rotations, so that every reader takes it the same way.
With it synthesis gives 14,894.8 um2 of cells, and the start utilization is
59.6% (run size-05, make check-floorplan on the layout of cts-04).

Release 1.1 (commit 1b76711) is the frozen design. The fourth change is a
functional ECO on it: nothing in the frozen design bounded a candidate stall,
on which the scrubber's wrap margin rested (about 45 cycles derived for a
chain of 15 banks against 22, listed as ``scrub_stall_bound``), so a frozen
bank's scrub visits now go on on its idle memory ports (see `Scrubber`_),
after a review of its own (see *Eure-MMT design review*, Review of the visits
of a frozen bank). As an ECO it left the frozen RTL, testbench and scripts
in the tree as they were. The RTL and unit bench change was the patch
``eco/stalled_visits.patch``, which ``make eco-src`` applied to a copy of the
tree. The copy's own make built the changed block on the same floorplan
scripts, and sign-off judged it under its own configuration
(``signoff/eure_mmt_eco.toml``), with the same limits and a frozen table
that held ports, pin shapes, pin order and outline to the frozen block's
routed database. The cells and wires were built again rather than patched in
place. Three layout changes in the patch followed from the ECO's first
layouts: every signal pin is put back where the frozen block's routed
layout has it, since the pin placer follows the netlist and moved 51
candidate pins (``make eco-layout`` wrote them from that layout); the
input port buffers are kept from setup repair, which had removed the one of
``scan_in[12]``; and output port drivers are moved next to their pins again
after the routed hold repair, which had left 8.4 ps between the model and
the block's timing on ``ring_out_data[2]``. A fourth followed from the ECO's
first sign-off (run eco-01), which read shift-mode hold at FF of +9.1 ps from
``scan_in[5]``: the routed hold repair of shift mode keeps 5 ps more on the
inputs than on the other ends. The patch also added the burst run's
``collect_order`` (see `Verification`_), which catches a mutant of the ECO's
draw that the earlier cases missed (run mutants-10). The ECO is release 1.2
(commit bb0a53b), whose release check, run release-03, passed sign-off under
the release bars.

After release 1.2 the ECO was folded into the mainline (commit 9e5184c). The
tree now holds release 1.2's RTL, testbench, cases and layout changes, and
``make signoff`` builds and judges it under the block's own sign-off
configuration. The patch, the ``eco-*`` targets and the ECO's configuration
are gone from the mainline, and commit bb0a53b still builds release 1.2 with
them. The frozen start ``flow/start_release12.def`` holds the die, core rows,
the 20 fixed macros and the pins of release 1.2's routed layout
(``make start-def`` writes it). Sign-off's frozen check compares ports, pin
shapes, pin order and outline with it, and the floorplan puts every signal
pin back where it has them.

Two more RTL changes make release 1.3, both for the size miss: release 1.2
had 114,185 logic cells against the ceiling of 104,000 and took 62.7% of the
core against 56% (run size-07, table by structure inside the road banks).
The write port takes its offsets from the test stage, and the read capture
forwards two of the three writes that the merge stage forwarded, so the
history keeps one. Each went to a reviewer of its own before the RTL (see
*Eure-MMT design review*, Review of the write port's offsets and Review of
the forwarding at capture), and neither changes a candidate, a counter or the
scrubber's bound. Only the offsets of bytes emptied on the visit path differ
in the memory. Synthesis also uses the small cell sizes that the platform
bars (see `Size`_). Ports, pins and outline stay as release 1.2 has them.

Release 1.4 changes no function. It gates the clocks of the register groups
that hold in most cycles, for power: in release 1.3 the registers' clock pins
and the clock tree took 35.6 mW of the 39.0 mW that the standard cells draw
on the workload (run power-01). The rule, the groups and the estimate are in
`Clock gating`_, and the change went to a reviewer before it was committed
(see *Eure-MMT design review*, Review of the clock gating). The queue entries
lose their reset and their hold select, and the test stage data, the write
port's address, masks and stamp and the visit path's row and stamps load only
with valid data. Every other register loads in the same cycles as before.
Sign-off counts 101,497 logic cells, 2,229 fewer than release 1.3, because
the queue entries need no select in front of their flops (run signoff-11).

Six functional fixes follow release 1.4, laid out together on the same
floorplan (run signoff-12). The ring node frames a packet that follows a
request at once and drops whole a packet that starts at the first or second
ring_clk edge after a ring reset (*Eure-MMT interface*, Ring). The crossing
counts take no strobe before the core is ready (see `Crossing numbers`_),
and the held ring response stays still from its toggle until the ring node
has taken it, through a core reset too. The admission hold applies only
through planes with a pending hit near the candidate's bank, and is waived
while the bank's next register is full, and the scrubber takes no slot from
updates in the first 16 cycles after a strobe (see `Admission hold`_ and
`Bank cycle budget`_). Ports, pins and outline stay as release 1.2 has them.

The layout of 488e95b (run signoff-13) replaces the reservations with queue
slots of each plane's own, applies the admission hold whether or not the next
register is full, starts the visits that the scrubber owes on a frozen bank
only while the scrubber is urgent, keeps a blocked late entry out of the head
choice and ends a ring access cut by a ring reset without an answer (see
`Queues and issue`_, `Admission hold`_ and `Scrubber`_, and *Eure-MMT
interface*, Ring reset alone). Its sign-off is open on the mutants check, so
it is not a release.

The layout of 8ba0a90 (run signoff-14) reuses a plane's queue slot in the
cycle its entry issues and makes every entry of an earlier crossing late
(see `Slots`_ and `Issue order`_). Its sign-off is open on the mutants check
as well.

Verification
============

The Python reference model in ``model/`` is written from this specification
and *Eure-MMT interface*, ahead of the RTL. The self-checking
testbench ``eure_tb`` is written from these documents alone. All candidates
of all runs are compared with the model. Test cases are written by
``tests/gen_cases.py`` from the model into ``tests/cases/``:

``NAME.hits.mem``
  one line per hit, 12 hex digits ``CCCC P L SSSS DD``. CCCC is the crossing
  index from the start of the run, P the plane, L an extra delay of that
  hit's lane word (the bench holds the word back by ceil(L/2) lane words of
  its plane, within its crossing), SSSS the strip and DD two flags: bit 0
  sends the hit one crossing late with its own stamp, and bit 1 gives it a
  stale stamp that the mapper must drop. In runs without ``tim_bcr`` the
  6-bit stamp of a hit of crossing c is c mod 64.
``NAME.cands.mem``
  one line per expected candidate, 18 hex digits, ``{1'b1, cand_data}``.
``NAME.cfg``
  key=value lines (W, L, strobe cycles), read by the generator and the bench.

The bench selects a run with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - cases and content
   * - workload
     - every lane word valid at the full rate for 128 crossings, W = 3,
       tracks in roads that no noise hit reaches within the window. Prints
       ``hits_per_ns``, ``hits_lost`` and ``loaded_latency_cycles``, and
       gives the activity for power.
   * - latency
     - 40 isolated tracks, lane clock phases swept over a lane period.
       Prints ``latency_cycles``.
   * - burst
     - 24 and then 16 candidates waiting at once, W = 4. Prints
       ``cand_per_cycle``. Then ``burst_full_register``: in each of 56
       crossings two banks each get two tracks, the second one lane word
       after the first, so its candidate comes while the first is held. Five
       of its six planes lie in the strips shared with the road above, which
       gives a weaker candidate in the next bank that must be dropped. Then
       ``collect_order`` (W = 1, lanes in phase): in four trials, four tracks
       whose last planes, 1, 3, 5 and 7, come in one lane slot, so that their
       candidates have keys of one accept cycle and are released in one
       cycle. They must leave oldest key first. Two of them share a collector
       group, so the youngest waits in that group's second register; each
       trial uses another group.
   * - window
     - ``window1`` to ``window4``: W = 1 to 4, planes spread over up to W
       crossings, fits of known slope with three and four precision planes,
       then a track in every bank with its planes spread over the window, in
       a second pass with the earliest planes sent a crossing late, so that
       bytes older and newer than the tested group meet every window
       position. ``window_pairs`` (W = 2) then puts candidates one stored
       stamp apart in adjacent roads of every pair of banks, the lower one
       older or newer, once with both in held registers and once with the
       lower or the upper one in a next register behind a track of another
       row. A flood of a far bank holds that track and the other bank's
       candidate at admission, so both are released together and the pair
       must be judged before the next register moves up. ``window_bound``
       puts the lower road one stored stamp after the upper one behind zero
       to two tracks of other rows in each bank of the pair.
       ``window_bound_backlog`` draws the same pairs from all three plane
       sets and floods a far bank in the crossing before the pair's, so a
       plane of the newer road can wait at admission one stored stamp after
       the older road's candidate. It failed at 979dbb2 with one weaker
       candidate (road 356) and passes since the hold waits for that stamp
       too (see `Admission hold`_).
       ``window_bound_wait`` (strobes 26 cycles apart, lanes in phase) puts
       the same pair into banks 8 and 9 behind two fronts of bank 8 and one
       of bank 9, so the lower road's candidate waits in bank 8 while the
       upper road's stronger one is in bank 9's next register. A plane that
       raises bank 8's held front comes in the pair's lane slot and is frozen
       behind the waiting candidate, so the held front must stay until the
       waiting candidate is dropped and that plane is tested.
       ``window_bound_newer`` holds the older road's candidate in every bank
       at every stored stamp (16 trials a bank, 5 crossings apart). The
       newer road's last plane follows four words of a far bank that every
       plane floods in the pair's lane slot, so it waits at admission with
       the stamp after the candidate's, and the candidate must stay for it.
       ``window_old_plane`` (W = 4) gives each plane of every bank, in turn,
       a byte stored one, two or three crossings before the group that
       completes a five-plane track, so that the track fires only with that
       older byte counted in the right window positions. The last two kinds
       also carry a plane one crossing newer, which must count in position 1
       only, or stay out of position 0.
   * - wrap
     - 104 crossings, more than 16 of stamp wrap, bcr latency L = 5 and
       ``tim_bcr`` under full traffic at crossings 40 and 45 (where the stamp
       returns to 0), tracks on both sides. A full orbit of 3,564 strobes is
       not run, because it would take about 9 s of simulation.
   * - admission
     - ``admit_full_bank`` (eight planes, then two, waiting on one full bank),
       ``admit_few_banks`` (traffic concentrated on three banks),
       ``admit_neighbours`` and ``admit_neighbours_redraw`` (banks 5 and 6
       with shared accept cycles and stalled registers, two draws of rows),
       ``admit_neighbours_all`` (the same in every pair of adjacent banks,
       bank 15 and bank 0 of the next row included), ``admit_backlog``
       (adjacent roads of unequal strength with either bank backed up),
       ``admit_every_bank`` (each bank kept full by six planes while the other
       two stream into far banks, which must lose nothing),
       ``admit_row_bits`` (in every bank, a row and the row with one more bit
       set, queued together with one stamp, each written by four planes that
       do not coincide), ``admit_late_lane`` (a lane late by up to a lane
       period raises the upper road after both roads have fired),
       ``admit_coalesce`` (coalescing order within one plane, then a W = 1
       track on that row),
       ``admit_min15`` (fixed hits in which an earlier release rule let a
       weaker candidate of road 135 leave while plane 3 of its track waited
       at admission behind the full bank 6).
   * - scrub
     - ``scrub_lone`` (lone hits one crossing late, at every point of the
       crossing, and a strobe while a hit of ref6 - 1 waits behind a scrub),
       ``scrub_age5`` (tracks over four crossings whose last hit is
       tested five crossings after the first) and ``scrub_chain`` (strobes
       exactly 26 cycles apart, and 15 banks from bank 6 down to bank 8, each
       given three one-road tracks about two cycles apart, the first of them
       also coinciding in the road above, so that the stalls chain). The
       scrubber's deadline and read bound assertions are the checks on the
       stalls, and on the visits that a frozen bank makes meanwhile.
       ``scrub_busy_bank`` (strobes 26 cycles apart) keeps bank 8 without an
       idle slot from the end of one crossing through the next, then stalls
       it on six candidates that wait behind twelve older ones at the
       collector. Each row of bank 8
       gets a hit a few crossings before and a hit of the same plane two to
       five crossings after. A row whose visit came two crossings late would
       count its seven emptied planes with the second hit.
   * - resets
     - ``reset_traffic`` and ``reset_after``: each reset alone in
       mid-traffic after an odd number of ring accesses, then an access in
       the first cycle after it ends, and a constant write right after a
       core reset (status 0x01 until the clear ends). A register write that
       starts at the second ring_clk edge after a ring reset must be dropped
       without a response, and one that starts at the fourth edge answered.
   * - ring
     - ``ring_counts``, ``ring_disabled`` and ``ring_overflow``: every
       register and constant over the ring, constants at address 0 and at
       each single address bit of every constant memory, forwarding past the
       node's own response, a partial packet queued behind the response
       (it must leave with its idle cycle), bad commands, a request while one
       is pending, candidates discarded while ``tim_enable`` is low, FIFO
       overflow counting.
   * - wrap_stalled_bank
     - ``wrap_seed8``, the wrap case drawn with generator seed 8, in which
       bank 0 stalls on the candidate of road 544 while the planes that
       raise road 576 wait behind it. It failed on the frozen RTL (run
       draws-01) and passes with the next candidate register.
   * - admit_stalled_bank
     - ``admit_row_square``: in every bank, four tracks of one crossing in
       rows one bit apart (a row r, and r with bit a, bits a and b, or bit b
       set), so the bank stalls on one track's candidate while the others
       are queued. It failed on the frozen RTL (run draws-01) and passes
       with the next candidate register. The run then plays
       ``stall_neighbours``, which fails there with one weaker candidate
       (road 657), a listed miss (see `Arbiter`_).
   * - stall_neighbours
     - twelve short chains of stalls through banks 2, 1, 0 and 15, seven
       crossings apart, so that the accept cycles take every value of their
       low six bits. The first track of bank 15 also coincides in the road
       above it, in bank 0, behind bank 0's stall, so it waits for bank 0's
       watermark and must drop its twin there. Then ``stall_late_plane``:
       sixteen chains through banks 12 and 11 fill bank 11's candidate
       registers, and a track of bank 10 in the strips shared with the road
       above fires a twin that waits in bank 11. A plane that the track lacks
       follows one lane word after its last plane, in the strips of the road
       two above, so the road above becomes the stronger and bank 10's
       candidate must be dropped. Bank 10's candidate is otherwise ready in
       the first cycle of the wait, so it stays only because the waiting
       twin's key holds bank 11's watermark (see `Watermark`_).

The bench prints its results as ``FIGURE NAME VALUE`` lines, and sign-off
reads them as ``bench_NAME``:

.. list-table::
   :header-rows: 1
   :widths: 22 10 52 16

   * - figure
     - run
     - meaning
     - bound
   * - ``hits_per_ns``
     - workload
     - hits offered in a steady-state window of whole lane cycles, with every
       lane word valid, and written to road memory, per ns of that window
     - at least 3.2
   * - ``hits_lost``
     - workload
     - hits offered at the pins and never written, over the whole run
     - 0
   * - ``latency_cycles``
     - latency
     - worst first-lane-edge to ``cand_valid`` delay of isolated tracks
     - at most 24
   * - ``cand_per_cycle``
     - burst
     - candidates leaving per cycle while several are waiting
     - at least 1.0
   * - ``loaded_latency_cycles``
     - workload
     - worst track latency under full load
     - recorded

The twelve runs together stay under 40 seconds. Further scripts cover what
sign-off does not measure: the per-lane capture report (insertion, spread and
margin against the pin window at SS and FF), core_clk skew and insertion,
utilization, SLVT share, the scan shift simulation through all chains, a
four-state simulation in which no control output is unknown after reset, the
proof of the shift hold exceptions (``make shift-proof``), and
the floorplan and scan check run in CI after global placement
(``flow/check_floorplan.py``).

The scan shift simulation (``make scan-sim``) runs the placed netlist in shift
mode with one 100 MHz clock on all six clock ports. It shifts a walking one, a
walking zero and random bits through all 16 chains at once and compares every
``scan_out`` with the chain order of the layout and the inversions traced in
the netlist. The four-state reset check (``make reset-x``) starts the RTL of
the last commit with every reset asserted, releases the resets and then
asserts each alone, with idle lanes and crossing strobes. It fails when
``cand_valid`` or ``ring_out_valid`` is unknown, or ``cand_data`` is not 0
while ``cand_valid`` is 0, from eight cycles into the first reset on.
