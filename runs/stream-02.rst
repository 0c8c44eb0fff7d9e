Stream-02: the track stream at queue depth 4 after the mend
===========================================================

Run stream-01 found hits lost under a sustained stream of eight-plane
tracks at the delivered queue depth of 4. Commit b9dee8e takes the two
rules that its last trial combined:

* the scrubber takes no issue slot from updates in the first 16 cycles after
  a strobe (10 before), and the read bound moves from 40 to 42 cycles;
* the admission hold is waived while the bank's next candidate register is
  full (before, only the hold for the stamp after the candidate's was).

The specification's Bank cycle budget, Scrubber and Admission hold sections
give the argument and what the waiver gives up.

Results
-------

``tb/run_bench.sh``, ``make extra-runs`` (6 runs at a time) and the core
unit bench in the working tree of commit b9dee8e:

==========================  =============================  ==================
run                         mainline 9028c32 (stream-01)   b9dee8e
==========================  =============================  ==================
track_stream_1 to 8         3 of 8 fail (2, 5, 6)          8 of 8 pass
track_stream_bank15_1 to 8  6 of 8 fail (2, 4 to 8)        8 of 8 pass
unrelated_latency_w1 to w4  4 of 4 pass (22 cycles)        4 of 4 pass (22)
locked bench                12 of 12, loaded latency 28    12 of 12, loaded
                                                           latency 25
==========================  =============================  ==================

Every run of the locked bench and of the track streams compares each
candidate with the reference model, and none differs. The locked bench
gives 3.2 hits/ns with 0 lost, latency 21 and 1.000 candidates a cycle.

The unit cases ``hold_next`` (no hold while the next register is full) and
``visit_delay`` (the 8 visits of a strobe issue at cycles 17, 19, ... 31
with an update offered every cycle) pass, and both fail on the RTL of the
commit before::

   FAIL t=92 hold next: candidate still held with a candidate in the next register
   FAIL t=114 visit delay: visit 0 issued at cycle 11, expected 17

The core unit bench passes every case at depth 8 and its random case at
depth 4.

A narrower waiver, only while the bank's next register and its queue of four
are both full, was tried in a copy of commit 71fbf3f. The locked bench
passed 12 of 12, but two track-stream runs failed with hits lost::

   track_stream_bank15_6: FAIL (exit 1, 10 failures, 5 of 5 cases compared)
   BENCH FAIL 16430000 scrub_chain: HITS_ACCEPTED grew by 4004 for 4009 hits offered
   track_stream_bank15_7: FAIL (exit 1, 15 failures, 5 of 5 cases compared)
   BENCH FAIL 3750000 scrub_lone: HITS_ACCEPTED grew by 4005 for 4007 hits offered

With the read bound set to 35 in a copy, the unit case ``visit_bound`` fails
with "1 visits unread 36 cycles after their strobe", so the read-bound
assertion can fire; no case reads a visit later than cycle 36.

Not run
-------

No layout or gate-level run belongs to this record. The two cases in which
the waiver changes which candidates leave (*Eure-MMT specification*,
Admission hold) were derived by review and are not simulated; the reference
model cannot state a result for them.
