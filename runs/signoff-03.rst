Signoff-03: full sign-off on the layout of the frozen outline
=============================================================

``signoff run signoff/eure_mmt.toml -j 4 --record`` ran for 63 min 7 s on the
layout built at commit 0f1376a: the RTL with the admission hold (bffd49c), the
core sized again to 224.964 x 159.84 um, the ECO's slew repair of the scan
enable tree and the scan input budget. It was the first run in which every
bench run passed.

The verdict was SIGNOFF FAIL with 26 checks passed. Two checks failed only on
pending rows under which nothing failed any more (``gatesim`` and ``record``,
whose figures this run wrote to ``runs/signoff.csv``), and ``mutants`` stayed
open. With those rows removed the run would have ended SIGNOFF OPEN.

=====================================  ==============  ==============
figure                                 signoff-02      signoff-03
=====================================  ==============  ==============
setup, func, SS                        +35.5 ps        +41.2 ps
hold, func, FF                         +7.0 ps         +5.9 ps
hold, shift, FF                        +7.0 ps         +6.8 ps
slew pins over the limit               9               0
IR drop at the block pins              1.59%           1.59%
bench runs passing                     8 of 9          9 of 9
coverage, lines and branches           not judged      99.5%, 98.3%
mutants caught, all and control        not judged      17 of 30, 17 of 20
synthesized logic cells                97,685          97,036
placed cells                           109,972         108,078
utilization                            65.6%           63.0%
wire length                            816,567 um      851,447 um
=====================================  ==============  ==============

The mutants check needs 26 of 30 over all modules. Among the survivors::

    survivor 1 (all): rtl/road_bank.sv:356: bit 1 of a constant inverted in '4'(k + 8) - 4'(window_m1)'
    survivor 3 (all): rtl/ring_node.sv:89: 'in_index != 4'(LAST_BYTE)' inverted
    survivor 8 (all): rtl/road_scrubber.sv:49: bit 0 of 'since_strobe + 4'd1' stuck at 0
    survivor 13 (all): rtl/cand_collect.sv:158: u_collect.group_next[148] stuck at 0
    survivor 14 (all): rtl/clock_gate.sv:9: ...u_rclk_gate.scan_en stuck at 1 at pin SE

The DRC deck ran on 79 of 391 windows and judged no marker; 60,424 markers
lie in 15 rules that stock blocks break too. The workload draws 105.9 mW, of
which the memories take 69.5 mW (estimate). The mutants check alone took
about 16 minutes with 4 cores.

A review of the admission hold found a lost hit and long stalls under it
(see *Eure-MMT design review*), and the RTL changed once more at b717516, so
signoff-04 repeats this run on the layout of that commit.
