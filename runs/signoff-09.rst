Signoff-09: record of release 1.3's first layout
================================================

The RTL, testbench and flow of release 1.3 (the two area changes of run
size-07 and the small cell sizes) were laid out in the working tree on eight
threads and judged with the record renewed::

    make signoff SIGNOFF_ARGS=--record NUM_CORES=8 SIGNOFF_JOBS=4

The layout had been built before the run by ``make finish`` at the same
thread count, with the hand-off views copied into ``handoff/``
(``make handoff-update``). The run took 79 min 40 s and ended::

    SIGNOFF PASS eure_mmt: 30 passed; not applicable: antenna, levels, faults, record

Every make step passed: scan shift through the 16 chains (106,688 bits), the
reset check of the routed netlist (2,589 core and 237 ring samples known), the
shift proof (1,580 D pins with SE at 1), the routed reports and the hand-off
views (0 faults). The record rows of ``runs/signoff.csv`` are this run's.

======================================  ==================  ==================
figure                                  release 1.2         signoff-09
                                        (release-03)
======================================  ==================  ==================
logic cells, sign-off's count           114,185             103,726
synthesized cells with buffers, ties    114,598             103,905
flops                                   21,520              20,320
placed cells, cell area (um2)           127,143, 18,584     119,067, 15,756.5
routed utilization                      70.4%               62.5%
setup, func, SS / TT / FF (ps)          +42.5 / +93.3 /     +30.9 / +108.9 /
                                        +113.3              +126.5
hold, func, SS / TT / FF (ps)           +33.5 / +22.3 /     +32.0 / +20.3 /
                                        +12.5               +12.2
setup, shift, SS (ps)                   +397.1              +391.3
hold, shift, FF (ps)                    +12.5               +7.7
power on the workload                   111.6 mW            108.5 mW
IR drop at the pins, VDD / VSS          1.33% / 1.17%       1.33% / 1.17%
wire length                             928,850 um          931,424 um
mutants, all / control                  26 of 30, 18 of 20  26 of 30, 18 of 20
coverage, lines / branches              99.7% / 98.7%       99.7% / 98.7%
DRC markers judged, stock markers       0, 84,301           0, 87,795
======================================  ==================  ==================

The routed reports give core_clk a skew of 62.4 ps and an insertion of
295.2 ps at SS, lane margins of at least 225.1 ps for setup and 233.6 ps for
hold against the pin window at SS, an SLVT share of 14.8%, and a bump-fed
drop of 1.81% on VDD and 1.91% on VSS (1.36% and 1.32% in release 1.2). The
paths that carry data keep +11.6 ps of setup at SS in the project's own
extraction (core_reg), against +23.7 ps in release 1.2.

Shift-mode hold at FF came out at +7.7 ps, from ``scan_in[5]`` into
``g_bank[11].u_bank.side_stamps[2]``, a late leaf (175.0 ps) against the
reference register's 146.1 ps. Sign-off passes it, but the specification
keeps 10 ps at FF for integration in both modes. The routed ECO repaired that
end to +13 ps with its 5 ps in hand on the inputs, so sign-off's view lay
10 ps below the flow's on it. The ECO now repairs the scan inputs with 12 ps
in hand (commit d2ecde9), and the release check rebuilt the layout with it.

The mutants check drew its sample on the changed RTL. The survivors are
those of release 1.2 (run mutants-10): 8 (a scrubber count bit), 15 (a macro
clock gate's test enable), 20 (one bank's clear-done flag) and 22 (an
inverted bit of a window position bound in the merge stage) of the 30 over
all modules, and 105 (the wrapped branch of the stamp window compare) and
111 (the scrubber's pending term of the visit tail) of the 20 in control
logic. One mutant of the first sample and two of the second were proved
equivalent.
