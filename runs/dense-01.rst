DENSE-01: slot reuse in the cycle of issue and the dense draws
==============================================================

At depth 8 every plane has one slot in each bank queue. On the RTL of
488e95b a plane's next update for a bank entered only at the edge after its
last one there had issued, so in the dense draws, with a track in every lane
cycle and a third of the tracks in bank 15, each plane's slot in bank 15 was
full most of the time. A hit needs a slot in both of its banks, so the
plane's head waited at admission and its lane FIFO overflowed.

Commit 8ba0a90 changes two rules of the bank queue:

* a slot whose entry issues takes the plane's next update at the same edge,
  the new entry younger than every entry that stays and its late flag clear;
* late entries, which go first, are those of an earlier crossing (stored
  age 1 or more), where they were those of stored age 2 or more.

Runs through the locked bench (``tb/run_extra.sh``, 6 to 8 runs at a time)
and the core unit bench, in copies of the tree with the RTL of 8ba0a90.

Results
-------

================================  ===========================  ===========================
runs                              488e95b (run stall-01)       8ba0a90
================================  ===========================  ===========================
locked bench                      12 of 12                     12 of 12, 3.2 hits/ns, 0
                                                               lost, latency 21, loaded
                                                               latency 23
``dense_stream_1`` to ``_26``,    14 of 26; 5 lose 1, 9, 26,   22 of 26, no hit lost; 8,
depth 8                           1 and 45 hits                18, 19 and 24 give a weaker
                                                               second candidate
``mixed_stream_dense_1`` to       4 of 6; 4 and 5 lose 6 and   6 of 6
``_6``, depth 8                   9 hits
all 116 extra runs, depth 8       not run as one set           111 pass (the four dense
                                                               runs above and
                                                               ``scrub_stall_bound_5``)
``unrelated_latency_w1`` to       worst 22 cycles              worst 22 cycles
``_w4``
``dense_stream``, depth 16        22 of 26                     22 of 26; 13, 18, 19 and 24
                                                               give a weaker second
                                                               candidate, no hit lost
other extra runs at depth 16      mixed 24, mixed dense 6,     the same, all pass
                                  hold_next_full 16,
                                  scrub_stall_bound 16,
                                  late_blocked_head 8
core unit bench, depths 8, 16     33 of 35                     33 of 35 (the two listed
                                                               misses)
================================  ===========================  ===========================

``scrub_stall_bound`` is a depth-16 family. At depth 8 its run 5 loses 10
hits on 8ba0a90. On the RTL of 6fd2999 (the RTL of 488e95b) runs 1, 2, 3
and 5 were played at depth 8, and 1, 3 and 5 lost 5, 1 and 11 hits.

The probe (``tb/run_probe.sh``) on ``mixed_stream_dense_5`` at depth 8, bank 15:

===========================================  ============  ============
figure                                       488e95b       8ba0a90
===========================================  ============  ============
entries, update groups                       6,033, 3,094  6,035, 3,069
groups of one and two planes                 1,493, 844    1,466, 836
cycles with a plane refused                  264           66
stalls, stall cycles, frozen cycles          22, 37, 77    10, 15, 38
planes' refused cycles (range over planes)   69 to 161     13 to 31
longest plane backlog, overflows             11, 9         7, 0
===========================================  ============  ============

The groups are no larger. What changed is that a plane's slot is back in use
a cycle sooner, so bank 15 refuses planes in a quarter as many cycles, the
candidate registers fill less often and the bank stalls half as often.

The weaker second candidates are the known weakness of the waiver of the
straggler wait and the hold for a stalled bank. Run 24 gives the same road
and mask (1006, 9b) as the one traced in run stall-01; the others were not
traced on this RTL.

Trials, not kept
----------------

* Slot reuse alone. The dense draws lost no hit in 32 of 32 at depth 8, but
  the locked ``scrub`` run failed: ``scrub_busy_bank`` accepted 246 of 247
  hits. In the busy bank 8, plane 5's entry was second in the queue when the
  bank stalled at cycle 11333 and froze until 11342 (two stall cycles, then
  five visits on the visit path); its FIFO reached 7 hits and one went stale
  at its pop. Over cycles 11230 to 11420 the bank issued 117 update groups
  against 116 before, so the loss is one plane's turn, not the bank's rate.
  Serving entries of an earlier crossing first keeps that plane's backlog
  short, and the run passes.
* Slot reuse with the freeze's tail removed: ``scrub_busy_bank`` still
  accepted 246 of 247.
* A head with the row and stored stamp of an update group still waiting in a
  read slot joins that group, without slot reuse. The locked ``window`` run
  failed: in ``window_bound_wait`` the six-plane candidate of road 841 left
  before plane 5, two lane words late, was tested, since the group that the
  straggler before it would have formed no longer moved the settle cycle on.
  With the settle cycle kept at the join cycle + 3 for three cycles after a
  join, ``window`` passed, ``stall_neighbours`` failed (road 506 in
  ``stall_late_plane`` left ahead of the raised road 507), and the dense
  draws failed 31 of 32, losing up to 52 hits a run, since every candidate
  loaded near a join waited longer.

Timing and size
---------------

The slot's reuse puts the issue decision of a cycle in front of admission:
the queue's valid and age-matrix flops, the head choice and group compare,
the removal, the vacant slot, the admission and the mapper's output
register. The layout of 8ba0a90 (``make finish routed-reports handoff``, 8
threads) meets it: routed ``core_reg`` setup +25.1 ps at SS on
``u_xbar.g_bank[0].u_queue.valid[6]`` to ``g_mapper[5].u_mapper.out[2]``,
and the entry gates +35.7 ps. Synthesis gives 99,080 cells (98,949 on
488e95b).
