Release-07: release check of the queue-slot layout
==================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release`` in a
clean clone of commit 0e200f2 beside the locked limits, with an empty build
folder, in 76 min 52 s::

    SIGNOFF FAIL eure_mmt (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

Under the release bars the pending list holds nothing open, so the mutants
check fails: the locked bench catches 25 of 30 mutants over all modules,
where 26 are needed (survivors 11, 16, 20, 22 and 30, as in run signoff-13).
Every other check passed, ``lock`` (3 of 3), ``rebuilt`` (7 of 7),
``frozen`` (4 of 4) and ``record`` (20 of 20, against run signoff-13) among
them. Every make step passed: the scan shift simulation (121,024 bits), the
reset check of the netlist (2,589 core and 237 ring samples known), the
shift proof, the routed reports and the hand-off views. The synthesized
netlist and the routed DEF are byte for byte those of the build that
signoff-13 judged.

The layout is therefore not a release, and release 1.5 (commit 61142b5,
run release-06) stays the released block. The locked bench takes no new
runs, so the survivors cannot be answered with a better test of the
locked bench.
