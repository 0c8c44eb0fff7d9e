Queue-01: one queue slot per plane
==================================

Release 1.5 left three functional misses and one size miss, each with a
test that fails or a figure over its limit:

* ``hold_next_full_a/b_1`` to ``8``: with a candidate in the bank's next
  register, the held candidate no longer waited for its track's planes held
  up at admission, so road R left at strength 5 before its last three planes
  (16 of 16 runs fail on commit 1f5315c).
* ``mixed_stream_*``: at queue depth 4, tracks of one crossing that meet in
  a bank fill its four entries with planes of several rows, so each track
  issues as several small groups. With the waiver of release 1.5 taken out
  (the first item), the mixed draws lose hits in 12 of 24 and the track
  streams in 7 of 16.
* Sign-off counted 109,084 logic cells against the locked ceiling of
  104,000.

Cause
-----

A probe trace of ``track_stream_bank15_5`` with the hold restored shows bank
15 issuing single-plane groups (1,817 of its 2,601 update groups), and
stalls every few cycles, each costing the bank three issue slots (two
frozen, one read again) and, before cycle 16 of a crossing, three more for
the visits that the stall started on the visit path::

   TRACEQ 14608 | b15: r6.p4.s4  r37.p1.s4  r51.p5.s4  r6.p0.s4
   14600 x0 a4 | ... 15:1F    14601 ... 15:0F    14602 ... 15:0i

The queue of four holds planes of two or three tracks at once. A deeper
queue of the same kind fixes the streams (depth 8: 16 of 16 pass) but costs
29,788 cells, because every entry bit has an eight-way select.

Change
------

Each plane gets its own slot in each bank queue, so a plane's update is
written without a select, and the eight planes of a track can wait in the
queue together and issue as one group. The reservation and the waiting
order go, since a plane can only wait for its own earlier update. Bringing
the locked bench back to 12 of 12 took four more changes, each found by a
failing locked case:

==================================  =======================================  ============================================
locked case that failed             cause found in the probe trace           change
==================================  =======================================  ============================================
``window_bound_newer`` (57 wrong)   the flood no longer backs the rival's    a plane counts as backed up in the cycle its
                                    last plane up before the older road's    head is first refused, a cycle earlier
                                    release
``stall_late_plane`` (5, then 3)    the late plane's own slot is held by an  planes whose head needs a stalled bank are no
                                    older update in a stalled bank, so it    longer left out of the reports
                                    was left out of the reports
``scrub_busy_bank`` (1 hit)         a hit of stored age 2 waited behind      entries of stored age 2 issue first, and their
                                    seven older entries past the strobe      group carries the oldest queued key, so keys
                                    and was dropped                          along the pipeline never fall
``scrub_busy_bank`` (1 hit, with    a stall before cycle 16 started visits   the visit path starts visits only while the
the change above alone)             whose three steps froze the bank for     scrubber is urgent
                                    three more cycles
==================================  =======================================  ============================================

Without the last change the dense draws also lose hits in 5 of 6 (44, 25, 8,
9 and 21). The admission hold is release 1.4's again: it applies with a full next
register, and the stamp after the candidate's only while the next register
is empty. The crossbar's 4-bit reported stamps and the shared neighbour-bank
shift of run size-08 are taken in.

The first form of the age rule bounded every watermark source by the oldest
queued key of the cycle before. The core unit bench's random case then
showed the mark passing an untested entry::

   FAIL t=446 bank 2 watermark 434.2 passes untested entry 430.1

The older entry had left the queue into a read slot behind the group that
went first, where the bound no longer saw it. Taking the oldest of every
stage and the queue instead fixed it, but the estimate of synthesis missed
core_clk by 238 ps on that compare. The group now takes the oldest queued
key, which keeps the stages in key order with no compare at all. Comparing
each entry with the head rather than with every other entry saved another
1,934 cells.

Results
-------

