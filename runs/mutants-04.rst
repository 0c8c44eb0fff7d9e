Mutants-04: the draw of the waiting candidate compare
=====================================================

The compare of waiting candidates (commit 49776e8) changed the arbiter and the
bank, which gave a new draw. At ebf90eb, with every bench run passing::

    signoff run signoff/eure_mmt.toml --only design,bench,coverage,mutants -j 4

::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        20 of 20 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 142 s
    FAIL  mutants      1 of 2 items passed, 745 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Control logic passes with 18 of 20 (survivors 104 and 108). The mutants row
stays in the pending list.

====  ===================================================================  ==========================
no.   change                                                               finding
====  ===================================================================  ==========================
1     ``!held_match`` stuck at 0 in bank 11's watermark (the key of a      see below
      fired candidate that will wait)
11    ``window_m1[0]`` stuck at 0 in the window compare of the pair of     not caught; no case
      banks 8 and 9                                                        written this round
14    collector group order bit                                            order is free (mutants-02)
15    a memory clock gate's test pin                                       no output (mutants-02)
20    bank 15 left out of the clear reduction                              no output (mutants-02)
23    window position bound of bank 2, plane 2                             unreachable (mutants-02)
====  ===================================================================  ==========================

Mutant 1 drops the waiting candidate's key from bank 11's watermark for the
cycle in which it starts to wait. A neighbour's candidate can then pass the key
condition a cycle earlier. From that cycle on the arbiter sees the waiting
candidate and compares it with the neighbour's, so we expect the result to be
the same and a release to move by at most a cycle, which no bound of the
specification pins. This was reasoned, not shown by a run.

Mutant 11 makes the pair of banks 8 and 9 compare with a window one smaller
when ``window_m1`` is odd. The window cases of mutants-03 play one stamp apart
at W = 2 in every pair, yet this mutant survives, so it sits in a compare of the
nine that those cases do not reach (which one the report does not say). A case
that plays the window's outer bound in each of the nine compares of every pair
would be the next test to write. It was not written in this session.
