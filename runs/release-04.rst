Release-04: release check of release 1.3
========================================

Release 1.3 is commit 5241555. We cloned it beside the locked limits, gave
the clone an empty build folder and ran the sign-off target with the release
bars, on eight threads::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

It rebuilt the block from the RTL to GDS (synthesis, floorplan on the frozen
start, placement, clock trees, routing, the routed ECO, fill and GDS), ran
every make step and then sign-off, in 85 min 30 s::

    scan shift PASS: 16 chains, 8329 cycles, 106688 bits compared
    reset X PASS: 2589 core and 237 ring samples known after reset
    shift proof: pass, 4 exceptions, 1580 D pins with SE at 1
    hand-off views: pass (0 faults)
    ...
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS eure_mmt: 31 passed; not applicable: antenna, levels, faults

The routed DEF equals, line for line after the tool's header, the layout
from which the hand-off views in ``handoff/`` were written, and ``rebuilt``
held each committed view to the one built in the run. ``record`` compared
the figures with the rows of run signoff-09, the record run on release 1.3's
first layout, since sign-off refuses ``--release`` with ``--record``. The
only layout change since signoff-09 is the routed ECO's repair of the scan
inputs' shift-mode hold (commit d2ecde9), and the recorded figures that moved
stay within the record's tolerances: hold 7.651 to 12.192 ps (2% of the
period is 18.8 ps), wire length 931,424 to 931,422 um and cell area
15,756.46 to 15,756.49 um2. A record run of its own then followed on this
run's layout, signoff-10, with the checks whose recorded figures moved::

    signoff run signoff/eure_mmt.toml --only placement,routing,slack --record -j 4

It passed all three in 20 min (``SIGNOFF PARTIAL``, as a run of some checks
ends) and renewed the rows of ``runs/signoff.csv`` that they give: hold
0.007651 to 0.012192 ns and wire length 931,424 to 931,422 um. The other
rows are signoff-09's, whose figures release-04 matched.

Before and after
----------------

=============================================  ========================  ========================
target                                         release 1.2               release 1.3
                                               (release-03)              (release-04)
=============================================  ========================  ========================
logic cells, sign-off's count (ceiling         114,185                   103,726
104,000)                                                                 
start utilization (56%, window 54 to 58%)      62.7%                     54.6% (size-07)
bench runs, workload figures                   12 of 12; 3.2 hits/ns,    12 of 12; 3.2 hits/ns,
                                               0 lost, latency 21,       0 lost, latency 21,
                                               loaded 29                 loaded 29
scrubber read-bound assertion                  holds in every run        holds in every run
mutants, all / control (26 of 30, 14 of 20)    26 of 30, 18 of 20        26 of 30, 18 of 20
coverage, lines / branches (90%)               99.7% / 98.7%             99.7% / 98.7%
gate-level runs                                24 of 24                  24 of 24
setup, func, SS / TT / FF (ps)                 +42.5 / +93.3 /           +30.9 / +108.9 /
                                               +113.3                    +126.5
hold, func, SS / TT / FF (ps)                  +33.5 / +22.3 /           +32.0 / +20.3 /
                                               +12.5                     +12.2
setup, shift, SS (ps)                          +397.1                    +391.3
hold, shift, FF (ps; 10 for integration)       +12.5                     +12.2
lanes: insertion, spread at SS                 49.9 to 50.3, at most     49.1 to 49.9, at most
                                               14.8 ps                   11.8 ps
lanes: pin-window margin, setup / hold (SS)    223.7 / 233.3 ps          225.1 / 233.6 ps
core_clk skew, insertion at SS (80, 350 ps)    58.8, 279.1 ps            62.4, 295.2 ps
IR drop at the pins, VDD / VSS (2%)            1.33% / 1.17%             1.33% / 1.17%
IR drop, bumps at 50 um, VDD / VSS (2%)        1.36% / 1.32%             1.81% / 1.91%
SLVT share of logic cells (32%)                9.6%                      14.8%
power on the workload (not above 111.6 mW)     111.6 mW                  108.5 mW
placed cells, routed utilization               127,143, 70.4%            119,067, 62.5%
judged DRC markers, stock markers              0, 84,301                 0, 87,794
``cand_*`` clock-to-output at SS               426.9 ps                  479.0 ps
=============================================  ========================  ========================
                                                                         
Every target of the area work is met: the cell count by 274 cells, the start
utilization inside its window and under the planned 56%. The rest stays
within its limit. Setup at SS is 11.6 ps lower than in release 1.2, the
bump-fed IR estimate rose by about half a point on each rail (its cause is
not traced), and the candidate outputs leave 52 ps later at SS, within their
budgets (*Eure-MMT integration notes*). The size table
before and after, by unit and inside the road banks, is in run size-07.

Not run here: a full record run on this layout, the kit's DRC deck beyond
what sign-off runs, and flat timing at a top.
