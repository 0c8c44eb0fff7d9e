Release-01: the release check of commit 9aa0497
===============================================

After the closure run signoff-07, the release bars were run on the same clean
clone and build folder, with an output folder of their own::

    signoff run signoff/eure_mmt.toml --release -j 4

It took 62 min 14 s and ended::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL eure_mmt (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

At a release nothing may be open, so the mutants check that signoff-07 lists as
open fails here. Every other check passed, and ``record`` found the run's figures
within 2% of those that signoff-07 wrote to ``runs/signoff.csv``. ``lock`` had no
locked copy beside the clone to compare.

Release 1.0 therefore goes to the top from the layout of signoff-07 and is not
signed off. The project's own open items (``scrub_stall_bound``,
``start_utilization``, ``cells_ceiling``, ``ir_bump_estimate``, ``handoff_model``)
stand in the pending list with their figures, and the README lists them.
