Stream-01: hits lost under a sustained track stream at queue depth 4
====================================================================

The block must take the lanes' full 3.2 G hits/s without loss. The locked
workload run sends one track every two crossings and loses nothing, so we
added extra runs with a sustained stream (``make extra-runs``, cases written
by ``tests/gen_cases.py --extra``): every word of all four lanes valid, one
eight-plane track per lane cycle at random offsets in one of 120 roads at
least 4 apart and spread over the 16 banks, a road used again only after 6
crossings, and noise that cannot coincide where the drawn road is busy. A
bench case holds at most 16,384 hits and 512 candidates, so the 7,500 lane
cycles of a run are cut into 11 segments of about 682 lane cycles with idle
gaps between them, each segment with its own strobe gap (26 to 40 cycles), W
(1 to 4) and lane phase steps. The bank-15 runs draw a third of the tracks
from the set's bank-15 roads over 2,500 lane cycles.

Results
-------

Runs of ``tb/run_extra.sh`` on the RTL of release 1.4 (commit bf14ed8, whose RTL is release 1.4's) and
on the mainline with the admission hold limited by bank (commit 9028c32):

==========================  =============================  =============================
run                         release 1.4 RTL                mainline 9028c32
==========================  =============================  =============================
track_stream_1 to 8         3 of 8 lose hits (1, 2, 2)     3 of 8 fail (2, 5, 6)
track_stream_bank15_1 to 8  6 of 8 lose hits (4 to 53)     6 of 8 fail (2, 4 to 8)
unrelated_latency_w1 to w4  4 of 4 fail (60 to 86 cycles)  4 of 4 pass (22 cycles)
==========================  =============================  =============================

A failing run reports the lost hits through the counters and the candidates
that they cost, for example::

   BENCH FAIL scrub_lone: HITS_ACCEPTED grew by 3976 for 4007 hits offered
   BENCH FAIL scrub_lone: register 014 reads 00000008, expected 00000000
   BENCH FAIL scrub_lone: missing candidate 9420ffc00400000008 (road 161 crossing 1 mask ff strength 8 ...

Cause
-----

``tb/run_probe.sh`` wraps the bench with ``tb/admission_probe.sv`` and counts,
per plane and bank, refusals at admission and their cause, queue fill, group
sizes and bank freezes. In ``track_stream_5`` on the release 1.4 RTL (23,128
active cycles) a bank spends about 0.25 of its cycles on update issues and
0.235 on scrub visits, its queue is empty 73% and full 0.3% of the time, and
groups of 1, 2, 3 and 4 updates issue about 4,600, 900, 320 and 30 times. Waits
of 8 cycles or more at admission occur one to three times per plane.

Every overflow follows one bank frozen for 10 to 14 cycles. A held candidate
and two more candidates of other tracks stall the bank for one or two
cycles; when that falls about 10 cycles after a strobe, with 7 or 8 visits
owed, the freeze's tail makes them back to back. The queue of four is full,
every plane whose head needs the bank stops, reservations spread the block
to other planes, and the FIFOs overflow. Refusals in the 40 cycles before
each overflow:

======================  ================  ==================  ==============  =====
overflow                on a frozen bank  of which tail only  by reservation  other
======================  ================  ==================  ==============  =====
track_stream_2          12                11                  4               9
track_stream_5, first   7                 0                   2               16
track_stream_5, second  12                12                  4               8
track_stream_6          12                10                  4               13
======================  ================  ==================  ==============  =====

In ``track_stream_6`` the heads of all eight planes need bank 0 when it
freezes, so no change of admission order alone can help there.

Trials
------

Each trial ran on a copy of the tree. None is in the design.

==========================================  ==============  =============  ===============
trial                                       track_stream    bank15         locked bench
==========================================  ==============  =============  ===============
queue depth 5 (+8,118 logic cells)          8 of 8 pass     1 of 8 fails   12 of 12
queue depth 6                               8 of 8 pass     1 of 8 fails   12 of 12
queue depth 8 (+29,788 logic cells)         8 of 8 pass     8 of 8 pass    3 runs fail
reservation owner ranked first              7 of 8 pass     6 of 8 fail    12 of 12
freeze's tail removed (breaks read bound)   7 of 8 pass     not run        12 of 12
==========================================  ==============  =============  ===============

A second set of trials ran on the mainline's RTL (commit 9028c32) in a
copy, with the urgent delay of the scrubber, the pacing of the freeze's
tail and the admission hold changed:

===============================================  ========================  =================================
trial on 9028c32                                 track_stream failing      bank15 failing (hits lost)
===============================================  ========================  =================================
none                                             2, 5, 6                   2, 4, 5, 6, 7, 8 (4 to 38)
freeze's tail paced, one slot in two             5                         2 to 8 (2 to 42)
reservation owner first, tail paced              none                      2 to 8 (up to 30)
scrubber urgent from cycle 16 (read bound 42)    not run                   5 runs (3 to 66)
urgent from 16 and hold only with next empty     none                      none (+242 logic cells)
===============================================  ========================  =================================

In the last trial every candidate of the 32 runs matches the reference
model, the locked bench passes 12 of 12 with a loaded latency of 25, and
the probe counts no stall and no freeze in ``track_stream_bank15_7``
(22 stall cycles and 57 freeze cycles before). At the start of each
segment every road is free, so bank 15 gets about six tracks in one
crossing, every candidate of that crossing is held by the backed-up planes,
releases come only through stalls, and each stall freezes the bank while
urgent visits take the slots that the backed-up planes need. The trial is
not in the design: releasing a held candidate whenever its next register is
occupied lets it leave before a straggler that the hold waits for today, so
the stronger of two adjacent candidates would no longer be kept wherever it
is kept now.

Depth 8 fails ``window``, ``admit_stalled_bank`` and ``stall_neighbours``
with weaker candidates that leave first, which was not traced. The reservation
trial on mainline 9028c32 loses hits in ``track_stream_6`` and in bank-15
runs 2, 4, 5, 6, 7 and 8.

Open
----

The loss is not mended. The miss is listed in the specification's Bank cycle
budget and in the README. The probe points to the stalls of a bank whose
candidates are held by backed-up planes, and to urgent visits that take the
slots those planes need. A later scrubber start alone is not enough, and a
mend must keep the hold where it decides which of two candidates is kept.
