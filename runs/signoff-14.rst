Signoff-14: record of the slot-reuse layout
===========================================

``make finish routed-reports handoff NUM_CORES=8`` built the RTL of commit
8ba0a90 (a plane's queue slot reused in the cycle its entry issues, late
entries from stored age 1) with the clock tap of 485ed0c on the frozen
floorplan, in a clean clone with an empty build folder. ``make
handoff-update`` and ``make picture`` renewed the committed views and
pictures (commit b5d82ce), and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` then ran at commit 5133d40 on the same build in
110 min 49 s, slower than signoff-13's 61 min 51 s because unit benches ran
beside it::

    SIGNOFF OPEN eure_mmt (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, levels, faults, record

The mutants check is on the pending list: the locked bench catches 24 of 30
mutants over all modules (80%, one more proved equivalent), where 85% are
needed, and 17 of 20 in control logic (85%), which passes. The clone did not
sit beside the locked limits, so ``lock`` had nothing to compare. Every make
step passed: the scan shift simulation (16 chains, 121,024 bits compared),
the reset check of the netlist (2,589 core and 237 ring samples known), the
shift proof (4 exceptions, 1,708 D pins with SE at 1), the routed reports
and the hand-off views. The run wrote the record ``runs/signoff.csv``.

=====================================  ==================  ==================
figure                                 signoff-13          signoff-14
=====================================  ==================  ==================
setup, func, SS / TT / FF              +48.6 / +87.5 /     +37.4 / +88.0 /
                                       +108.1 ps           +107.7 ps
hold, func, SS / TT / FF               +35.5 / +22.6 /     +32.5 / +21.1 /
                                       +12.0 ps            +12.7 ps
setup, shift, SS; hold, shift, FF      +398.1; +12.0 ps    +396.6; +12.8 ps
workload power                         95.1 mW             94.0 mW
sequential cells and clock tree        12.5 and 10.7 mW    12.5 and 9.7 mW
IR at the block pins                   1.32%               1.32%
synthesized cells, logic cells         98,949, 98,716      99,060, 98,723
registers                              22,777              22,777
placed cells, routed utilization       114,301, 64.1%      115,252, 64.4%
wire length                            885,637 um          908,139 um
loaded latency (workload)              23                  23
coverage, lines and branches           99.7 / 99.0%        99.7 / 99.0%
mutants, all and control logic         25 of 30, 18 of 20  24 of 30, 17 of 20
DRC violations judged                  0                   0
=====================================  ==================  ==================

Sign-off counts 98,723 logic cells, under the locked ceiling of 104,000.
The worst functional setup path at SS runs in the fitter (``b_sum_prec[2]``
to ``c_mean_prec[4]``). From the routed reports of the same build: core_clk
skew 66.6 ps and insertion 293.0 ps at SS over all 20,716 registers, lane
setup margin 226.8 ps and hold 233.9 ps at SS (worst lane), core_reg setup
+25.1 ps at SS on the path from a queue's valid flags through issue and
admission into a mapper's output register, and the cand_* clock-to-output
515.6 ps late at SS (455.6 ps on signoff-13's layout). Survivors of the
mutants check: 9, 16, 20, 22, 29 and 30 over all modules, 91, 99 and 106 in
control logic; the pending list names them. Put into copies of the RTL, 9,
22, 29 and 30 fail the core unit bench (9 and 30 since commit c96f846),
which sign-off does not count.
