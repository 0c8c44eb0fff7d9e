Signoff-13: record of the queue-slot layout
===========================================

``make finish routed-reports handoff NUM_CORES=8`` built the RTL of commit
488e95b (one queue slot per plane, the hold restored with a full next
register, the ring access cut by a ring reset, the stall's visits and the
blocked late head) with the clock tap of 485ed0c on the frozen floorplan, in
a clean clone with an empty build folder. ``make handoff-update`` and ``make
picture`` renewed the committed views and pictures (commit 773adb7), and
``make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` then ran
at commit d878d17 on the same build in 61 min 51 s::

    SIGNOFF OPEN eure_mmt (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, levels, faults, record

The mutants check is on the pending list: the locked bench catches 25 of 30
mutants over all modules, where 26 are needed, and 18 of 20 in control
logic. The clone did not sit beside the locked limits, so ``lock`` had
nothing to compare. Every make step passed: the scan shift simulation (16
chains, 121,024 bits compared), the reset check of the netlist (2,589 core
and 237 ring samples known), the shift proof, the routed reports and the
hand-off views. The run wrote the record ``runs/signoff.csv``.

=====================================  ==================  ==================
figure                                 signoff-12          signoff-13
                                       (release 1.5)
=====================================  ==================  ==================
setup, func, SS / TT / FF              +40.1 / +83.5 /     +48.6 / +87.5 /
                                       +105.0 ps           +108.1 ps
hold, func, SS / TT / FF               +31.8 / +19.8 /     +35.5 / +22.6 /
                                       +11.6 ps            +12.0 ps
setup, shift, SS; hold, shift, FF      +335.3; +11.6 ps    +398.1; +12.0 ps
workload power                         93.9 mW             95.1 mW
sequential cells and clock tree        12.1 and 9.7 mW     12.5 and 10.7 mW
IR at the block pins                   1.32%               1.32%
synthesized cells, logic cells         109,345, 109,084    98,949, 98,716
registers                              20,720              22,777
placed cells, routed utilization       127,421, 64.8%      114,301, 64.1%
wire length                            976,518 um          885,637 um
loaded latency (workload)              25                  23
coverage, lines and branches           99.7 / 98.9%        99.7 / 99.0%
mutants, all and control logic         26 of 30, 19 of 20  25 of 30, 18 of 20
DRC violations judged                  0                   0
=====================================  ==================  ==================

Sign-off counts 98,716 logic cells, under the locked ceiling of 104,000.
From the routed reports of the same build: core_clk skew 60.7 ps and
insertion 289.5 ps at SS over all 20,716 registers (72.0 and 340.2 ps in
release 1.5), lane setup margin 229.4 ps and hold 231.4 ps at SS (worst
lane), and the cand_* clock-to-output 455.6 ps late at SS (509.3 ps).
Survivors of the mutants check: 11, 16, 20, 22 and 30 over all modules, 91
and 106 in control logic; the pending list names them.
