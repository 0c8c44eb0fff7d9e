Draws-01: generated draws on the frozen RTL
===========================================

Two generated draws were known to give weaker candidates on the RTL and were
not in the testbench. We added both as runs at commit 8149fc1, on the frozen
RTL of b717516, and then drew more seeds of the wrap and admission groups.

Kept draws
----------

``wrap_stalled_bank`` plays ``wrap_seed8``, the wrap case that
``tests/gen_cases.py --seed 8`` writes. ``admit_stalled_bank`` plays
``admit_row_square``, which puts four tracks of one crossing in each bank, in
rows one bit apart. The draft of this case was never committed, so we wrote it
again from its description, and its hits differ from the draft's. Sign-off
gave::

    OPEN  bench        17 of 19 items passed, 46 s
            fail run/test=wrap_stalled_bank: BENCH FAIL 4145000 wrap_seed8: unexpected candidate
              c81657b00378000018 (road 576 crossing 44 mask af strength 6 ...)
            fail run/test=admit_stalled_bank: BENCH FAIL 2915000 admit_row_square: unexpected candidate
              87565fb80228000000 (road 58 crossing 44 mask bf strength 7 ...)
    SIGNOFF PARTIAL eure_mmt (not signed off): 1 passed; open: bench; ...

Every expected candidate arrived in both runs. The unexpected ones are
weaker candidates of roads whose strength-8 candidate also left:

* ``wrap_seed8``: road 576, strength 6, crossing 44.
* ``admit_row_square``: road 58, strength 7, and road 314, strength 5, both
  in bank 10 at crossing 44 (rows 3 and 19, one bit apart).

To find the cause we built a copy of the testbench, kept outside the project,
that printed every release with the stall state of its bank::

    DIAG cycle 2766 bank 0 release road 576 strength 6 stalled 1 key 670.2
    DIAG cycle 2769 bank 0 release road 544 strength 7 stalled 0 key 670.6
    DIAG cycle 2772 bank 0 release road 576 strength 8 stalled 0 key 671.4

    DIAG cycle 2288 bank 10 release road 58 strength 7 stalled 1 key 191.4
    DIAG cycle 2293 bank 10 release road 314 strength 5 stalled 1 key 192.1
    DIAG cycle 2299 bank 10 release road 58 strength 8 stalled 1 key 193.6
    DIAG cycle 2305 bank 10 release road 314 strength 8 stalled 1 key 196.3

The three weaker candidates leave while their own bank is stalled, so the straggler
wait and the admission hold are waived and the planes queued behind the stall
come too late. This is the known weakness of a single held register per bank
(*Eure-MMT specification*, Arbiter). The RTL is frozen, so both runs stay in as
listed misses with their figures in the pending list. Closing them needs a
second held register per bank, an RTL change after the freeze.

Sign-off reads only one pending list, so the rows went into
``signoff/pending`` and replace its general ``stalled_bank_release`` row. With
both lists present it stopped with ``SIGNOFF ERROR: there are two lists of
open items, tb/pending and signoff/pending; keep one``.

Seed sweep
----------

We generated the wrap and admission groups for seeds 2 to 13
(``tests/gen_cases.py --seed N wrap admission``). Each draw was played by the
``wrap`` and ``admission`` runs of the testbench built as ``tb/run_bench.sh``
builds it.

======================  =====  ======  =====================================
group                   draws  failed  unexpected candidates
======================  =====  ======  =====================================
wrap                    12     1       seed 8: road 576, strength 6
admission (11 cases)    12     0
======================  =====  ======  =====================================

The only failing draw is the one that ``wrap_stalled_bank`` already holds, so
no further run was added. ``admit_min15`` holds fixed hits and is the same in
every draw.

Before and after
----------------

=============================  ===============  ===============
                               before (9 runs)  after (11 runs)
=============================  ===============  ===============
runs passing                   9                9
runs failing, listed           0                2
unexpected candidates          0                3
run time, sum of the runs      14.7 s           15.4 s
=============================  ===============  ===============

The run times were measured one after another on the sign-off bench's
executable.

What failed or was not checked
------------------------------

* A first version of ``admit_row_square`` delayed each track's planes by 0 to
  2 half-periods. It gave 65 weaker candidates in all 16 banks, against 6 for
  the draft. The description has no delays, and the kept case has none.
* The seed sweep used the simulator's own cell models (``tb/cell_models.sv``)
  and not the sign-off bench.
* Coverage and mutants need every run to pass on the clean RTL, so neither
  is measured while the two runs fail. A run of ``--only
  design,bench,coverage,mutants`` at first ended ``SIGNOFF FAIL``::

      ERROR coverage     1 of 2 items passed, 94 s
              error run: run test=wrap_stalled_bank of eure_tb does not pass: ...
      OPEN  mutants      0 of 1 items passed, 137 s
              error run: with no mutant on, run test=wrap_stalled_bank of eure_tb does not
              pass on the RTL as Yosys reads it: ...

  Coverage now has a pending row of its own, and the mutants row says that
  its figure (23 of 30) dates from before these runs.
* Gate-level simulation was not run, so the new runs have no figure and no
  pending row for that check yet.
