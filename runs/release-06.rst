Release-06: release check of release 1.5
========================================

A clean clone of commit 61142b5 beside the locked limits, with an empty build
folder, ran::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

in 91 min 1 s, and ended::

    SIGNOFF PASS eure_mmt: 31 passed; not applicable: antenna, levels, faults

The checks passed include ``lock`` (3 of 3), ``rebuilt`` (7 of 7), ``frozen``
(4 of 4), ``mutants`` (26 of 30 over all modules, 19 of 20 in control logic)
and ``record`` (20 of 20 against run signoff-12). Every make step passed: the
scan shift simulation of the routed netlist (16 chains, 109,056 bits), the
reset check of the netlist (2,589 core and 237 ring samples known), the shift
proof (4 exceptions, 1,708 D pins with SE at 1), the routed reports and the
hand-off views (0 faults).

The synthesized netlist and the routed DEF are byte for byte those of run
signoff-12, and of the 121 figures in the two reports only the RTL
simulation time differs. The figures are signoff-12's (see that record).

The pending list held one row, ``cells_ceiling``, which is the project's own
and no sign-off check: sign-off counts 109,084 logic cells against the locked
ceiling of 104,000, and its size check allows 156,000. The ceiling is missed
and stays open.
