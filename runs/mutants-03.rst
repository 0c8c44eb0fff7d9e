Mutants-03: three survivors of the next-register draw caught
=============================================================

The next candidate register (commit 2a7f3ff) gave the RTL a new draw. At
81a48e6 the mutants check caught 23 of 30 over all modules, against 26, and
16 of 20 in control logic, against 14. We wrote new cases from the
specification for three of the survivors and ran the check again at 0446606,
with the RTL unchanged::

    signoff run signoff/eure_mmt.toml --only design,bench,mutants -j 5

::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        20 of 20 items passed, 50 s
    FAIL  mutants      2 of 3 items passed, 581 s
            fail pending/*: nothing fails under the pending row eure_mmt:mutants: remove the row

The report gives 86.667% (26 of 30, at least 85%) over all modules and 95%
(19 of 20, at least 70%) in control logic. The only failure was the stale
pending row, which we removed.

Survivors at 81a48e6
--------------------

====  =========================================================  ==========================
no.   change                                                     after
====  =========================================================  ==========================
8     bit 0 of ``since_strobe + 1`` stuck at 0, bank 8 scrubber  caught, scrub run
11    ``gap[3:2] == 2'b11`` stuck at 0 in pair 7's compare        caught, window run
14    collector group register key bit stuck at 0                survives
15    test pin of a memory clock gate stuck at 1                 survives
20    bank 15's clear flag stuck at 1 in the ready AND           survives
23    window bound of bank 2, plane 2, position 2                survives
30    bit 8 of bank 0's watermark at the end of a stall          caught, stall_neighbours
====  =========================================================  ==========================

In the control draw, 104 (pair 12, upper stronger, next against next) is now
caught by the window run and 106 (pair 4, the same bit stuck at 1) by the
burst run. 107 survives: it drops the behind case of the same-road rule
against the held register of bank 13.

New cases
---------

``window_pairs`` (window run, W = 2) puts candidates in adjacent roads whose
stored stamps differ by one crossing, in every pair of banks and both ways
round. The older road has its planes near the other road a crossing earlier
and its far planes sent a crossing late, and the newer road sends all its
planes on time in that same crossing, so both fire together and neither road
takes a plane of the other into its window. Three plane sets give the older
candidate the higher, the equal and the lower strength. Mutant 11 sits in the
compare of bank 7's next register with bank 8's held register, so each pair
is also played with a track of another row in front of the lower or the
upper candidate. A flood of a far bank holds that track and the other bank's
candidate at admission, so both are released in the same cycle and the pair
must be judged while one of them is still in the next register. Without the
flood mutant 11 passed the case, since the front track normally leaves before
the other candidate is released and the held pair then makes the drop.
With it, mutant 11 gives::

    BENCH FAIL 44431000 window_pairs: unexpected candidate ab1927a805a0000018 (road 344 crossing 50 mask 4f strength 5 ...)

``stall_neighbours`` (a new run) builds twelve short chains of stalls through
banks 2, 1, 0 and 15, each bank given three tracks about two cycles apart.
The first track of bank 15 also coincides in the road above it, in bank 0,
behind bank 0's stall, so bank 15's candidate waits for bank 0's watermark and
must drop its twin. Mutant 30 moves that watermark 32 cycles ahead or back in
the cycle in which the stall ends, so it releases early only when bit 5 of the
test stage's accept cycle is 0. The chains start seven crossings apart, which
moves the accept cycles through every value of their low six bits. Mutant 30
gives three unexpected twins, among them::

    BENCH FAIL 3486000 stall_neighbours: unexpected candidate be05d9a800f8001fd8 (road 496 crossing 11 mask b3 strength 5 ...)

``scrub_busy_bank`` (scrub run, strobes 26 cycles apart) is the case that
mutants-02 could not reach. Without the urgency timer, a bank with no idle
slot makes its visits one crossing late, which still keeps every byte below
age 16. A second crossing in which the visits do not get the slots they need
puts them two crossings late, and the rows of that batch read their empty
bytes at age 16, that is 0. The case keeps bank 8 without an idle slot from
the end of crossing 11 through crossing 12 with lone hits, then stalls it on
six candidates that wait behind twelve older ones at the collector. The
empty bytes of a wrapped row all count, so the old word already holds
strength 8 and a hit raises nothing. Each row of bank 8 therefore gets a hit
in one of crossings 5 to 10 and a second hit of the same plane in one of
crossings 14 to 17. The first hit keeps that plane out of the window, and the
second then raises the row from 7 to 8. In a copy of the RTL with the mutant
in every bank's scrubber and with printouts, kept outside the project, bank 8 stalled for 9
cycles in crossing 13, one visit of crossing 12 was read after the strobe of
crossing 14, and row 31 fired a strength-8 candidate with every offset 0.
The sign-off's mutant gives::

    BENCH FAIL 10875000 scrub_busy_bank: unexpected candidate 8f08ffc00080000000 (road 120 crossing 17 mask ff strength 8 ...)

On the unchanged RTL the deadline assertion holds and the case passes with
its 18 candidates.

``burst_full_register`` (burst run) is the draft of mutants-02, written again
from its description. It has two tracks in one bank in each crossing, the
second one lane word after the first with all lanes in phase. Five of the
second track's six planes lie in the strips shared with the road above, which
gives a weaker candidate in the next bank. Two banks per crossing over 56
crossings cover every bank seven times. With one held register it gave 10
unexpected candidates. With the next register it passes::

    case burst_full_register: 224 candidates seen, 224 expected, 0 missing, 0 unexpected

Before and after
----------------

=================================  =================  ==================
                                   81a48e6            0446606
=================================  =================  ==================
caught over all modules            23 of 30           26 of 30
caught in control logic            16 of 20           19 of 20
bench runs                         11                 12
bench run time, sum of the runs    14.5 s (scrub-01)  21.8 s
=================================  =================  ==================

The run times are the walltimes in the sign-off's bench logs.

What failed or was not checked
------------------------------

* ``stall_neighbours`` was first played in the ``admit_stalled_bank`` run
  after ``admit_row_square``. There, with no mutant on, it gave::

      BENCH FAIL 7355000 stall_neighbours: unexpected candidate d22ce6a80228000030 (road 657 crossing 25 mask cd strength 5 ...)

  Road 657 is the upper twin, in bank 1, of road 656, which has the same
  strength and must drop it. Played first in its own run the case passes on
  the RTL and on the sign-off's netlist. We did not find the cause, and the
  row ``stall_neighbours_order`` in the pending list keeps it open.
* The catch of mutant 8 rests on one or two late rows. A change of the bench
  that moves the case against the strobes can lose it, and the next draw
  should check it.
* Survivors 14, 15, 20 and 23 stand as mutants-02 describes them. 107 was not
  worked on.
* Coverage and gate-level simulation were not run with the new cases. The
  check was not run again after the pending row was removed.
