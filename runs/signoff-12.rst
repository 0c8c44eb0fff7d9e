Signoff-12: record of the functional fixes' layout
==================================================

``make finish routed-reports handoff NUM_CORES=8`` built the RTL of commit
b9dee8e (the six functional fixes after release 1.4) on the frozen floorplan
in a clean clone with an empty build folder, in 8 min 7 s. ``make
handoff-update`` and ``make picture`` renewed the committed views and
pictures (commit df94e0d), and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record`` then ran at commit ac8ccdf on the same build in
75 min 27 s::

    SIGNOFF PASS eure_mmt: 29 passed; not applicable: lock, antenna, levels, faults, record

The clone did not sit beside the locked limits, so ``lock`` had nothing to
compare; the release check compares it. Every make step passed: the scan
shift simulation (16 chains, 109,056 bits, 0 netlist findings), the reset
check of the netlist (2,589 core and 237 ring samples known), the shift
proof, the routed reports and the hand-off views. The run wrote the record
``runs/signoff.csv``.

A first start of the same run was stopped after its make steps, because
the pending list still held the mutants row. Sign-off's mutants check, run
alone on commit b9dee8e, had passed with 26 of 30 and asked for the row to go
(commit ac8ccdf).

=====================================  ==================  ==================
figure                                 signoff-11          signoff-12
                                       (release 1.4)
=====================================  ==================  ==================
setup, func, SS / TT / FF              +56.0 / +93.1 /     +40.1 / +83.5 /
                                       +111.8 ps           +105.0 ps
hold, func, SS / TT / FF               +32.0 / +21.1 /     +31.8 / +19.8 /
                                       +12.4 ps            +11.6 ps
setup, shift, SS; hold, shift, FF      +389.1; +12.4 ps    +335.3; +11.6 ps
workload power                         93.1 mW             93.9 mW
sequential cells and clock tree        11.5 and 9.5 mW     12.1 and 9.7 mW
IR at the block pins, VDD / VSS        1.32 / 1.17%        1.32 / 1.17%
synthesized cells, logic cells         101,794, 101,497    109,345, 109,084
registers                              20,320              20,720
placed cells, routed utilization       117,507, 62.6%      127,421, 64.8%
wire length                            902,710 um          976,518 um
loaded latency (workload)              29                  25
coverage, lines and branches           99.7 / 98.7%        99.7 / 98.9%
mutants, all and control logic         26 of 30, 18 of 20  26 of 30, 19 of 20
DRC stock markers, judged              86,694, 0           88,196, 0
=====================================  ==================  ==================

From the routed reports of the same build: core_clk skew 72.0 ps and
insertion 340.2 ps at SS over all 18,659 registers (59.7 and 297.4 ps in
release 1.4), lane margin setup 226.5 ps and hold 233.1 ps at SS (worst
lane), clock gate enables setup +118.7 ps SS and hold +93.6 ps FF in both
modes, SLVT share 14.1%, IR with feeds at a 50 um bump pitch 1.19% on VDD
and 1.04% on VSS, start utilization 55.9% (floorplan's effective
utilization). The worst data path at SS runs from a mapper output to the
crossbar's reservation register (+37.9 ps in the project's extraction).
The hand-off views give ``cand_*`` a clock-to-output of 509.3 ps at SS
(486.0 in release 1.4) and ``ring_out_*`` 523.9 ps (460.1).

The mutants check's survivors are 9 (bank 15 set in plane 1's spare-register
bank set for strips 0 to 7, which have no lower road), 16, 20 and 22 (as in
release 1.4), and in control logic 107 (the wrap term of the held candidate's
stamp match stuck at 0). The synthesized count is above the locked ceiling
of 104,000 logic cells, which stays in the pending list; sign-off's own size
check allows 156,000.
