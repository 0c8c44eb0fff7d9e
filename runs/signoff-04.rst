Signoff-04: full sign-off on the layout of the frozen RTL
=========================================================

``signoff run signoff/eure_mmt.toml -D build=build2 -j 4 --record`` ran for
66 min 37 s on the layout built at commit b717516, the frozen RTL with the
admission hold waived for a stalled bank. It passed 26 checks. ``gatesim`` and
``record`` failed only on pending rows under which nothing failed any more
(the run read the pending list as it stood when it started, and both rows were
removed during the run), and ``mutants`` stayed open.

The testbench changed while this run went on (the merge of the tests of
mutants-01, about 20 minutes in), so its ``bench``, ``coverage``, ``mutants``
and ``gatesim`` results cannot be tied to one testbench. Signoff-05f repeated
those checks on the final testbench and the same layout.

=====================================  ==========================  ==========================
figure                                 signoff-03                  signoff-04
=====================================  ==========================  ==========================
setup, func, SS / TT / FF              +41.2 / +85.1 / +109.1 ps   +37.5 / +91.7 / +115.4 ps
hold, func, SS / TT / FF               +18.7 / +12.6 / +5.9 ps     +20.7 / +11.4 / +6.1 ps
setup and hold, shift, worst           +380.5 / +6.8 ps            +369.9 / +4.5 ps
IR drop at the block pins              1.59%                       1.59%
synthesized logic cells                97,036                      96,681
placed cells                           108,078                     109,408
utilization                            63.0%                       63.3%
wire length                            851,447 um                  867,263 um
DRC stock markers (79 windows)         60,424                      61,120
power on the workload                  105.9 mW                    106.0 mW
=====================================  ==========================  ==========================

The ECO of this build repaired ten shift-mode hold ends and the slew of the
scan enable tree with 10% of the limit in hand, and routed with no violation.
The DRC deck ran on 79 of 391 windows and judged no marker. The antenna check
had nothing to judge, since the kit has no antenna rules. The figures went to
``runs/signoff.csv``.
