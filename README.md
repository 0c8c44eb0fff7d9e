# Eure-MMT

Eure-MMT is the road-coincidence trigger for one Micromegas detector sector. Four
forwarded-clock lanes bring up to 3.2 G hits/s from eight planes; each hit is written
into two overlapping 16-strip roads of a 16-bank road memory, every write reads its road
back, and a road that holds three precision and two stereo planes within a programmed
window of one to four bunch crossings becomes a candidate. The stronger of two candidates
in adjacent roads survives, a fitter adds position, slope and a second coordinate from
per-road constants, and one 72-bit candidate per core cycle can leave on the east edge.

The block is one flat level, `eure_mmt`, in ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with
16 `fakeregfile_64x64` road memories and 4 `fakeram_256x64` constant memories. The
specification is [doc/spec.rst](doc/spec.rst), the ports, registers and formats are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

![Routed block of release 1.3, run release-04](doc/layout.png)

*Routed layout of release 1.3 (run release-04), signal wires on M2 to M7 with the
supply mesh hidden: road memories in facing pairs along the north and south edges,
constant memories at the east end, lanes on the west edge in lane order, candidates
east, ring, timing, resets and scan south. The detailed placement of the same build is
in [doc/placement.png](doc/placement.png).*

## Status

The block is **signed off and released as release 1.3**, commit **5241555**. Its
release check, run release-04 ([runs/release-04.rst](runs/release-04.rst)), rebuilt it
from a clean checkout of that commit beside the locked limits with an empty build folder
(`make signoff SIGNOFF_ARGS=--release`) and ended **SIGNOFF PASS under the release bars, 31 checks passed**, with
`lock`, `rebuilt`, `frozen` and `record` among the checks passed. `antenna`, `levels`
and `faults` had nothing to judge (no antenna rules in the kit, no hardened level, no
planted fault). Both modes time clean at SS, TT and FF with at least 10 ps of hold at FF
(+12.2 ps in the functional mode, +12.2 ps in shift mode). The mutants check passes
with 26 of 30 over all modules and 18 of 20 in control logic.

What release 1.3 changes: release 1.2 was signed off but stood above two targets of the
specification, 114,185 logic cells against the locked ceiling of 104,000 and 62.7% of the
locked core against the planned 56% (window 54 to 58%). Release 1.3 recovers the area
without changing what the block does, its ports, pins or outline (run
[size-07](runs/size-07.rst), *Eure-MMT specification*, Size):

* synthesis uses the small cell sizes that the platform bars, whose inverting selects
  take a flop's inverted output directly (2,141.7 um2 and 3,256 cells);
* the write port of each road bank takes its offsets from the test stage (384 flops);
* two of the three writes forwarded into every word read are forwarded at the read
  capture, so the write history keeps one (816 flops).

Each RTL change went through an independent review before its RTL, with its findings,
fixes and tests recorded (*Eure-MMT design review*, "Review of the write port's offsets"
and "Review of the forwarding at capture"). The block now has 103,726 logic cells by
sign-off's count and takes 54.6% of the core in the floorplan check, and both targets
have left the pending list, which is empty. Every run of the locked bench passes with
the workload figures of release 1.2, and the workload power falls from 111.6 to
108.5 mW.

Open, with their causes in the specification: the known weaknesses of the arbitration,
which release 1.3 does not touch. A bank that fires three roads within the straggler
wait, or entries frozen behind a stalled bank's waiting candidate, can still let a
weaker candidate leave first; with a candidate in the next register, a rival one stamp
newer behind an admission backlog is not waited for; a candidate held by the next
crossing's backed-up planes can meet a candidate of that crossing, which the reference
model keeps apart (derived by review, no case written); a plane more than one lane
period late is outside the straggler wait; traffic concentrated on a few banks for
several crossings overflows the hit FIFOs (run scrub-01); during a bank's visit tail
its neighbours wait for the tail too, so stalls along a chain grow (13 to 20 cycles in
the 40 draws of the chain, and in one draw both twins of a pair left, run scrub-02).
The stall itself stays unbounded (about 45 cycles through a chain of 15 banks,
derived); the scrubber's wrap margin does not rest on it. The cell count lies 274 cells
under the ceiling, and a small change of the RTL or the synthesis script moves it by a
few hundred either way (run size-04).

