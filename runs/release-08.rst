Release-08: release check of the slot-reuse layout
==================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release`` in a
clean clone of commit 81c8e26 beside the locked limits, with an empty build
folder, in 103 min 58 s, with CI running beside it for 29 min::

    SIGNOFF FAIL eure_mmt (not signed off): 30 passed; failed: mutants; not applicable: antenna, levels, faults

Under the release bars the pending list holds nothing open, so the mutants
check fails: the locked bench catches 24 of 30 mutants over all modules
(80%, one more proved equivalent), where 85% are needed (survivors 9, 16,
20, 22, 29 and 30, as in run signoff-14). Every other check passed, ``lock``
(3 of 3), ``rebuilt`` (7 of 7), ``frozen`` (4 of 4) and ``record`` (20 of
20, against run signoff-14) among them. Every make step passed: the scan
shift simulation (121,024 bits), the reset check of the netlist (2,589 core
and 237 ring samples known), the shift proof (4 exceptions, 1,708 D pins),
the routed reports and the hand-off views. The synthesized netlist and the
routed DEF are byte for byte those of the build that signoff-14 judged.

The layout is therefore not a release, and release 1.5 (commit 61142b5,
run release-06) stays the released block. The locked bench takes no new
runs. Survivors 9, 22, 29 and 30 fail the core unit bench when put into
copies of the RTL, which sign-off does not count; 16 and 20 fail no test.
