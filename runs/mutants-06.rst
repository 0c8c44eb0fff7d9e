Mutants-06: the draw of the admission hold's newer stamp
========================================================

Commit 00a6cd6 changed one expression of the road bank, the admission hold's
``held_waits``. Sign-off draws its mutants from each expression's own text, so
the draw at ded640a is the one of 9aa0497 and mutants-05::

    signoff run signoff/eure_mmt.toml --only design,bench,coverage,mutants -j 4

::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        20 of 20 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 136 s
    OPEN  mutants      1 of 2 items passed, 761 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The same mutants survive as in mutants-05: 11 (the window bound of the
compare of bank 8's waiting candidate with bank 9's next candidate), 14
(collector order across groups), 15 (a memory clock gate's test pin), 20
(bank 15 in the clear reduction) and 23 (a window bound of bank 2 that no
input reaches). Control logic passes with 18 of 20 (survivors 104 and 108).
The mutants row stays in the pending list.
