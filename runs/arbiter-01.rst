Arbiter-01: a waiting candidate that the arbiter did not see
============================================================

The testbench run ``admit_stalled_bank`` plays ``admit_row_square`` and then
``stall_neighbours``. At commit 2716372 (the next candidate register, before
this change) it failed with one weaker candidate::

    case admit_row_square: 64 candidates seen, 64 expected, 0 missing, 0 unexpected
    BENCH FAIL 7355000 stall_neighbours: unexpected candidate d22ce6a80228000030 (road 657 crossing 25 mask cd strength 5 ...)
    case stall_neighbours: 145 candidates seen, 144 expected, 0 missing, 1 unexpected
    BENCH FAIL 8950000 stall_neighbours: CANDIDATES_DROPPED grew by 47, at least 48 expected

Played first in a run of its own, ``stall_neighbours`` passed, so the failure
depends on the traffic before it. A scratch copy of the bench printed the held,
next and waiting candidates, keys, watermarks and arbiter outputs of banks 0 and
1 every cycle. In cycles 5553 to 5566 (ns):

* Road 656 (bank 0, key 729.6, strength 5) is held from 5554.
* Bank 1 holds road 129 (released, not yet taken) and road 561 in its next
  register, and fires road 657 (key 730.0, strength 5) at 5558. Road 657 can
  be placed in neither register, so bank 1 stalls with it waiting from 5559.
* At 5560 bank 1's watermark is 730.0, past road 656's key, and bank 1 is
  stalled, so its straggler wait is waived. Road 656 is released.
* Road 657 moves into bank 1's next register at 5561 and into its held
  register at 5564. Road 656 was released, so the two were never compared, and
  road 657 is released at 5565 and leaves.

Road 657 is the higher road of equal strength and must be dropped. The cause
is that the arbiter saw held and next candidates but not the one waiting in a
stalled fire stage, while the waiver towards a stalled bank let its neighbour
go. Commit 49776e8 presents the waiting candidate to the arbiter while the
bank's registered stall flag is set and lets a drop discard it, after a review
of the change (see *Eure-MMT design review*, Review of the waiting candidate
compare).

=======================  ======================  =========================
                         2716372                 49776e8
=======================  ======================  =========================
admit_stalled_bank       fails, 1 unexpected     passes
all 12 runs              11 pass                 12 pass (tb/run_bench.sh)
compares per bank pair   4                       9
=======================  ======================  =========================

The trace was taken in a scratch copy that is not kept. Entries frozen behind a
waiting candidate are still not seen by the arbiter, as the review of the
change showed, and no run shows that case yet.

The new unit cases were seen to fail on broken copies in a scratch folder: the
core case ``waiting_dropped`` with the bank ignoring the waiting drop (its
assertion on the stall fired), and the four waiting cases of ``back_arbiter_tb``
with the waiting candidates left out of the arbiter's compares. Both pass on the
RTL of 49776e8, as do all other unit cases (``tb/unit/run_back.sh``,
``run_core.sh`` and ``run_front.sh`` at ebf90eb).
