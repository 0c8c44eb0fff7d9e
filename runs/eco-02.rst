Eco-02: the ECO's record renewed from release 1.2's layout
===========================================================

Sign-off refuses ``--release`` together with ``--record``, so the record of
release 1.2 was written in a run of its own. In the working tree of commit
5cf7de4, whose build inputs equal those of the release commit bb0a53b, with
an empty build folder::

    make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=4 ECO_ARGS=--record

It took 106 min 44 s and ended::

    SIGNOFF PASS eure_mmt_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

``lock`` did not apply because the ECO's copy stood in ``build/eco/src``,
where sign-off finds no locked limits beside it; ``record`` did not apply
because the run wrote the figures rather than compared them. Every step of
``make signoff`` in the copy passed as well (hand-off views 0 faults).

Every figure equals release-03's (setup +42.5 ps at SS, hold +12.5 ps at FF,
114,598 synthesized cells, 111.56 mW). Against eco-01, the rows of
``eure_mmt_eco`` in ``runs/signoff.csv`` changed in two figures: hold slack
0.009059 to 0.012532 ns (the shift-mode input hold margin added after eco-01)
and wire length 928,847 to 928,850 um. The copy's ``runs/signoff.csv`` was
copied into the tree.
