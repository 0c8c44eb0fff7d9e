Mutants-07: the waiting candidate at the outer window bound
===========================================================

Survivor 11 of the draw of 9aa0497 (unchanged at ded640a, run mutants-06)
holds ``window_m1[0]`` at 0 in the first bound of ``stamps_near`` for one
compare of the arbiter's pair 8. In the draw's mutated netlist the changed
compare subtracts two registers: one feeds the six arbiter compares of bank 8
and no compare inside the bank, so it is bank 8's waiting candidate, and the
other is also used by bank 9's own next-register match and move-up, so it is
bank 9's next candidate. The mutant therefore misses the pair where bank 8's
waiting candidate is newer than bank 9's next candidate by exactly W - 1
(a gap of 1 at W = 2, 3 at W = 4). Every other compare of the pair is intact.

Cause
-----

A waiting or next candidate is never released, so the two candidates meet
later through an intact compare: when bank 9's next candidate moves into its
held register, or when bank 8's next register empties and the waiting one
moves into it. The weaker one is still dropped. What the mutant changes is
the length of bank 8's stall, and while bank 8 is stalled its own straggler
wait and the admission hold are waived for its held candidate. A held
candidate that a plane frozen behind the waiting one would raise can then
leave at its lower strength.

We checked this sequence with runs before relying on it, and it needed three
additions:

- On the RTL the first cycle of the wait already waives bank 8's straggler
  wait, and the held front left in that cycle in three of the six trials of a
  first draft, with and without the mutant (the known weakness in *Eure-MMT
  specification*, Arbiter). The plane that raises the held front now lies in
  the strips shared with bank 7 and waits there behind two noise entries, so
  bank 7's row flag and watermark hold the front in that cycle.
- Bank 9's front was released and taken before bank 8 began to wait, so the
  upper road's candidate was already held and the intact held compare
  dropped the waiting one. Bank 9's front now gets two more planes, and the
  last one also updates bank 8 behind the waiting candidate with a newer key.
  Bank 8's watermark then holds bank 9's front, and the next register behind
  it, for as long as the wait lasts.
- Under the mixed strobe pattern the even planes of a lane slot reached the
  banks a lane word after the odd ones in seven of eight trials, and the
  raising plane was tested before the lower road fired. The case runs its
  lanes in phase with strobes 26 cycles apart.

A scratch probe (not kept) printed the candidate registers, watermarks, row
flags and arbiter outputs of banks 7 to 10 each cycle. This is one trial on
the RTL, with the case played alone and cycles on the accept-cycle clock:

=====  ==================================================================
cycle  event
=====  ==================================================================
636    bank 8 holds road 520 (strength 5, stored stamp 8, key 629.3,
       settle cycle 634); bank 9 holds road 793 and has road 697 (strength
       6, stored stamp 7) in its next register
637    road 200 enters bank 8's next register
638    road 696 (strength 5, stored stamp 8) waits in bank 8, and the
       arbiter drops it against road 697. Road 520 stays, because bank 7
       still has the raising plane (accepted in cycle 633, behind a noise
       entry and plane 6 of road 696) untested in road 519
641    the raising plane is tested in bank 8, and road 520 at strength 6
       replaces the held one; bank 9's front is road 793 at strength 7
       (key 634.5)
643    road 520 (strength 6) is released, and road 200 after it
=====  ==================================================================

With the mutant nothing drops road 696 in cycle 638. Road 793 cannot leave,
since its key is newer than the waiting candidate's and its plane 5 is frozen
in bank 8, so road 697 stays in the next register. Road 520 is released at
strength 5 as soon as bank 7 has tested the raising plane. When it is taken,
road 696 moves into the next register and is dropped there against road 697,
and the raising plane then fires road 520 again at strength 6. Both leave.
The mutated netlist was only observed at the ports.

New case
--------

``window_bound_wait`` is played last in the window run. Each of its twelve
trials is the window_bound pair (W = 2) with the lower road in bank 8, two
fronts in bank 8, one front in bank 9, the raising plane and the noise of
bank 7, six crossings apart. The model expects the held front at strength 6,
the next front, bank 9's front at strength 7 and the upper road, and the lower
road dropped.

Draws
-----

All runs below used the RTL of ded640a, a Verilator build of the RTL for the
clean runs, and the draw's mutated netlist with ``+signoff_mutant=11`` (and
150, no mutant) for the mutant runs, each case played alone unless noted.

===========================================  ======  =============  ============
variant                                      trials  clean RTL      mutant 11
===========================================  ======  =============  ============
proposed sequence, fronts completing in      6       3 unexpected   3 unexpected
slot 0, raising plane in slot 1
with 0 to 2 noise entries in bank 7, the     24      7 unexpected   8 unexpected
raising plane on either side and 0 to 12
older tracks in far banks
planes placed by slot, lanes in phase,       8       5 unexpected   6 unexpected
bank 9's front raised in slots 1 and 2
its slot 2 plane odd (plane 5)               8       pass           1 unexpected
strobes 26 cycles apart (final)              12      pass           4 unexpected
final, in the window run                     12      pass           5 unexpected
===========================================  ======  =============  ============

The clean misses of the first two variants were the weaker held front
released in the first cycle of its own bank's stall. Those of the third were
bank 9's front at strength 6, whose even slot 2 plane reached the bank after
its settle cycle, a plane outside the straggler wait. Both are known
weaknesses in *Eure-MMT specification* (Arbiter and Admission hold), and those
variants were dropped. The older tracks of the second variant were meant to
keep bank 9's front at the collector, but they had all left before it was
released. In the window run the final case also passed on the RTL with
Verilator seed 2, on the mutated netlist without a mutant, and failed with
mutant 11 at seeds 1 and 2::

    BENCH FAIL 84817000 window_bound_wait: unexpected candidate cf0327a803d0000060 (road 632 crossing 6 mask 4f strength 5 ...)
    case window_bound_wait: 53 candidates seen, 48 expected, 0 missing, 5 unexpected
    BENCH FAIL 5 errors in test window

In sign-off's bench check the window run took 5.6 s against 5.4 s in
mutants-06, and the twelve runs 21.7 s against 21.4 s.

Sign-off
--------

At 7dae9fa, with the RTL of ded640a::

    signoff run signoff/eure_mmt.toml --only design,bench,coverage,mutants -j 3

::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        20 of 20 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 156 s
    FAIL  mutants      2 of 3 items passed, 906 s
            fail pending/*: nothing fails under the pending row eure_mmt:mutants: remove the row

Mutant 11 is caught by the window run, with the same five weaker held
fronts as the run by hand. Both bars of the check are met, and its only
failure was the pending row, which we removed.

==========================  ===============  ===============
                            mutants-06       mutants-07
==========================  ===============  ===============
all modules                 25 of 30         26 of 30
control logic               18 of 20         18 of 20
coverage, lines             99.688%          99.688%
coverage, branches          98.542%          98.542%
12 bench runs (wall time)   21.4 s           21.7 s
==========================  ===============  ===============

Survivors 14, 15, 20 and 23 (all modules) and 104 and 108 (control logic)
are unchanged. The same command at 99dff2d, with the row removed, passed::

    PASS  mutants      2 of 2 items passed, 892 s

The README and the integration notes still give the 24 of 30 of signoff-07.
