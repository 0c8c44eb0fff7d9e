ECO-01: sign-off of the functional ECO
======================================

The functional ECO (``eco/stalled_visits.patch``, commit c450926) was built
on the frozen floorplan with the frozen block's pins and judged under its own
configuration, in the working tree, with its figures written to the record::

    make eco-signoff NUM_CORES=8 ECO_JOBS=4 ECO_ARGS=--record

The frozen block's layout (release 1.1) was already built and unchanged in
that build folder, so the run rebuilt nothing of it. The ECO's copy reused
its own layout, built by ``make eco-layout`` from the same commit's patch
(4 min 7 s on 8 threads from placement). The run took 70 min 46 s.

Verdict
-------

::

    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      7 of 7 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        10 of 10 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN eure_mmt_eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, levels, faults, record

Every step of ``make signoff`` in the copy passed: scan shift (16 chains,
113,664 bits), the four-state reset check on the routed netlist, the shift
proof (1,580 D pins with SE at 1), the routed reports and the hand-off views
(0 faults). The copy lies inside the build folder, so no locked limits stand
beside it, and lock had nothing to compare. The mutants miss is the one of
run mutants-09 (no survivor changes an output), and it stays open in the
pending list, so the ECO cannot pass the release bars and was not released.

The frozen table held ports, pin shapes, pin order and outline to the frozen
block's routed layout. Sign-off counted 24,570 cells added, 18,589 removed,
80,297 resized and 102,565 moved against it, since the cells are placed
again.

Figures
-------

========================================  ==========================  ==========================
figure                                    release 1.1 (release-02)    ECO (eco-01)
========================================  ==========================  ==========================
func setup, SS / TT / FF                  +15.0 / +59.5 / +82.3 ps    +42.5 / +93.3 / +113.3 ps
func hold, SS / TT / FF                   +29.1 / +19.2 / +12.6 ps    +33.5 / +22.3 / +12.5 ps
shift setup SS, hold SS / FF              +390.3 ps, +29.1 / +11.9    +397.1 ps, +32.9 / +9.1
logic cells, flops                        106,356, 19,760             114,185, 21,520
placed cells, utilization                 121,161, 67.5%              127,142, 70.4%
wire length                               917,148 um                  928,847 um
core_clk skew / insertion at SS           67.4 / 286.8 ps             58.8 / 279.1 ps
lane insertion at SS, spread              50.0 to 50.4, 9.4 to 12.0   49.9 to 50.3, 12.1 to 14.8
IR drop at the block pins, VDD            1.33%                       1.33%
bump-fed IR at the specification's load   1.35% / 1.36%               1.36% / 1.32%
power on the workload (estimate)          108.8 mW                    111.6 mW
coverage, lines / branches                99.7% / 98.5%               99.7% / 98.7%
bench                                     12 runs, 20 items           12 runs, 20 items
mutants, all / control                    26 / 18 of 30 / 20          25 / 18 of 30 / 20
DRC, LVS                                  no judged marker, clean     no judged marker, clean
========================================  ==========================  ==========================

The workload figures are unchanged (3.2 hits/ns, none lost, isolated latency
21, loaded latency 29, 1.0 candidates a cycle), and so the ECO's own goals on
the isolated and loaded latency pass. The data paths keep +23.7 ps of setup
at SS and +15.4 ps of hold at FF in the project's extraction (path groups).

Shift-mode hold at FF is +9.1 ps, from ``scan_in[5]`` to
``g_bank[11].u_bank.merge_data[17]``, under the 10 ps that the block keeps
for integration (the next path, ``scan_in[7]``, has +10.3 ps). Sign-off's
slack check passes, but the margin is a miss of the ECO's layout, and the
routed hold repair, which holds 13 ps on the flow's own extraction, would
need to reach it on sign-off's.

Not run
-------

- The release check: nothing may be open at a release, and the mutants are.
- A second ECO layout for the shift-mode hold margin.
