Mutants-01: tests for the surviving mutants
===========================================

At d64fb1d every testbench run passed and coverage reached 99.5% of lines and
98.3% of branches, but the mutants check of sign-off failed::

    fail all: 56.667 % (at least 85), 17 of 30 caught (1 others proved equivalent)

The control draw passed with 17 of 20. The RTL is frozen, so we answered each
survivor with a test of the behaviour that it changes, taken from *Eure-MMT
specification* and *Eure-MMT interface*. Each new check was first run against
the mutated netlist of the sign-off run with that one mutant selected, and then
against the clean RTL.

New checks
----------

* Window runs: a track in every bank, planes spread over the window, and in a
  second pass the earliest planes sent one crossing late in their own batch.
  Stored bytes newer than the tested group then decide window position 1,
  which no earlier case reached in bank 4.
* Admission run: ``admit_every_bank`` keeps each bank full from six planes
  while the other two stream into banks at least four away. Nothing of the
  streaming planes may be lost, so a plane held back by a bank it does not
  request overflows its FIFO and the counters disagree.
  ``admit_neighbours_all`` repeats the neighbour case in all 16 pairs of
  adjacent banks, across the row wrap too. ``admit_row_bits`` queues, in
  every bank and for each row bit, a row and the row with that bit set, with
  one stamp. Each row is written by four planes that do not coincide, but the
  lower row does with any stereo plane of the upper one, so a byte that joins
  the group of the wrong row gives a candidate. ``admit_min15`` is the fixed
  case that failed on an earlier release rule, now written by the generator.
* Ring run: constants at address 0 and then at each single address bit of all
  four constant memories are read back, so a stuck or shorted address bit
  aliases two words. A partial packet that arrives while the node sends its
  response must leave the queue with its idle cycle.
* Resets run: a register write that starts at the second ring_clk edge after a
  ring reset must get no response and change nothing, and one that starts at
  the fourth edge must be answered.

The ring reset check at first failed on the clean RTL in ``tb/run_bench.sh``.
That script took the kit's Verilog model of the reset flop, which updates its
output in the same time step as the flops it releases, so the ring node left
reset one edge early in the simulator. The sign-off bench uses its own cell
models and passed. The script now uses behavioural models of the two kit
cells (``tb/cell_models.sv``) with nonblocking updates.

Results
-------

A first rerun took its mutant bench from the sources of eda2894, before the
ring and reset checks, and caught mutants 1 and 29. The rerun at 251ebb2 had
every check but ``admit_row_bits``::

    fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The rerun at cfec3c2 adds ``admit_row_bits``::

    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

===============================================  ========  =========  =========  =========
mutant                                           d64fb1d   eda2894    251ebb2    cfec3c2
===============================================  ========  =========  =========  =========
1, window position 1 lower bound, bank 4         survived  window     window     window
3, forward cut flag of the ring node             survived  survived   ring       ring
17, second stage of the ring reset synchronizer  survived  survived   resets     resets
18, address bit 2 of constant memory 2           survived  survived   ring       ring
24, row compare of queue entry 3, bank 15        survived  survived   survived   admission
29, crossbar admission without a request         survived  admission  admission  admission
all modules                                      17 of 30  19 of 30   22 of 30   23 of 30
control logic                                    17 of 20  17 of 20   17 of 20   17 of 20
===============================================  ========  =========  =========  =========

Survivors left
--------------

* 19, ``bank_clear_done[15]`` stuck at 1. All banks start and end their
  64-row clear on the same edges, and the constant clear of 256 cycles ends
  later, so core ready never waits on bank 15 alone. We see no input that
  can show it.
* 14, the test enable of one road macro's write clock gate stuck at 1. The
  macro writes only with ``wen_in``, so an extra clock edge changes nothing
  but power.
* 21, the upper bound of window position 2 for plane 2 in bank 2. The change
  shows only for a stored byte three or more crossings newer than the tested
  group, or at W = 4 for one byte older together with one two crossings
  newer. A bank issues its entries in queue order and drops an entry aged 3,
  so a group never meets bytes two crossings newer. We found no input that
  reaches it.
* 28, bit 8 of the watermark while bank 0 fires behind a held candidate, and
  30, the settle flag of bank 10 stuck at 0. Both only delay a release, by one
  cycle for 28 and until the neighbours' watermarks pass for 30, and the
  admission hold already holds a candidate while planes of its crossing wait.
  No case gave a different candidate.
* 8, one bit of the scrubber's strobe timer in bank 8. The scrubber then
  claims slots from updates only once more than 8 visits are owed, so a busy
  bank makes its visits up to one strobe later. No run keeps a bank busy long
  enough for that to change a byte.
* 13, one key bit of the collector's second register in group 2. It changes
  only the order of two candidates with the same accept cycle, and the bench
  compares candidates as a set.

Control survivors 105 (an upper release condition of bank 2 stuck at 1) and
110 (the behind-window compare of banks 7 and 8) stay as they were.

What did not work
-----------------

* A case with a track beside a full lower neighbour bank, held to the
  24-cycle isolated-track latency, gave 31 to 33 cycles on the clean RTL in
  every bank. The admission hold keeps a candidate while planes of its
  crossing wait at admission, so that traffic is contention and the bound
  does not apply. The case was not kept.
* Before ``admit_row_bits`` took its form, two drafts aimed at mutant 24
  reached the state it needs (entry 3 the head, entry 0 with the same stamp
  in the row with bit 1 set) in other banks but not in bank 15. The kept
  case repeats every row bit three times in each bank, which reached it in
  bank 15 at a cost of about 2 s of CPU in the admission run. The catch
  depends on timing: the same hits played as the last case of the admission
  run did not catch the mutant.
* The first of those drafts, with four tracks of one crossing in one bank in
  rows one bit apart, gave six weaker candidates besides the expected ones
  (roads 772, 804 and 820 in bank 4, 175 and 191 in bank 15). They are weaker candidates of a
  road leaving before its strongest, the pattern of the stalled-bank release
  entry of the pending list. We did not trace them further.

Run times
---------

At cfec3c2 the nine bench runs take 16.4 s of CPU together in the sign-off
bench (admission 4.5 s, ring 3.2 s, window 3.0 s, resets 2.6 s), against
13.4 s at d64fb1d. The figures vary by about a second a run with the load of
the machine (the ring run took 4.7 s at 251ebb2). The mutants check took
502 s with ``-j 8``, against 557 s at d64fb1d. Lines (99.5%) and branches (98.3%) are covered as before.