``tb/run_bench.sh``, ``make extra-runs`` (8 to 10 runs at a time) and
``make synth`` (4 threads) on the RTL of this change, in a copy of commit
1f5315c:

==============================  ==========================  ==========================
run                             commit 1f5315c              this change
==============================  ==========================  ==========================
locked bench                    12 of 12, loaded latency    12 of 12, loaded latency
                                25                          23, latency 21
hold_next_full, depth 8 (4)     16 of 16 fail (depth 4)     16 of 16 pass
hold_next_full, depth 16        16 of 16 fail               16 of 16 pass
mixed_stream_1 to 24            24 of 24 pass               24 of 24 pass
mixed_stream_dense_1 to 6       6 of 6 lose hits            2 of 6 lose hits (6, 9)
                                (159, 2, 5, 1, 63, 120)
track_stream_* (16 runs)        16 of 16 pass               16 of 16 pass
unrelated_latency_w1 to w4      22 cycles                   22 cycles
synthesized logic cells         109,345                     98,729
==============================  ==========================  ==========================

The hold_next_full runs fail 16 of 16 at both depths when the waiver of
release 1.5 is put back into this RTL, so they see the hold. At depth 16 the
flood of the hold_next_full cases is drawn over 12 to 24 lane cycles, as at
depth 8: with two slots per plane, the 20 to 40 lane cycles drawn for the
old depth-16 queue overflow the flooded planes' FIFOs.

Trials on the way
-----------------

* Depth 16 with two slots per plane passes scrub and stall_neighbours but
  fails window (258 wrong candidates) and synthesizes to 137,103 cells.
* The slots per plane alone, with the hold restored, gave 100,102 cells and
  passed every stream, and failed the three locked cases above.

Layout
------

A trial layout of the RTL of commit bbd7d6c (``make finish routed-reports
handoff``, 8 threads, 6 min 20 s, in a copy of the tree) routed with no
failing path group, but the project's clock report fails on insertion::

   core_reg   setup  98.29  471.63  slow: g_bank[3].u_bank.held[76] -> g_bank[3].u_bank.wm[3]
   core_reg   hold   50.03   16.75
   slow: skew over all sinks 64.0 ps, insertion 360.3 ps, clock pin slew 41.6 ps
   FAIL slow: insertion 360.3 ps over 350

==============================  ========================  ======================
figure                          release 1.5 (signoff-12)  this RTL, trial
==============================  ========================  ======================
setup, core_clk registers, SS   +40.1 ps                  +98.3 ps
hold, all groups, FF            +11.6 ps                  +13.3 ps
placed logic cells              127,421                   115,031
routed utilization              64.8%                     64.2%
core_clk skew / insertion, SS   72.0 / 340.2 ps           64.0 / 360.3 ps
IR drop, 50 um feeds            1.19 / 1.04%              1.00 / 1.10%
==============================  ========================  ======================

The tree builder's own summary of the core_clk tree shows where the time
went. The slots per plane add some 2,000 registers, and the tree grows with
them::

   release 1.5:  Sinks 18659  Latency 266.1 - 283.9 ps, skew 17.8 ps, wire 38643 um
   this RTL:     Sinks 20716  Latency 288.7 - 307.1 ps, skew 18.4 ps, wire 46167 um

An earlier form of the RTL (the first age rule, same queue) routed with
insertion 334.2 ps and skew 60.9 ps, so the tree also moves by some 25 ps
between netlists on the frozen floorplan. The insertion is the next thing to
bring back under its limit before sign-off; no tree setting was tried.

Not run
-------

No gate-level run or sign-off of this RTL belongs to this record, and
release 1.5 stays the delivered block, with its hand-off views. The dense
draws still lose hits in 2 of 6. The no-loop argument for reporting planes
that wait on a stalled bank is derived in the specification (Admission
hold) and checked only by the locked stall and chain cases. The core unit
bench's random and aged cases and six visit cases fail on the new rules at
commit bbd7d6c and are reworked in the commits after it.
