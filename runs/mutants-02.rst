Mutants-02: the seven survivors of the frozen RTL
=================================================

We ran the function checks again at 6c4368d, with the RTL frozen at b717516
and the testbench of mutants-01::

    signoff run signoff/eure_mmt.toml --only design,bench,mutants -j 4

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        17 of 17 items passed, 54 s
    OPEN  mutants      1 of 2 items passed, 768 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The draw is the same as in mutants-01 and signoff-05f, since neither the RTL
nor the seed has changed. The control draw passes with 18 of 20 caught, which
the report gives as 90% against 70%. The earlier records and the pending list
gave 17 of 20, but the mutants.csv of signoff-05f also counts 18, with 105
and 110 the only control survivors.

We went through each survivor against *Eure-MMT specification* and
*Eure-MMT interface* to find the behaviour it changes at the ports. No new
test was kept, so the figures stand as before.

Survivors
---------

===  ====================================================  ==========================================
no.  change                                                finding
===  ====================================================  ==========================================
8    bit 0 of the strobe timer of bank 8's scrubber         visits fall one crossing behind only in a
     stuck at 0                                             bank with no idle slot; not reached
13   plane bit 2 of the key in group 2's second             changes the order of two candidates with
     collector register stuck at 0                          the same accept cycle in different groups
14   test enable of bank 1's write clock gate stuck at 1   no output changes (run below)
19   bank 15's clear flag stuck at 1 in the ready AND      no output changes (run below)
21   position 2 upper bound of plane 2, bank 2, with the   no reachable input changes a candidate
     sign bit inverted
28   bit 8 of bank 0's watermark in the cycle it fires     not reached; a draft case failed on the
     behind a full held register                            clean RTL
30   bank 10's settle flag stuck at 0                       not reached; release comes a few cycles
                                                            later only
===  ====================================================  ==========================================

Mutant 14 clocks bank 1's road memory on every edge, but the memory writes
only with its write enable, so the extra edges change nothing except power.
Mutant 19 leaves bank 15 out of ``core_ready``. All 16 banks leave their
64-row clear on the same edge, since they share the core reset, and the
constant memories take 256 cycles, so ready never waits on bank 15. We ran
all nine bench runs with each of the two mutants selected, using the
sign-off's mutated netlist and the testbench of this commit. All eighteen
runs end in BENCH PASS (admission 5.9 s and 5.0 s of wall time, ring 4.8 s
and 4.6 s, the rest under 4 s each). The resets run reads ``STATUS`` and
every register after each reset and checks status 0x01 until the clear ends,
so a ready flag that rose early would show there. Both stay in the count.

Mutant 21 drops plane 2 from window position 2 for differences of -5 to -1
and adds it for differences of 3 or more. A byte that a group meets was
accepted before the group, so its stored stamp is at most one crossing newer
than the group's, and the difference lies between -5 and +1. In that range
position 1 holds every plane that position 2 holds, so the strength and the
lowest winning position do not change. It stays a survivor, since the
sign-off's proof did not finish.

Mutant 13 orders two released candidates with equal accept cycles across
collector groups by a wrong plane number. The specification says that a
candidate released into an empty group can leave after a younger one that
waits in another group register, and that nothing depends on the order
across groups, so the bench compares candidates as a set and has no order
to check there.

Mutant 8 keeps the scrubber from taking slots before 10 cycles have passed
after a strobe, so a bank that has no idle slot makes its visits one
crossing late. The delay stays the same from one visit of a row to the next,
and a single step into it gives a row 9 crossings between visits. An empty
byte then reaches age 16 only if an update reads its row between the late
visit's read and its write, with a strobe in between, which we did not
reach.

Draft cases
-----------

``burst_full_register``, for mutant 28, put two tracks in one bank in each
crossing, the second one lane word after the first, so that its candidate
waits behind the held one. Its hits also gave a weaker candidate in the next
bank, which must not leave while the stronger one waits. Two banks per
crossing over 56 crossings covered every bank seven times. On the clean RTL
the burst run failed with weaker candidates that the model does not give::

    BENCH FAIL 5226000 burst_full_register: unexpected candidate 90b2c7a804780000c0 (road 133 crossing 37 mask 8f strength 5 ...)
    BENCH FAIL 5226000 burst_full_register: unexpected candidate b25977b803a0001ff0 (road 402 crossing 50 mask ef strength 7 ...)
    case burst_full_register: 234 candidates seen, 224 expected, 0 missing, 10 unexpected

A first form with eight planes in the second track gave 6 unexpected
candidates, and one with six planes and all lanes in phase gave 10 (roads 50,
71, 133, 402 and 455 among them). Each is a candidate that left before a
stronger one of its road, while its own bank was stalled, which is the
stalled-bank release weakness of the pending list. Mutants 28 and 30 gave
the same ten, so the case did not reach them either. It could not stay in
the bench, because the mutants check needs every run to pass with no mutant
on, and the weakness stays listed under ``stalled_bank_release``.

``latency_busy``, for mutant 30, sent 32 isolated tracks, two per bank, with
two planes streaming noise into the track's bank in other rows for the rest
of its crossing. All 32 candidates matched the model on the clean RTL. The
worst latency was 28 cycles on the clean RTL and on mutants 28 and 30 alike,
so the bank's own noise is contention and the 24-cycle bound does not
apply. Mutant 30 raised the mean from 22.34 to 22.66 cycles, which no bound
in the specification catches. The case was not kept.

What is open
------------

* 23 of 30 over all modules, against 26. At least three more catches are
  needed.
* 28 and 30 are the nearest. Both delay or advance a release next to a
  stalled bank, and every case that stalls banks long enough also meets the
  stalled-bank release weakness. A second held register per bank, the
  planned RTL change, removes that weakness and gives a new draw.
* 14, 19 and 21 change no output. 8 and 13 depend on bank saturation and on
  an order that the specification leaves free.
