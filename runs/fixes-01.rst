Fixes-01: functional fixes after release 1.4, and a trial layout
================================================================

Release 1.4 had five functional defects besides the track-stream loss of run
stream-01: a ring request followed at once by another packet took its data
shifted by one byte, a packet starting at the second ring_clk edge after a
ring reset was forwarded as an 11-byte packet, strobes during the
post-reset clear moved ``ref6`` but not ``age_ref``, a core reset between
the acknowledge toggle and the ring node's take could tear the held
response, and a backlog on one bank held the candidates of unrelated tracks
for about two crossings. Commits b77e750 and 6802ee4 mend them. The RTL of
commit 6802ee4 is not laid out for release, because the track-stream loss is
still open and all the fixes go into one layout.

Tests
-----

Every new case fails on the RTL of release 1.4 and passes on 6802ee4.

=====================================================  =======================================================  ====
case (bench)                                           failure on release 1.4's RTL                             now
=====================================================  =======================================================  ====
back-to-back writes (front ring unit bench)            ``CONTROL after the back-to-back write: byte 11 is 03``  pass
six ring-release cases (front ring unit bench)         ``read at the last reset edge: 11 bytes on ring_out``    pass
strobes and tim_bcr through a core reset (front ring)  ``ref6_prev 20 after 13 strobes while ready``            pass
16 core resets at the response take (front ring)       ``status 00 data 0000000000000000``                      pass
``hold_far`` (core unit bench)                         released 28 cycles after being held                      pass
``unrelated_latency_w1`` to ``w4`` (extra runs)        60, 86, 86 and 85 cycles against 24                      22
=====================================================  =======================================================  ====

The front ring bench's old-RTL run printed 33 failure lines over the four
groups of cases. ``hold_near`` passes on both and guards the hold for a
pending hit in the candidate's road or a neighbour road across the bank
15/0 row boundary. The pending bank register of the hit FIFO is checked in
the front lane unit bench against the bench's own count of written and read
entries; the check failed with the register held at zero and with the
written-range mask removed.

Runs on 6802ee4 and its successors up to the documents: locked bench 12 of
12 (3.2 hits/ns, 0 lost, latency 21, 1.000 candidates a cycle, loaded
latency 28 against 29), unit benches front 3 of 3, core 32 of 32, back 3 of
3, four-state reset check passed, extra runs 11 of 20 (the 9 failing are the
track streams of run stream-01).

CI's sign-off run (``signoff run --only lock,design,bench,coverage,mutants``,
commit 9de7d7d, before the pending list named it) passed design, bench
(20 of 20) and coverage, and failed mutants: 25 of 30 caught over all modules
(26 needed) and 19 of 20 in control logic. Survivors 8, 16, 20 and 22 are
release 1.4's; survivor 10 is new::

   survivor 10 (all): rtl/eure_pkg.sv:70: 'strip[12:3] != '0' stuck at 1, in the logic of g_mapper[1].u_mapper.spare_banks

It adds bank 15 to plane 1's bank set for a parked hit on strips 0 to 7, which
lengthens the hold of a candidate in bank 14 while plane 1 is backed up with
such a hit. No run of the locked bench reaches that, and a test that does is
open. The item stands in the pending list.

Size and trial layout
---------------------

Synthesis of 6802ee4 gives 108,944 logic cells and 20,704 flops in the
synthesis report, against 101,611 and 20,320 for release 1.4's RTL in the
same report. The hold's per-bank plane flags, per-plane stamp sets and the
FIFOs' bank registers take most of the growth. The floorplan's effective
utilization is 55.9%.

A trial layout of the same RTL ran ``make route`` (8 threads) and ``make
routed-reports`` on the routed database before the finishing stage:

===========================================  =================  ======================
figure                                       release 1.4        trial, 6802ee4
===========================================  =================  ======================
setup, worst path group, SS                  +56.0 ps           +32.8 ps (core_reg)
hold, worst path group, FF                   +12.4 ps           +15.5 ps
core_clk skew and insertion, SS              59.7 / 297.4 ps    69.9 / 315.5 ps
lane margin, setup / hold, SS                225.7 / 232.6 ps   221.9 / 235.1 ps
gate enables, setup SS / hold FF             +115.9 / +93.2 ps  +113.6 / +93.7 ps
lane FIFO to core paths, setup SS            (none)             +312.5 ps
routed utilization, logic cells placed       62.6%, 117,507     64.7%, 126,747
IR, bump-fed estimate, VDD / VSS             1.06 / 1.16%       1.02 / 1.13%
===========================================  =================  ======================

Report lines::

   core_reg   setup  32.83  414.90  slow: u_xbar.owner[2]$_SDFFE_PP0P_/QN -> u_xbar.g_bank[6].u_queue.valid[1]$_SDFFE_PP0P_/D
   slow: skew over all sinks 69.9 ps, insertion 315.5 ps, clock pin slew 42.2 ps
   failing max slow / min slow / max fast / min fast: No paths found.

Not run: sign-off, the finishing stage, scan, equivalence and the hand-off
views of the trial layout.
