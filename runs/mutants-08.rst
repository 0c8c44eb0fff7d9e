Mutants-08: the admission hold's stamp after the candidate's
============================================================

The admission hold keeps a held candidate while a plane waits at admission
with the candidate's stored stamp, one of the three before it, or, at W of 2
or more with the next register empty, the stamp after it. On the RTL of
aeebd5e the mutants check caught 25 of 30 against the 26 it needs. The new
survivor is::

    24: rtl/road_bank.sv:633: bit 13 of '{16{newer_counts}} & {admit_waits[0], admit_waits[15:1]}'
        stuck at 0, in the logic of g_bank[11].u_bank.near_waits

With it, a held candidate of bank 11 with stored stamp 13 is no longer held
while a plane waits at admission with stored stamp 14.

Cause
-----

Only ``window_bound_backlog`` exercised the hold for the stamp after the
candidate's, and there one pair decided on it: road 356 in bank 4 at stored
stamp 14. Its trials start 4 crossings apart, so the older road's candidate
only ever takes four of the sixteen stored stamps. Its flood also comes in the
crossing before the pair's, so the newer road's last plane is still waiting at
admission in one trial only. The hold for the other fifteen stamps of bank 4,
and for every stamp of the other banks, was not tested.

New case
--------

``window_bound_newer`` is played last in the window run (W = 2). Each trial
is the window_bound pair with the older, upper road in the bank under test
and the newer, lower road one stored stamp after it, from the same send
crossing. The upper road gets planes 0 and 1 (and 6 in one plane set) in one
crossing and its far planes a crossing late. The lower road is completed by
plane 6. In the pair's lane slot every other plane brings its hit of the
pair, and then every plane sends four words of the bank eight away, plane 6
sending its own four before its hit of the pair. The far bank's queues fill,
and plane 6 waits at admission and reports the newer road's stored stamp,
while the older candidate has every other release condition met. The model
keeps one of the two (the three plane sets of ``window_bound_backlog`` give
the older road as the stronger, equal or weaker one).

The case has 16 trials in each bank, 5 crossings apart. Since 5 is prime to
16, a bank's trials meet all sixteen stored stamps wherever the case starts in
the run. In the window run the older candidate's stored stamp equals its late
crossing's number modulo 16, so bank 11 meets stored stamp 13 in the trial
with the late crossing 29 (road 427).

We checked each trial with a scratch copy of ``road_bank`` (not kept), which
printed every held candidate that only the stamp after its own held, and
which could turn that stamp's hold off in every bank.

==========================================  =================================
window run, RTL of aeebd5e, seed 1          window_bound_newer
==========================================  =================================
copy with the hold on                       256 of 256 expected, passes
held only by the stamp after its own        seen in 251 trials, all 16 stamps
                                            in every bank
copy with that stamp's hold off             256 unexpected, one a trial
==========================================  =================================

The probe printed once per held road, so the five trials that reuse the road
of the bank's previous trial were not printed. With the hold off they fail as
well. ``window_bound_backlog`` gave its one unexpected candidate (road 356)
with the hold off, as before.

Runs by hand
------------

Clean runs used a Verilator build of the RTL, and mutant runs the draw's
mutated netlist with this testbench, with ``+period_ns=0.941176``.

=============================  ================  ==========================
run                            netlist           result
=============================  ================  ==========================
window, seeds 1 and 2          RTL               pass
window, seed 1                 mutated, no       pass
                               mutant (150)
window, seeds 1 and 2          mutant 24         fail, 1 unexpected
window, seed 1                 mutant 11         fail, 5 unexpected
                                                 (window_bound_wait)
stall_neighbours, seed 1       mutant 1          fail, 4 unexpected
                                                 (stall_late_plane)
=============================  ================  ==========================

Mutant 24 leaves exactly the trial of bank 11 at stored stamp 13::

    BENCH FAIL 120316000 window_bound_newer: unexpected candidate b56ed9a80420001f70 (road 427 crossing 29 mask b3 strength 5 position 132 slope 0 second 8048)
    case window_bound_newer: 257 candidates seen, 256 expected, 0 missing, 1 unexpected

The window run now simulates 122 us against 86 us.

Sign-off
--------

At 3f6de36, with the RTL of aeebd5e and the same draw::

    signoff run signoff/eure_mmt.toml --only design,bench,coverage,mutants -j 3

::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        20 of 20 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 912 s

Mutant 24 is caught by the window run, and mutants 1 and 11 are still caught
by the stall_neighbours and window runs. No pending row for the mutants
check was listed, so none was removed.

==========================  ======================  ===============
                            draw of aeebd5e         mutants-08
==========================  ======================  ===============
all modules                 25 of 30                26 of 30
control logic               18 of 20                18 of 20
coverage, lines             not measured here       99.686%
coverage, branches          not measured here       98.542%
window run (wall time)      not measured here       8.2 s
12 bench runs (wall time)   not measured here       27.3 s
==========================  ======================  ===============

The first column is the listing of the sign-off run that made the draw. The
wall times are the sum of the Verilator reports of sign-off's bench check,
which ran the twelve runs three at a time (mutants-07 gave 5.6 s and 21.7 s).
Survivors 14, 15, 20 and 23 (all modules) and 103 and 107 (control logic)
remain. Gate-level simulation and the full sign-off were not run for this
change.
