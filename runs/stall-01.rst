STALL-01: visits of a stall, blocked late heads and the dense draws
===================================================================

The RTL of f957ef4 against that of 488e95b, which lets a stall make the
visits already in a bank's merge stage and read slots whatever the
scrubber's state, and keeps a late entry blocked by an older entry of its
row and plane out of the head choice. Extra runs through the locked bench
(``tb/run_extra.sh``, 8 runs at a time), cases from ``tests/gen_cases.py
--extra`` at c8352f4.

Runs that failed before
-----------------------

``scrub_stall_bound_1`` to ``_16`` (depth 16): on f957ef4, runs 1, 9 and 13
stop on the read-bound assertion::

    scrub visit late: 1 visits unread 43 cycles after their strobe

in banks 14, 2 and 12. The issue's noise share of 60 or 90% of the free
words overflows the FIFOs, which the bench counts as lost hits and which
then drop track hits too, so the runs use 40 or 45%, at which no hit was
lost in 32 runs. On 488e95b: 16 of 16 pass.

``late_blocked_head_1`` to ``_8`` (depth 16): on f957ef4 all 8 fail, every
case with ``AGED_DROPS`` grown (494 in all) and 267 to 317 hits lost a run,
since bank 4 issues nothing useful until the next strobe. On 488e95b: 8 of
8 pass. Plane 7 first fills its slots in bank 4 with four words of other
rows, without which no round of 80 a run reproduced the case.

Figures on 488e95b
------------------

=====================================  =========  =========================
runs                                   depth      result
=====================================  =========  =========================
locked bench                           8          12 of 12, latency 21,
                                                  loaded latency 23
``track_stream``, both sets            8          16 of 16
``unrelated_latency_w1`` to ``_w4``    8          worst 22 cycles
``mixed_stream_1`` to ``_24``          8 and 16   24 of 24 at each
``mixed_stream_dense_1`` to ``_6``     8          4 of 6 (6 and 9 lost)
``mixed_stream_dense_1`` to ``_6``     16         6 of 6
``hold_next_full_a/b_1`` to ``_8``     8 and 16   16 of 16 at each
``dense_stream_1`` to ``_26``          8          14 of 26
``dense_stream_1`` to ``_26``          16         22 of 26
=====================================  =========  =========================

At depth 8, ``dense_stream`` runs 4, 6, 18, 19 and 22 lose 1, 9, 26, 1 and
45 hits, and runs 8, 9, 12, 13, 14, 24 and 25 give a weaker second candidate
of a road with no hit lost. At depth 16, runs 13, 18, 19 and 24 give weaker
second candidates only. On f957ef4 the same family lost hits in 4 of 26 at
depth 8 and gave weaker candidates in the same runs.

The core unit bench passes 33 of 35 at depths 8 and 16, with
``visit_merge_alone`` and ``visit_slot_alone`` listed: the stall now makes
the visits in the stages at once, so neither case reaches its visit alone.

Diagnosis of the dense draws
----------------------------

The probe (``tb/run_probe.sh``) on ``mixed_stream_dense_5`` gives for bank
15: 6,033 entries in 3,094 update groups, 1,493 of one plane and 844 of two,
2,012 visits, 37 stall cycles in 22 stalls and 77 frozen cycles in 7,905. A
track's four lanes reach an idle bank in up to four cycles and leave in as
many groups, and in a busy bank a plane's next update enters only at the
edge after its last one leaves. On ``mixed_stream_dense_4``, in the 34
cycles before the first overflow, bank 15 stalls four times with its held
candidate held for backed-up planes and the next register full, each stall
costing its cycles and the two slots after it, and its freeze's tail then
takes 11 cycles for six urgent visits.

In ``dense_stream_24`` at depth 16 the weaker candidate of road 1006 (mask
9b, then db) left after plane 6's hit had entered bank 14, which stalled
three cycles later, so the waiver of the straggler wait and the hold for a
stalled bank let it go (*Eure-MMT specification*, Arbiter). Only this one
was traced.

Trials, not kept
----------------

* A head of stored age 0 or 1 waits a cycle while a plane enters with its
  row and stamp: the locked ``scrub`` run failed (``scrub_chain`` lost a
  hit), and ``mixed_stream_dense`` failed in 3 of 6, with weaker candidates
  and 6 to 21 hits lost.
* No freeze's tail after a stall: the locked bench passed, but
  ``mixed_stream_dense_4`` lost the same 6 hits and ``mixed_stream_dense_5``
  gave a weaker second candidate.
* A plane's update enters in the cycle in which its last one leaves (a slot
  counts as free while it is removed): the locked ``scrub`` run failed, with
  ``scrub_busy_bank`` accepting 246 of 247 hits. Timing of that path was not
  looked at.
* Depth 16 on this RTL synthesizes to 124,759 logic cells (``make synth
  size-report`` in a copy), over the ceiling of 104,000.
