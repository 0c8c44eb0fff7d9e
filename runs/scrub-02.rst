Scrub-02: the visits of a frozen bank
=====================================

Nothing in the frozen design bounded a candidate stall, and a stall froze
the scrub visits with everything else (run scrub-01, ``scrub_stall_bound``).
The functional ECO lets a frozen bank's visits go on on its idle memory ports
(*Eure-MMT specification*, Scrubber). This run measured it against the
frozen RTL (commit 1b76711): its read bound under an adversary, its unit
cases, and its effect on stalls, latency and candidates in the bench and in
the 40 draws of the chain. The ECO's RTL is that of ``eco/stalled_visits.patch``
as committed with this record.

Read bound assertion
--------------------

The scrubber counts the cycles since the strobe that owed the visits still
unread at the last strobe, and an assertion fails when any of them is still
unread 40 cycles after that strobe. Visits owed at strobes during the
post-reset clear are left out, since the clear rewrites their rows. The
deadline assertion of scrub-01 stays.

In a copy of the frozen RTL with this assertion added, and the collector of
scrub-01 that takes nothing for 40 of every 64 cycles, the bench gave::

    admission: [7292000] %Error: road_scrubber.sv:141: Assertion failed in
      eure_tb.dut.g_bank[6].u_bank.u_scrubber: scrub visit late:
      4 visits unread 41 cycles after their strobe

It fired in the window, admission, scrub, admit_stalled_bank and
stall_neighbours runs, and in the window run it fired where the deadline
assertion stayed silent (a visit read 44 cycles after its strobe). With the
same collector on the ECO's RTL (before the tail term below), neither
assertion fired in any run, and the latest read was 28 cycles after its
strobe with stalls of up to 121 cycles. Four runs still failed their own
checks there (latency 60 cycles against 24, weaker candidates and stamp drops
in admission and scrub, one unexpected candidate in admit_stalled_bank),
and all four fail on the frozen copy with that collector too.

Adversarial search
------------------

A Verilator harness drives one ``road_bank`` with its scrubber. An adversary
chooses, cycle by cycle, whether a firing group finds the candidate
registers full, how long the stall lasts, whether it ends by a take or by a
drop of the waiting candidate, when the queue is empty, and when strobes
come (26 to 34 cycles apart). 16 visits are unread at the first strobe, the
most that the deadline check allows (a strobe counted during the clear stands
in for that state, which the core itself cannot reach). The harness checks
the visit path's edges in every run.

On the RTL as first written, hill climbing found a visit read 47 cycles after
its strobe: one-cycle stalls that each started only the visit frozen in the
merge stage, after which the freeze ended although the scrubber was urgent.
The change's text kept the freeze going while the scrubber is urgent and a
visit is still to start, and the RTL had left that term out. With it:

=====================================================  ===========  ==========  ==========
search (16 unread at the strobe)                       latest read  tail        freeze
=====================================================  ===========  ==========  ==========
up to 3 stalls of 1 to 4 cycles fired in cycles 24-45  35           13          16
(exhaustive, 21,465 to 59,201 leaves a start)
up to 2 stalls fired in cycles 0-45 (exhaustive,       35           14          16
75,609 to 104,681 leaves a start)
hill climbing, 4 seeds of 10 x 2,000 steps             37 to 39     19          37
=====================================================  ===========  ==========  ==========

No run broke the bound of 40 or any assertion, and the edges held in every
run. The freeze figure of the climbs includes stalls of up to 30 cycles that
the adversary chose. The longest tail, 19 cycles, is 16 visits started after
a one-cycle stall and the three steps of the last.

Unit cases
----------

A bank outside the crossbar in the core unit bench takes stalls and drops
cycle by cycle. Each case was seen failing on a copy with the piece it
checks removed:

===================  ===============================================  =================================================
case                 checks                                           fails on
===================  ===============================================  =================================================
``visit_bound``      the worst schedule of the exhaustive search      the bound set to 35: "scrub visit late ... 36
                     reads the last visit at cycle 36, in row order   cycles"
``visit_same_row``   a one-cycle stall with a visit in the merge      the visit path's write left out of the read hold:
                     stage and an update of its row in slot 0; the    the bank's same-edge assertion
                     update reads the emptied bytes
``visit_forwarded``  a fresh forwarded byte over an aged one in a     the aged flag taken on the word as read: road 195
                     frozen word takes part                           does not fire
``visit_sticky``     a byte of age 15 in a frozen word stays out      no aged flag: road 3 fires at strength 5
                     across a strobe
``visit_tail``       a stall that ends two cycles after a strobe      tail starts not held to urgency: 6 more starts
                     with nothing urgent: 3 cycles of tail            and a 9-cycle tail
===================  ===============================================  =================================================

These were run on the RTL before the tail term. With it all 25 cases of the
core unit bench pass.

Bench and chain
---------------

A probe in a copy of the bench counted stalls, freezes and visit reads per
bank. All 12 runs pass on both RTLs, with the workload figures unchanged
(3.2 hits/ns, none lost, latency 21, loaded latency 29, 1.0 candidates a
cycle). Cases with a stall (frozen / ECO):

======================  ===============  ================  ==============  =============  ===============
case                    longest stall    longest freeze    longest tail    latest read    worst latency
======================  ===============  ================  ==============  =============  ===============
scrub_chain             9 / 15           9 / 18            0 / 12          32 / 27        80 / 80
scrub_busy_bank         1 / 1            1 / 5             0 / 4           30 / 29        51 / 70
admit_neighbours_all    2 / 2            2 / 14            0 / 12          29 / 28        49 / 57
admit_stalled_bank      7 / 19           7 / 19            0 / 12          33 / 27        58 / 67
stall_neighbours        7 / 16           7 / 21            0 / 12          32 / 28        58 / 66
======================  ===============  ================  ==============  =============  ===============

Over the 40 draws of the chain (``scrub_chain(1)`` to ``(40)``, the scrub run
played with each):

=============================================  ===============  ===============
40 draws                                       frozen           ECO
=============================================  ===============  ===============
longest stall                                  13 (draw 6)      20 (draws 21 and 38)
longest freeze, longest tail                   13, 0            23, 12
latest visit read after its strobe             37               30
draws failing the deadline or read bound       0                0
draws that overflow a hit FIFO                 32               32
draws with a candidate mismatch                32               33
=============================================  ===============  ===============

Stalls grow because a neighbour waiting on a bank in its tail waits for the
tail too. In draw 38, which loses no hit, bank 14 stayed stalled 6 cycles
longer with road 430's group frozen behind its waiting candidate. Its twin
road 429 was released and taken before road 430 reached the waiting
register, so no compare met them and both left. This is the known weakness of
entries frozen behind a waiting candidate, now shown by one draw. Draw 8 lost
11 hits to FIFO overflow against 2 before, and draw 7 one more candidate; both
overflow on the frozen RTL too and were not traced further.

Not run
-------

- The adversary stands in for the arbiter, the collector and the queues, so
  not every schedule it plays can come from traffic, and the exhaustive
  searches cover at most three stalls.
- The broken-collector runs and the first probe were made before the tail
  term; the bench, the chain draws and the adversary were run again with it.
- The draws 7 and 8 and the latency growth of ``scrub_busy_bank`` were not
  traced.
