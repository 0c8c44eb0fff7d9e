Mutants-09: the draw of the functional ECO
==========================================

The ECO's RTL (``eco/stalled_visits.patch``) changes the text of the road
bank and the scrubber, so the mutants check draws its mutants anew. In the
ECO's copy::

    signoff run signoff/eure_mmt_eco.toml --only mutants -j 8

gave::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Control logic passed with 18 of 20 (survivors 105 and 111). The frozen
design's own draw still passes with 26 of 30 (release-02).

Survivors of the draw over all modules
--------------------------------------

No output of the block differs under any of these, so no bench case can
catch them. The mutants run the bench on a netlist read from the RTL, which
carries none of the RTL's assertions.

=====  ==================================================  ==================================================
no.    change                                              why no output differs
=====  ==================================================  ==================================================
8      bank 8's scrubber stops counting time since the     visits wait until more than 8 are owed, then take
       strobe (bit 0 of ``since_strobe + 1`` stuck at 0)   one slot in two; they are read up to 4 cycles past
                                                           the read bound and never past the deadline, so no
                                                           byte wraps. Only the read bound assertion sees it
14     a plane bit of the key in collector group 2's       it reorders candidates across groups only, where
       second slot stuck at 0                              no order is specified
15     a road memory clock gate's test enable stuck at 1   the gate passes every clock edge, and the memory
                                                           still writes only with its enable
20     bank 15 left out of the ready reduction             every bank clears its 64 rows in the same cycles
                                                           after the core reset
22     window position 2's upper bound in bank 2, plane 2  old bytes are never more than one stored stamp
       (sign bit of ``biased`` inverted, k = 2 only)       newer than their group, and there position 1
                                                           holds all that position 2 holds
=====  ==================================================  ==================================================

Correction, in mutants-10: the reason given for survivor 14 is wrong. The
interface and the specification do give the order of released candidates,
oldest key first, and the burst run's case ``collect_order``, added later,
catches survivor 14.

Two cases were written against survivors 22 and 8 and stay in the bench:

- ``window_old_plane`` (window run) gives each plane of every bank, in turn,
  a byte one, two or three crossings older than the group that completes a
  five-plane track. It catches the same sign flip at every position, or at
  position 0 or 1 alone, in bank 2 plane 2 and in bank 9 plane 5 (hand-made
  copies), and in a Python copy of the model for all 128 banks and planes.
  Position 2 alone passes, as above.
- ``scrub_busy_long`` (scrub run) keeps banks 8 and 0 without an idle issue
  slot for about two crossings after each of three strobes. With time urgency
  the last visit of each strobe is read 28 cycles after it. With bank 8's
  time urgency broken by hand in the RTL, the read bound assertion fires
  ("scrub visit late: 2 visits unread 41 cycles after their strobe"), in every
  bank's copy too. On the mutated netlist survivor 8 still passes, since the
  netlist has no assertions.

The row ``eure_mmt_eco:mutants:all`` in the pending list holds this miss, so
the ECO's sign-off stays open and it cannot be released.

Not run
-------

- A proof that survivors 8, 14, 15, 20 and 22 are equivalent at the outputs.
  The check's own proofs, 20 s of CPU each, decided none of them. The reasons
  above are by reasoning and by the hand-made copies named.