Closed: the specification, the reviews of the plan and of every change after the RTL
freeze with their tests, the reference model and the testbench with all 12 runs
passing, coverage, mutants, gate-level runs, equivalence, crossings, constraints for
both modes with every exception reasoned and the shift-mode ones proved, the floorplan,
grid, scan, clock trees, routing, ECO, fill and GDS, timing in both modes with the hold
margin for integration, DRC and LVS as sign-off judges them, the IR drop at the block
pins, the hand-off set with every output's model arc within tolerance, the scrubber's
read bound, the cell ceiling and the start utilization.

The memories have typical views only, so every timing, power and IR figure that rests
on them is an estimate. The design is one flat level, so sign-off's timing of the level
is the whole timing. The figures below are release 1.3's, from run release-04 (commit
5241555) unless named, beside release 1.2's from run release-03.

| target | limit | release 1.2 (release-03) | release 1.3 | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS under the release bars, 31 checks pass | release-04 |
| synthesized logic cells, sign-off's count | at most 104,000 (locked ceiling) | 114,185 (open) | 103,726 | release-04, size-07 |
| start utilization, cells and macros over the core | 56%, window 54 to 58% | 62.7% (open) | 54.6% | size-07 (floorplan check) |
| setup slack, func, SS / TT / FF | at least 0 | +42.5 / +93.3 / +113.3 ps | +30.9 / +108.9 / +126.5 ps | release-04 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +33.5 / +22.3 / +12.5 ps | +32.0 / +20.3 / +12.2 ps | release-04 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +397.1 ps (SS), hold +12.5 ps (FF) | setup +391.3 ps (SS), hold +12.2 ps (FF) | release-04 |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | 3.2 | release-04 |
| hits lost (`bench_hits_lost`) | 0 | 0 | 0 | release-04 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 (21 as in release 1.2) | 21 | 21 | release-04 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | 1.000 | release-04 |
| loaded latency (`bench_loaded_latency_cycles`) | at most 29 as in release 1.2 | 29 | 29 | release-04 |
| scrub visit read after its strobe | before the strobe after next (52 cycles or later) | at most 40 by derivation, asserted | at most 40 by derivation, asserted in every run | release-04 (assertion), scrub-02 (search) |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | 12 of 12 runs (20 of 20 items) | release-04 |
| coverage, lines and branches | at least 90% | 99.7% and 98.7% | 99.7% and 98.7% | release-04 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | release-04 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | 24 of 24 | release-04 |
| equivalence and RTL match of the routed netlist | proved | proved | proved; 10 of 63,884 RTL compare points rest on random cycles | release-04 |
| routed utilization, placed cells | | 70.4%, 127,143 | 62.5%, 119,067 | release-04 |
| SLVT share of logic cells | at most 32% | 9.6% | 14.8% | release-04 (routed reports) |
| router violations, DRC, LVS, antennas | none | 0; no judged DRC marker (84,301 stock markers); LVS clean | 0; no judged DRC marker (87,794 stock markers); LVS clean | release-04 |
| IR drop at the block pins | at most 2% (block share) | 1.33% on VDD, 1.17% on VSS | 1.33% on VDD, 1.17% on VSS | release-04 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% at the specification's memory power | 1.36% on VDD, 1.32% on VSS | 1.81% on VDD, 1.91% on VSS | release-04 (routed reports) |
| core_clk skew over all sinks | at most 80 ps | 58.8 ps at SS | 62.4 ps at SS | release-04 (routed reports) |
| core_clk insertion | at most 350 ps | 279.1 ps at SS | 295.2 ps at SS | release-04 (routed reports) |
| lane margin against the pin window | at least 0 | setup 223.7 ps, hold 233.3 ps (SS, worst lane) | setup 225.1 ps, hold 233.6 ps (SS, worst lane) | release-04 (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (113,664 bits) | passes (106,688 bits through 16 chains) | release-04 |
| no unknown control output after reset | passes | passes | passes (2,589 core and 237 ring samples known after reset) | release-04 (netlist), CI (RTL) |
| hand-off views | every view written and checked | every output's arc within tolerance; `cand_*` clock-to-output 426.9 ps at SS | every output's arc within tolerance; `cand_*` clock-to-output 479.0 ps at SS | release-04 |
| power on the workload (estimate) | not above release 1.2's 111.6 mW | 111.6 mW | 108.5 mW | release-04 |

## Release 1.3

Release 1.3 is commit **5241555**. Its release check, run release-04, ran in a clean
checkout of that commit beside the locked limits, with an empty build folder:

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

and ended:

    SIGNOFF PASS eure_mmt: 31 passed; not applicable: antenna, levels, faults

Sign-off refuses `--release` together with `--record`, so the record was renewed before
the release, on release 1.3's first layout, in a run of its own, signoff-09
([runs/signoff-09.rst](runs/signoff-09.rst), `make signoff SIGNOFF_ARGS=--record`,
SIGNOFF PASS with 30 checks), and release-04 compared its figures with that record.
Signoff-09 read +7.7 ps of shift-mode hold at FF from `scan_in[5]`, under the 10 ps kept
for integration, so the routed ECO repairs the scan inputs with more in hand since
commit d2ecde9, and release-04's layout includes that repair. After release-04 a run of
its own, signoff-10 (`--only placement,routing,slack --record` on release-04's layout),
renewed the rows that moved (hold and wire length); the other rows are signoff-09's,
which release-04 matched (see [runs/release-04.rst](runs/release-04.rst)).

Release 1.3 supersedes release 1.2 (commit bb0a53b). The two connect the same way:
ports, pin shapes, pin order and outline are equal (check `frozen`, 4 of 4, against the
committed start `flow/start_release12.def`), and the port budgets and constraints are
unchanged. The hand-off set of release 1.3 for the top:

* committed in [handoff/](handoff/): the abstract (`eure_mmt.lef`, unchanged), the timing
  views at SS, TT and FF (`eure_mmt_ss.lib`, `eure_mmt_tt.lib`, `eure_mmt_ff.lib`, each
  written in a session with one corner loaded and from constraints without a driving
  cell), the constraints of each mode as the top reads them (`eure_mmt_func.sdc`,
  `eure_mmt_shift.sdc`) and the lane pin order (`eure_mmt_lane_pins.csv`, unchanged).
  Sign-off holds each to the one rebuilt from the layout (check `rebuilt`, 7 of 7 in
  release-04).
* built by `make handoff`, which `make signoff` runs, in `build/handoff/` and never
  committed: the GDS, the netlist and the SPEF of each corner.
* the integration notes, *Eure-MMT integration notes*
  ([doc/integration.rst](doc/integration.rst)), with port timing, clock insertion, hold
  margin, supply and IR split, scan, resets, power and every open item.

For the top, the clock-to-output of the candidate outputs rose from 426.9 to
479.0 ps at SS, within their budgets, and the rest of the port timing is in the
integration notes.

## Release 1.2

Release 1.2 is commit **bb0a53b**, superseded by release 1.3. It was built as a
functional ECO: the frozen RTL of release 1.1 with `eco/stalled_visits.patch` applied
in a copy, laid out on the frozen floorplan with the frozen block's pins. Its release
check, run release-03 ([runs/release-03.rst](runs/release-03.rst)), ran
`make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=4 ECO_SRC=../rel12-eco ECO_ARGS=--release`
in a clean checkout of that commit and ended `SIGNOFF PASS eure_mmt_eco: 31 passed`.
Release 1.2 bounded the scrubber's visit reads for any stall (*Eure-MMT specification*,
Scrubber, "Read bound"), and left `cells_ceiling` (114,185 logic cells) and
`start_utilization` (62.7%) open. Since commit 9e5184c the ECO is folded into the
mainline (run [fold-01](runs/fold-01.rst): the folded tree's netlist and routed DEF
equal release 1.2's), and the `eco-*` targets are gone; commit bb0a53b still builds
release 1.2 with them. Sign-off's frozen check takes no start without a cell, so the
committed start holds the die, the core rows, the 20 fixed macros and the pins of
release 1.2's routed layout (`make start-def`).

## Release 1.1

Release 1.1 is commit **1b76711**, superseded by release 1.2. Its release check, run
release-02 ([runs/release-02.rst](runs/release-02.rst)), ran `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of that commit and ended `SIGNOFF PASS
eure_mmt: 30 passed`. It left the candidate stall, and with it the scrubber's wrap
margin, unbounded. Release 1.0 (commit 9aa0497) is withdrawn: it went out before
sign-off, and its release check failed on the mutants that were still open then (run
release-01).

## Tools

The project needs the sign-off command `signoff`, which is the project's sign-off: only
its `SIGNOFF PASS` signs the design off. Synthesis, layout, simulation and equivalence
use the installed tools listed with their versions in [tools/README.rst](tools/README.rst);
everything that names them lives in `tools/`. The layout runs the OpenROAD flow scripts
(`$FLOW_HOME`) with the ASAP7 platform, pictures come from OpenROAD, and the testbench
runs in Verilator.

## Building and testing

The test command, which CI runs:

    make test

It checks the documents and runs the model's tests, the unit benches, the four-state
reset check, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with its checks (a constraint that matches nothing,
an unconstrained endpoint, an illegal macro, an unconnected supply), the proof of the
shift-mode hold exceptions on the placed layout, the equivalence of the placed netlist
with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check
and the scan shift simulation, and closes with a count of passed and failed steps. The
testbench `tb/eure_tb.sv` and the cases in `tests/cases/` are locked files, which
`signoff lock` holds.

The last CI figure is of commit bc3f472, release 1.3's RTL, flow and hand-off views:
`bash .ci/run` in a fresh clone with an empty `HOME` passed 14 of 14 steps in 22 min
39 s. The commits after it up to the release commit change only documents and run
records, and the document step's check passes on them. After the release, commit
82fbcaf merges two copies of the unit bench's expected-result code, and its core unit
bench passes 27 of 27 cases when run alone; CI has not run on it.

Other targets: `make synth`, `make size-report`, which counts logic cells and flops by
unit and by module from a second synthesis with the units' borders kept, and inside the
road banks by pipeline structure (`build/size/units.rpt`, `modules.rpt`, `bank.rpt`),
`make size-area`, which builds the RTL for area alone as a diagnostic of what synthesis
spends on timing,
`make floorplan`, `make place` (with its reports and picture in `build/place/`),
`make cts`, `make route`, `make finish` (routed DEF, netlist, GDS and picture in
`build/route/`), `make check-floorplan`, `make scan-sim`, `make reset-x`,
`make shift-proof`, which holds every pin under a shift-mode false or multicycle path to
the D pin of a scan flop with SE at 1 (`PROOF_LAYOUT`), `make picture`, which reduces
the place and finish stages' pictures into `doc/placement.png` and `doc/layout.png`,
`make routed-reports`, which times the lanes, core_clk and the worst path of each path
group at SS and FF on the routed database (`REPORT_ODB`) and reports utilization, SLVT
share, wire length by layer and the IR drop with feeds at a 50 um bump pitch,
`make handoff`, which writes and checks the views for the top in `build/handoff/`,
`make handoff-update`, which copies them into `handoff/` (see *Eure-MMT integration
notes*), `make start-def`, which writes the frozen start `flow/start_release12.def` from
a routed DEF (`START_FROM`, by default `build/route/eure_mmt.def`; `START_SOURCE` names
the layout in the file's header), and `make signoff`, which rebuilds the block to GDS
on the frozen start and runs the project's own checks, the hand-off views and the
sign-off command on it (`SIGNOFF_ARGS` passes the sign-off options, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). `build/` may be a link to a folder outside the checkout. Each stage reruns only
when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the memory models |
| `tb/` | top-level testbench (`tb/eure_tb.sv`, `tb/run_bench.sh` with the cell models of `tb/cell_models.sv`) and unit benches (`tb/unit/`) |
| `model/` | Python reference model and its tests |
| `tests/` | case generator and the generated cases (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings, floorplan, pins, grid, scan and check scripts, and the frozen start `flow/start_release12.def` (die, core rows, macros and pins of release 1.2's routed layout) with its generator and the frozen pins' generator |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `handoff/` | release 1.3's abstract, timing views, constraints and lane pins for the top, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes, and the layout and placement pictures of release 1.3 |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
