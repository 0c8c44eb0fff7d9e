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

![Routed block of release 1.2, run release-03](doc/layout.png)

*Routed layout of release 1.2 (commit bb0a53b, run release-03), signal wires on M2 to
M7 with the supply mesh hidden: road memories in facing pairs along the north and south
edges, constant memories at the east end, lanes on the west edge in lane order,
candidates east, ring, timing, resets and scan south. The detailed placement of the same
build is in [doc/placement.png](doc/placement.png).*

## Status

The block is **signed off and released as release 1.2**, commit **bb0a53b**, which was
built as a functional ECO on release 1.1's frozen floorplan and pins and has since been
folded into the mainline (see Release 1.2 below). Its release check, run release-03,
rebuilt it from a clean checkout of bb0a53b beside the locked limits with an empty
build folder (`make eco-signoff ECO_ARGS=--release`: the frozen block's layout, the
ECO's patched copy, its layout, its own checks and the hand-off views, RTL, testbench
and layout of one commit) and ended **SIGNOFF PASS** under `signoff/eure_mmt_eco.toml`
with 31 checks passed under the release bars, `lock`, `rebuilt`, `frozen` and `record`
among them. `antenna`, `levels` and `faults` had nothing to judge (no antenna rules in
the kit, no hardened level, no planted fault). Both modes time clean at SS, TT and FF
with at least 10 ps of hold at FF (+12.5 ps). The mutants check passes with 26 of 30
over all modules and 18 of 20 in control logic on release 1.2's draw. The folded
mainline has not been signed off on its own yet: its confirmation run, fold-01, has
given no figures so far, so no figure here comes from the folded tree.

What release 1.2 changes: in release 1.1 the scrubber's wrap margin rested on every
candidate stall staying under 22 cycles, which nothing in the design bounded. Release
1.2 lets a stalled bank's scrub visits go on on its idle memory ports, so the last visit
owed at a strobe is read within 40 cycles of it, for any traffic and any stall, against
the deadline of the strobe after next at 52 or later (*Eure-MMT specification*,
Scrubber, "Read bound"; an assertion in the scrubber checks it in every run, and an
adversarial search on the RTL reached 39, run scrub-02). The change went through an
independent review before its RTL, with 11 findings, 6 of them medium and none serious,
each with its fix and test (*Eure-MMT design review*, "Review of the visits of a frozen
bank"). Ports, pin shapes, pin order and outline equal release 1.1's (sign-off's frozen
check), so the top connects it as it did release 1.1.

In release-03 every step of `make signoff`, then run in the ECO's copy, passed on that
database: scan shift, reset check of the routed netlist, shift proof, the routed
reports (lanes, core_clk, path groups, layers, SLVT share and the bump-fed IR estimate)
and the hand-off views.
These own items stay open, each with its figure and cause in
[signoff/pending](signoff/pending):

* `cells_ceiling`: sign-off counts 114,185 logic cells in release 1.2 (release-03), above
  the locked ceiling of 104,000, twice the first estimate of 52,000. Release 1.1 had
  106,356: three reviewed arbitration changes after the RTL freeze added the cells (a
  second candidate register per bank, the compare of waiting candidates and the
  admission hold's stamp after the candidate's), and of the last of them about 2,500
  cells in synthesis are not traced (run size-05). Release 1.2 adds 7,829 cells and
  1,760 flops: the visit path, its write port registers and the held aged flags (run
  size-06).
  Sign-off's own size check allows 1.5 times and passes.
* `start_utilization`: for the same reason, cells and macros take 62.7% of the frozen
  core in the floorplan check (run size-06; 59.6% in release 1.1), against 56% (window
  54 to 58%). The routed layout is at 70.4%.
* Known weaknesses, written in the specification: a bank that fires three roads within
  the straggler wait, or entries frozen behind a stalled bank's waiting candidate, can
  still let a weaker candidate leave first; with a candidate in the next register, a
  rival one stamp newer behind an admission backlog is not waited for; a candidate held
  by the next crossing's backed-up planes can meet a candidate of that crossing, which
  the reference model keeps apart (derived by review, no case written); a plane more
  than one lane period late is outside the straggler wait; and traffic concentrated on
  a few banks for several crossings overflows the hit FIFOs (run scrub-01). During a
  bank's visit tail its own straggler wait is no longer waived, so its neighbours
  wait for the tail too and stalls along a chain grow: in the
  40 draws of the chain the longest stall went from 13 to 20 cycles, and in one draw
  both twins of a pair left (run scrub-02). The stall itself stays unbounded (about 45
  cycles through a chain of 15 banks, derived); the wrap margin no longer rests on it.

Closed: the specification, the reviews of the plan and of every change after the RTL
freeze with their tests, the reference model and the testbench with all 12 runs
passing, coverage, mutants, gate-level runs, equivalence, crossings, constraints for
both modes with every exception reasoned and the shift-mode ones proved, the floorplan,
grid, scan, clock trees, routing, ECO, fill and GDS, timing in both modes with the hold
margin for integration, DRC and LVS as sign-off judges them, the IR drop at the block
pins, the hand-off set with every output's model arc within tolerance, and the
scrubber's read bound.

