Mutants-05: the waiting twin's key in bank 11's watermark
=========================================================

Survivor 1 of the draw of 9aa0497 sets the ``!held_match`` term of bank 11's
watermark to 0. In the cycle in which a fired candidate finds both registers
full, the bank then registers the key of the oldest entry behind the test
stage instead of the candidate's own key. The stall flag rises at the same
edge, so for one cycle bank 11 is stalled, shows the waiting candidate to the
arbiter, and reports a watermark past it. Mutants-04 expected no change at the
ports, since the arbiter compares the waiting candidate in that cycle. We
checked this with runs, and it does not hold.

Cause
-----

The arbiter sees the waiting candidate, but not the entries frozen behind it.
While bank 11 is stalled its straggler wait is waived, so its watermark alone
holds a neighbour's candidate. With the mutant a candidate of bank 10 whose
key equals the twin's can leave in the first cycle of the stall. An entry of
the road above accepted after the twin's group issued, and before the bank 10
candidate's settle cycle, is tested only after that. On the RTL the twin's
key holds the watermark. Once the twin is dropped bank 11 is no longer
stalled, so its straggler wait applies again and the late entry is tested
before the bank 10 candidate can leave.

A scratch copy of the testbench printed the queues, issues, fires, candidate
registers, watermarks and arbiter outputs of banks 10 and 11 each cycle. This
is the trial of crossing 53 in ``stall_late_plane``, on the RTL, with cycles
on the accept-cycle clock:

=====  ==================================================================
cycle  event
=====  ==================================================================
53     both banks issue the group that completes the track (row 48, planes
       0 and 6, key 51.6); the late plane 1 is accepted
54     bank 11 issues the late plane alone (key 53.1), behind the twin
57     bank 10 fires road 778, strength 5; bank 11 fires road 779,
       strength 5, with road 347 held (unreleased) and road 635 next
58     road 778 held, settle cycle 56; bank 11 stalled with road 779
       waiting. The arbiter drops road 779 (equal strength, higher road).
       Road 778 has its own bank and bank 9 done and no hold, but bank
       11's watermark is 51.6, not past its key, so it stays
59     bank 11's watermark is still 51.6 (a drop reaches it a cycle late);
       bank 11 fires road 779, strength 6, from the late plane
60     road 779 (strength 6) waits in bank 11 and drops road 778
63     road 779 is released and then leaves
=====  ==================================================================

With mutant 1, bank 11's watermark in cycle 58 is 53.1, so road 778 is
released there under the waiver and leaves beside road 779. The scratch copy
is not kept. It also counted the first cycles of a stall in bank 11 in which
a neighbour's candidate had every other release condition met. The twelve
runs before this change had none (the chains of ``stall_neighbours`` run
through banks 2, 1, 0 and 15), and the new case has four, the four trials
that catch the mutant.

New case
--------

``stall_late_plane`` is played after ``stall_neighbours`` in the
``stall_neighbours`` run. Each of its sixteen trials is a chain through banks
12 and 11 (three tracks each, as in ``stall_neighbours``) that fills bank 11's
two registers, then a track of bank 10 in the strips its road shares with the
road above. A plane that the track lacks comes one lane word after the track's
last plane, in the strips of the road two above. The model expects the road
above at strength 6 and no candidate of bank 10's road, and the generator
keeps only trials for which it gives exactly that.

Draws
-----

All runs below used the RTL of 9aa0497, a Verilator build of the RTL for the
clean runs, and the sign-off's mutated netlist with ``+signoff_mutant=1`` (and
150, no mutant) for the mutant runs. Every run was played from a scratch copy
of ``tests/cases``.

==========================================  ======  ============  =============
variant                                     trials  clean RTL     mutant 1
==========================================  ======  ============  =============
chain 12, 11, 10, 9, plane one to three     12      3 unexpected  3 unexpected
lane words late
chain 13, 12, 11, 10, plane one word late,  372     pass          2 unexpected
31 draws
chain 12, 11, 10 with one bank 10 track,    120     1 unexpected  9 unexpected
10 draws, played alone
final case, draws 1 to 10, after            160     pass          23 unexpected
``stall_neighbours``                                              (1 to 4 per
                                                                  draw)
==========================================  ======  ============  =============

The three misses of the first variant on the RTL all had the plane three lane
words late, beyond the one lane period that the straggler wait covers. We did
not trace them and dropped that variant. In the second variant the late plane
mostly joined the twin's group, because bank 11 was still backed up when it
arrived. The clean miss of the third variant (one of its nine on the mutant)
was traced: there a plane of the track itself was frozen behind another road's
candidate waiting in bank 11, which is the known weakness stated in *Eure-MMT
specification*, Arbiter. We kept draw 1 of the final case, which catches the
mutant in four trials.

Sign-off
--------

At 55b80b4, with the RTL unchanged since 9aa0497::

    signoff run signoff/eure_mmt.toml --only design,bench,coverage,mutants -j 3

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        20 of 20 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 156 s
    OPEN  mutants      1 of 2 items passed, 939 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Mutant 1 is caught by the ``stall_neighbours`` run::

    BENCH FAIL 8653000 stall_late_plane: unexpected candidate e15ae6a805a00000c8 (road 778 crossing 53 mask cd strength 5 ...)

==========================  ===============  ===============
                            mutants-04       mutants-05
==========================  ===============  ===============
all modules                 24 of 30         25 of 30
control logic               18 of 20         18 of 20
coverage, lines             not recorded     99.688%
coverage, branches          not recorded     98.542%
12 bench runs (wall time)   not recorded     18 s
==========================  ===============  ===============

The wall time is that of a Verilator build of our own at ``-O1``, one run
after another. The check still needs 26 of 30. Survivors 11, 14, 15, 20 and 23
are unchanged, and no case was written for 11 in this round. The README and
the integration notes still give the 24 of 30 of signoff-07.
