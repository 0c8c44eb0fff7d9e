Signoff-05f: function checks on the final testbench
===================================================

``signoff run signoff/eure_mmt.toml -D build=build2 --only
design,bench,coverage,mutants,gatesim,goals -j 8`` ran at commit 34b99a5, the
testbench with the tests of mutants-01 and the frozen RTL of b717516, on the
layout of signoff-04.

::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      18 of 18 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

Coverage is 99.5% of lines and 98.3% of branches. Every bench run passes on
the RTL and on the synthesized and routed netlists, from three random starts and
from all ones. Control logic catches 17 of 20 mutants. The seven survivors over
all modules are listed with their reasons in mutants-01: a scrubber timer bit,
a collector order bit, a memory clock gate's test pin, the bank-clear reduction,
a window bound, a watermark bit and a settle flag.

``goals`` reported an error for the three outline goals, because placement
was not among the checks run and so the die and core figures were not
measured. The full runs measure them (signoff-04: die 229.284 x 164.16 um,
core 35,958 um2).
