Release-03: release 1.2, the release check of commit bb0a53b
==============================================================

Release 1.2 is the functional ECO of ``eco/``: the frozen RTL with
``eco/stalled_visits.patch`` applied, which lets a stalled bank's scrub
visits go on on its idle memory ports and so bounds the read of every visit
owed at a strobe by 40 cycles, against the deadline at 52 or later (see
*Eure-MMT specification*, Scrubber). It is built on the frozen floorplan
with the frozen block's pins and judged under ``signoff/eure_mmt_eco.toml``.
A clean clone of commit bb0a53b beside the locked limits, with an empty
build folder, ran::

    make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=4 ECO_SRC=../rel12-eco ECO_ARGS=--release

The ECO's copy stood beside the clone (``ECO_SRC``), so that sign-off
compared it with the locked limits. The run took 102 min 36 s: by the
build files' times, 7 min built the frozen block's routed database, from
which the ECO takes its pins and which the frozen check compares with,
another 7 min built the ECO's layout, and sign-off itself took 82 min. CI
ran on the same machine for the first 38 minutes. Sign-off refuses ``--release``
together with ``--record``, so the record check compared the figures with
the ECO's rows in ``runs/signoff.csv`` as run eco-01 wrote them.

Every step of ``make signoff`` in the ECO's copy passed: scan shift (16
chains, 8,874 cycles, 113,664 bits compared), the four-state reset check on
the routed netlist (2,589 core and 237 ring samples known after reset), the
shift proof (4 exceptions, 1,580 D pins with SE at 1), the routed reports
(lane capture, core_clk, path groups, layout, IR) and the hand-off views (0
faults).

Verdict
-------

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS eure_mmt_eco: 31 passed; not applicable: antenna, levels, faults

The other 24 checks passed as well. The kit has no antenna rules, the block
has no hardened level, and no fault is planted. ``frozen`` held the ports,
pin shapes, pin order and outline to the frozen block's routed database (0
changes each). ``rebuilt`` held the 7 views committed in ``eco/handoff/`` to
the ones just built. Mutants caught 26 of 30 over all modules (86.7%) and 18
of 20 in control logic; the survivors are 8, 15, 20 and 22, and 105 and 111
in control logic, as in run mutants-10.

Figures
-------

The figures that sign-off records equal those of eco-01 except hold, which
the shift-mode input hold margin added after eco-01 raised:

======================================  ==================  ==================
figure                                  eco-01              release-03
======================================  ==================  ==================
func setup, SS / TT / FF                +42.5 ps at SS      +42.5 / +93.3 / +113.3 ps
func hold, SS / TT / FF                 +12.5 ps at FF      +33.5 / +22.3 / +12.5 ps
shift setup SS, hold FF                 hold +9.1 ps        +397.1 ps, +12.5 ps
logic cells, placed cells               114,185, 127,142    114,185, 127,143
utilization, wire length                70.4%               70.4%, 928,850 um
IR drop at the block pins, VDD / VSS    1.33%               1.33% (9.3 mV) / 1.17%
power on the workload (estimate)        111.6 mW            111.6 mW, memories 69.5 mW
coverage, lines / branches                                  99.7% / 98.7%
DRC markers in rules not judged                             84,301 in 14 rules, 79 windows
======================================  ==================  ==================

Sign-off's worst functional setup path at SS is ``g_bank[0].u_bank.wm[5]``
into ``g_bank[15].u_bank.held_released`` (+42.5 ps). Against the RTL, 10 of
67,484 compare points rest on 20,000 random cycles rather than a proof
(``u_csr.dropped_count`` and others). The bench passed 20 of 20 items and
the gate-level runs 24 of 24 (12 runs, synthesized and final netlists).

Routed reports
--------------

From the routed database and the project's extraction, one corner to a
session:

* Lanes: insertion 49.9 to 50.3 ps at SS and 27.7 to 28.2 ps at FF, data
  minus clock spread 12.1 to 14.8 ps at SS, margin against the pin window
  setup 223.7 ps and hold 233.3 ps (SS, worst lane), clock pin slew 32.4 to
  34.7 ps.
* core_clk: skew over all sinks 58.8 ps at SS and 45.4 ps at FF, insertion
  279.1 ps and 174.4 ps, memory clock lead 45.5 to 53.3 ps at SS.
* Path groups: the paths that carry data have +23.74 ps of setup at SS
  (core_reg, the same ``wm[5]`` to ``held_released`` path) and +15.28 ps of
  hold at FF (ring_in); the scan paths +56.39 ps and +12.99 ps. The
  project's extraction reads 18.7 ps less on that setup path than
  sign-off's.
* Layout: cells 18,750.5 um2 with taps, utilization 70.4%, SLVT share 9.6%
  of 127,143 cells, signal wires on M2 to M7 only.
* IR with feeds at a 50 um bump pitch: 1.36% on VDD and 1.32% on VSS at the
  specification's memory power (judged); 2.73% and 2.88% with the memories'
  Liberty energy (sensitivity, not judged).

Hand-off views
--------------

``make handoff`` in the copy wrote and checked the abstract, netlist, GDS,
the timing views at SS, TT and FF (each in a session with one corner
loaded), the SPEF of each corner, both modes' constraints and the lane pins
(0 faults). Clock to output at 4 fF: ``cand_*`` 426.9 ps late at SS and
237.0 ps at FF, ``ring_out_*`` 449.0 ps at SS. The views equal those
committed in ``eco/handoff/`` (check ``rebuilt``), so they were not renewed.

Not run
-------

- ``--record``: the ECO's record stays the one of eco-01, which this run
  matched within the record's tolerances (hold +12.5 against +9.1 ps).
- The frozen block's sign-off: release 1.1 keeps release-02.