The memories have typical views only, so every timing, power and IR figure that rests
on them is an estimate. The design is one flat level, so sign-off's timing of the level
is the whole timing. The figures below are release 1.2's, from run release-03 (commit
bb0a53b) unless named; release 1.1's are in [runs/release-02.rst](runs/release-02.rst).

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks pass | release-03 |
| setup slack, func, SS / TT / FF | at least 0 | +42.5 / +93.3 / +113.3 ps | release-03 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +33.5 / +22.3 / +12.5 ps | release-03 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +397.1 ps (SS), hold +12.5 ps (FF) | release-03 |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | release-03 |
| hits lost (`bench_hits_lost`) | 0 | 0 | release-03 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 21 | release-03 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | release-03 |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 29 | release-03 |
| scrub visit read after its strobe | before the strobe after next (52 cycles or later) | at most 40 by derivation, asserted in every run; 39 found by search | release-03 (assertion), scrub-02 (search) |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | release-03 |
| coverage, lines and branches | at least 90% | 99.7% and 98.7% | release-03 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | release-03 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | release-03 |
| equivalence and RTL match of the routed netlist | proved | proved; 10 of 67,484 RTL compare points rest on random cycles | release-03 |
| synthesized logic cells | locked ceiling 104,000 | 114,185 (open against the ceiling; sign-off's size check passes) | release-03, size-06 |
| core and die | 1.4:1 at 56% (outline frozen) | core 224.964 x 159.84 um, die 229.284 x 164.16 um; cells and macros 62.7% of the core (open) | release-03, size-06 |
| routed utilization | | 70.4%, 127,143 placed cells | release-03 |
| SLVT share of logic cells | at most 32% | 9.6% | release-03 (routed reports) |
| signal layers | M1 to M7 | M2 to M7, nothing above | release-03 |
| router violations, DRC, LVS, antennas | none | 0 router violations; no judged DRC marker in 79 of 391 windows (84,301 markers in 14 rules that stock blocks break too); LVS clean; antennas not applicable (the kit has no rules) | release-03 |
| IR drop at the block pins | at most 2% (block share) | 1.33% (9.3 mV) on VDD, 1.17% on VSS; the top keeps 0.67% and 0.83% | release-03 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% at the specification's memory power | 1.36% on VDD, 1.32% on VSS; 2.73% and 2.88% with the memories' Liberty energy added (sensitivity, not judged) | release-03 (routed reports) |
| core_clk skew over all sinks | at most 80 ps | 58.8 ps at SS, 45.4 ps at FF | release-03 (routed reports) |
| core_clk insertion | at most 350 ps | 279.1 ps at SS, 174.4 ps at FF | release-03 (routed reports) |
| memory clock lead on the registers | about 50 ps | 45.5 to 53.3 ps at SS | release-03 (routed reports) |
| lane insertion at the capture flops | at most 150 ps | 49.9 to 50.3 ps at SS, 27.7 to 28.2 ps at FF | release-03 (routed reports) |
| lane data-minus-clock spread | at most 50 ps | 12.1 to 14.8 ps at SS, 5.6 to 6.9 ps at FF | release-03 (routed reports) |
| lane margin against the pin window | at least 0 | setup 223.7 ps, hold 233.3 ps (SS, worst lane) | release-03 (routed reports) |
| lane clock pin slew | at most 60 ps | 32.4 to 34.7 ps at SS | release-03 (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (113,664 bits through 16 chains) | release-03 |
| no unknown control output after reset | passes | passes on release 1.2's routed netlist and on its RTL (2,589 core and 237 ring samples known after reset) | release-03 (netlist), CI (RTL, `make eco-reset-x` before the fold) |
| shift-mode hold exceptions proved | every pin | 1,580 D pins with SE at 1 | release-03 |
| worst path of the paths that carry data (path groups) | at least 0 | setup +23.7 ps at SS, hold +15.3 ps at FF; scan paths +56.4 ps and +13.0 ps | release-03 (routed reports) |
| hand-off views | every view written and checked | 12 views written, every output's arc within tolerance; `cand_*` clock-to-output 426.9 ps at SS, 237.0 ps at FF | release-03 |
| power on the workload (estimate) | recorded | 111.6 mW, of which the memories 69.5 mW | release-03 |

## Release 1.2

Release 1.2 is commit **bb0a53b**, built as a functional ECO: the frozen RTL of release
1.1 with `eco/stalled_visits.patch` applied in a copy, laid out on the frozen floorplan
with the frozen block's pins. Its release check, run release-03
([runs/release-03.rst](runs/release-03.rst)), ran in a clean checkout of that commit
beside the locked limits, with an empty build folder and the ECO's copy beside the
checkout so that sign-off compares it with the locked limits:

    make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=4 ECO_SRC=../rel12-eco ECO_ARGS=--release

and ended:

    SIGNOFF PASS eure_mmt_eco: 31 passed; not applicable: antenna, levels, faults

Sign-off refuses `--release` together with `--record`, so release-03 compared its figures
with the ECO's record of run eco-01, and the record was then renewed from release 1.2's
layout in a run of its own, eco-02 ([runs/eco-02.rst](runs/eco-02.rst), SIGNOFF PASS with
the same figures).

Since commit 9e5184c the ECO is folded into the mainline. The tree holds release 1.2's
RTL, testbench, cases and layout changes, and `make signoff` builds and judges release
1.2 under `signoff/eure_mmt.toml`. The patch, `eco/eco.mk` with its `eco-*` targets and
`signoff/eure_mmt_eco.toml` are gone from the mainline, and commit bb0a53b still has
them and builds release 1.2 with `make eco-signoff` as above. Sign-off's frozen check
now compares ports, pin shapes, pin order and outline with `flow/start_release12.def`,
which holds the die, core rows, the 20 fixed macros and the pins of release 1.2's routed
layout (`make start-def`), and the floorplan puts every signal pin back where that start
has it. The ECO's record rows in `runs/signoff.csv` are now the `eure_mmt` rows.

Release 1.2 supersedes release 1.1 (commit 1b76711, run release-02), which leaves the
stall unbounded and with it the scrubber's wrap margin. The two connect the same way:
ports, pin shapes, pin order and outline are equal (check `frozen`, 4 of 4), and the
port budgets and constraints are unchanged. The hand-off set of release 1.2 for the top:

* committed in [handoff/](handoff/): the abstract (`eure_mmt.lef`), the timing
  views at SS, TT and FF (`eure_mmt_ss.lib`, `eure_mmt_tt.lib`, `eure_mmt_ff.lib`, each
  written in a session with one corner loaded and from constraints without a driving
  cell), the constraints of each mode as the top reads them (`eure_mmt_func.sdc`,
  `eure_mmt_shift.sdc`) and the lane pin order (`eure_mmt_lane_pins.csv`). Sign-off holds
  each to the one rebuilt from the layout (check `rebuilt`, 7 of 7 in release-03, when
  they stood in `eco/handoff/`; the fold moved them into `handoff/` unchanged, in place
  of release 1.1's).
* built by `make handoff`, which `make signoff` runs, in `build/handoff/` and never
  committed: the GDS, the netlist and the SPEF of each corner.
* the integration notes, *Eure-MMT integration notes*
  ([doc/integration.rst](doc/integration.rst)), with port timing, clock insertion, hold
  margin, supply and IR split, scan, resets, power and every open item, from release-03.

## Release 1.1

Release 1.1 is commit **1b76711**, superseded by release 1.2. Its release check, run
release-02 ([runs/release-02.rst](runs/release-02.rst)), ran `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of that commit beside the locked limits,
with an empty build folder, and ended:

    SIGNOFF PASS eure_mmt: 30 passed; not applicable: frozen, antenna, levels, faults

Its layout equals that of the closure run signoff-08 (commit 38a2a22). Release 1.1
leaves `scrub_stall_bound`, `cells_ceiling` and `start_utilization` open: the longest
stall measured was 13 cycles over the 40 draws of the chain against a margin of 22
(run scrub-02), with a deadline assertion on every visit in every run. Release 1.0
(commit 9aa0497) is withdrawn: it went out before sign-off, and its release check failed
on the mutants that were still open then (run release-01). Since the fold the mainline
builds release 1.2. Release 1.1 is built by `make signoff` in a checkout of its own
commit, whose `handoff/` holds its views and whose `doc/layout.png` and
`doc/placement.png` show its layout (run signoff-08).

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

The last CI figure is of commit 13e31ce, before the fold: `bash .ci/run` in a fresh
clone with an empty `HOME` passed 15 of 15 steps in 38 min 8 s, among them the ECO's
step (`make eco-test`: the ECO's reset check, unit benches and
`--only design,bench,coverage,mutants` in its patched copy). The fold removed that step,
since the mainline's own steps now test release 1.2's RTL, and no CI figure of the
folded mainline is recorded yet.

Other targets: `make synth`, `make size-report`, which counts logic cells and flops by
unit from a second synthesis with the units' borders kept (`build/size/units.rpt`),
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
the layout in the file's header), and `make signoff`, which rebuilds the block (release
1.2) to GDS on the frozen start and runs the project's own checks, the hand-off views
and the sign-off command on it (`SIGNOFF_ARGS` passes the sign-off options, and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`). The `eco-*` targets of the
functional ECO are gone since the fold, and commit bb0a53b still builds release 1.2 with
them. `build/` may be a link to a folder outside the checkout. Each stage reruns only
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
| `handoff/` | release 1.2's abstract, timing views, constraints and lane pins for the top, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes, and the layout and placement pictures of release 1.2 |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
