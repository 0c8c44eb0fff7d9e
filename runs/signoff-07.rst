Signoff-07: the closure run of commit 9aa0497
=============================================

A clean clone of commit 9aa0497 with an empty build folder, rebuilt and judged
in one command, so that RTL, testbench and layout are the same commit::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

It took 72 min 30 s (synthesis to GDS about 6 min, the project's own scripts and
the hand-off views about 6 min, the sign-off command 60 min). The verdict::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN eure_mmt (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, levels, faults, record
    failed: routed-reports handoff

``lock`` had nothing to compare in the clone, since no locked copy lies beside
it. The same configuration passed ``--only lock`` in the working checkout at the
start of this work. ``make signoff`` failed two of its own steps on listed misses:
``make routed-reports`` on the bump estimate (2.77% and 2.88%, ``ir_bump_estimate``)
and ``make handoff`` on the SS and TT arcs of ``cand_data[53]`` (``handoff_model``).
Everything else the project's scripts check passed: scan shift (104,192 bits
through 16 chains), the four-state reset check, the shift proof (1,592 pins), lane
capture, core_clk, utilization, SLVT share and layers.

=====================================  ==================  ==================
figure                                 signoff-04          signoff-07
=====================================  ==================  ==================
RTL                                    b717516             9aa0497
setup func SS / TT / FF                +37.5 / +91.7 /     +50.4 / +94.7 /
                                       +115.4 ps           +115.8 ps
hold func SS / TT / FF                 +20.7 / +11.4 /     +31.8 / +19.6 /
                                       +6.1 ps             +12.3 ps
setup shift SS, hold shift FF          +369.9, +4.5 ps     +353.9, +12.3 ps
bench runs, coverage                   9 of 9, 99.5% and   12 of 12, 99.7% and
                                       98.3%               98.5%
mutants, all and control               23 of 30, 17 of 20  24 of 30, 18 of 20
gate-level runs                        18 of 18            24 of 24
logic cells, placed cells              96,681, 109,408     106,960, 120,608
utilization                            63.3%               67.4%
wire on M2 to M7                       867,263 um          911,335 um
IR at the block pins                   1.59%               1.33%
power on the workload                  106.0 mW            108.7 mW
DRC markers judged / stock             0 / 61,120          0 / 81,519
core_clk skew, insertion (SS)          68.2, 309.3 ps      71.5, 324.4 ps
lane spread at SS                      8.6 to 12.5 ps      12.6 to 17.3 ps
=====================================  ==================  ==================

The hold repair margin of 13 ps (hold-01) leaves 12.3 ps at FF in both modes,
above the 10 ps that integration needs. The committed hand-off views were equal
to the rebuilt ones (``rebuilt`` 7 of 7), so the layout repeated exactly on 8
threads. DRC ran on 79 of the die's 391 windows, as before.
