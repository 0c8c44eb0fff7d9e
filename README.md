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

![Routed block, run signoff-08](doc/layout.png)

*Routed layout of commit 38a2a22 (run signoff-08, the same layout as release 1.1), signal wires on M2 to M7 with the
supply mesh hidden: road memories in facing pairs along the north and south edges,
constant memories at the east end, lanes on the west edge in lane order, candidates
east, ring, timing, resets and scan south. The detailed placement of the same build is
in [doc/placement.png](doc/placement.png).*

## Status

The block is **signed off and released**: release 1.1 is commit 1b76711, and its
release check, run release-02, rebuilt it from a clean checkout beside the locked
limits with an empty build folder (`make signoff SIGNOFF_ARGS=--release`, RTL,
testbench and layout of one commit) and ended **SIGNOFF PASS** with 30 checks passed
under the release bars, `lock` and `record` among them. `frozen`, `antenna`, `levels`
and `faults` had nothing to judge (nothing frozen, no antenna rules in the kit, no
hardened level, no planted fault). Both modes time clean at SS, TT and FF with at least
10 ps of hold at FF. The mutants check passes with 26 of 30 over all modules and 18 of
20 in control logic. The layout is the one of the closure run signoff-08 (commit
38a2a22), and so are its figures.

Every step of `make signoff` passed on that database: scan shift, reset check, shift
proof, the routed reports (lanes, core_clk, path groups, layers, SLVT share and the
bump-fed IR estimate) and the hand-off views. These own items stay open, each with its
figure and cause in [signoff/pending](signoff/pending):

* `cells_ceiling`: sign-off counts 106,356 logic cells (release-02), above the locked
  ceiling of 104,000, twice the first estimate of 52,000. Three reviewed arbitration
  changes after the RTL freeze added the cells (a second candidate register per bank,
  the compare of waiting candidates and the admission hold's stamp after the
  candidate's). New synthesis settings brought the count to 103,879 before the last of
  them (run size-04); that change adds a 16-bit OR and a gate per bank, yet about 2,500
  cells in synthesis, and the cause is not traced (run size-05). Sign-off's own size
  check allows 1.5 times and passes.
* `start_utilization`: for the same reason, cells and macros take 59.6% of the frozen
  core in the floorplan check, against 56% (window 54 to 58%).
* `scrub_stall_bound`: in release 1.1 nothing bounds a bank's stall, on which the
  scrubber's wrap margin rests. The longest stall measured is 13 cycles over the 40
  draws of the chain against a margin of 22 (run scrub-02), and a deadline assertion
  checks every visit in every run. The functional ECO below bounds it but is not
  released.
* Known weaknesses, written in the specification: a bank that fires three roads within
  the straggler wait, or entries frozen behind a stalled bank's waiting candidate, can
  still let a weaker candidate leave first; with a candidate in the next register, a
  rival one stamp newer behind an admission backlog is not waited for; a candidate held
  by the next crossing's backed-up planes can meet a candidate of that crossing, which
  the reference model keeps apart (derived by review, no case written); a plane more
  than one lane period late is outside the straggler wait; and traffic concentrated on
  a few banks for several crossings overflows the hit FIFOs (run scrub-01).

**Functional ECO (not released).** The ECO in [eco/](eco/) lets a stalled bank's scrub
visits go on on its idle memory ports, so the last visit owed at a strobe is read
within 40 cycles of it, against the deadline of the strobe after next at 52 or later,
for any stall (specification, Scrubber: derived, asserted in the scrubber, and searched
on the RTL by an adversary up to 39, run scrub-02). As an ECO it leaves the frozen RTL,
testbench and scripts in the tree: `make eco-src` applies `eco/stalled_visits.patch` to
a copy, `make eco-layout` builds it on the frozen floorplan with the frozen block's
pins, and `make eco-signoff` judges it under `signoff/eure_mmt_eco.toml`, whose frozen
table holds ports, pins, pin order and outline. Its sign-off run eco-01 (commit
c450926) ended **SIGNOFF OPEN** with 28 checks passed: setup +42.5 ps at SS, hold
+12.5 ps at FF, the workload figures unchanged. Open, each in the pending list:

* `eure_mmt_eco:mutants:all`: the ECO's new draw leaves 25 of 30 caught against 26;
  none of the five survivors changes an output of the block (run mutants-09), so no
  bench case can reach them, and the ECO cannot pass the release bars.
* `eco_shift_hold_margin`: shift-mode hold at FF is +9.1 ps, under the 10 ps kept for
  integration.
* the ECO adds 7,829 logic cells (114,185) and takes the start utilization to 62.7%
  (run size-06), and in the chain draws it lengthens stalls (longest 13 to 20 cycles)
  and, in one draw, lets both twins of a pair leave (run scrub-02).

Release 1.2 was therefore not made.

Closed: the specification, the reviews of the plan and of every change after the RTL
freeze with their tests, the reference model and the testbench with all 12 runs
passing, coverage, mutants, gate-level runs, equivalence, crossings, constraints for
both modes with every exception reasoned and the shift-mode ones proved, the floorplan,
grid, scan, clock trees, routing, ECO, fill and GDS, timing in both modes with the hold
margin for integration, DRC and LVS as sign-off judges them, the IR drop at the block
pins, and the hand-off set with every output's model arc within tolerance.

The memories have typical views only, so every timing, power and IR figure that rests
on them is an estimate. The design is one flat level, so sign-off's timing of the level
is the whole timing.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 30 checks pass | release-02 |
| setup slack, func, SS / TT / FF | at least 0 | +15.0 / +59.5 / +82.3 ps | release-02 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +29.1 / +19.2 / +12.6 ps | release-02 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +390.3 ps (SS), hold +11.9 ps (FF) | release-02 |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | release-02 |
| hits lost (`bench_hits_lost`) | 0 | 0 | release-02 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 21 | release-02 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | release-02 |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 29 | release-02 |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | release-02 |
| coverage, lines and branches | at least 90% | 99.7% and 98.5% | release-02 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | release-02 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | release-02 |
| equivalence and RTL match of the routed netlist | proved | proved; 9 of 62,204 RTL compare points rest on random cycles | release-02 |
| synthesized logic cells | locked ceiling 104,000 | 106,356 (open against the ceiling; sign-off's size check passes) | release-02, size-05 |
| core and die | 1.4:1 at 56% (outline frozen) | core 224.964 x 159.84 um, die 229.284 x 164.16 um; cells and macros 59.6% of the core (open) | release-02, size-05 |
| routed utilization | | 67.5%, 121,161 placed cells | release-02 |
| SLVT share of logic cells | at most 32% | 16.2% | release-02 (routed reports) |
| signal layers | M1 to M7 | M2 to M7, nothing above | release-02 |
| router violations, DRC, LVS, antennas | none | 0 router violations; no judged DRC marker in 79 of 391 windows (82,102 markers in 17 rules that stock blocks break too); LVS clean; antennas not applicable (the kit has no rules) | release-02 |
| IR drop at the block pins | at most 2% (block share) | 1.33% (9.3 mV) on VDD, 1.17% on VSS; the top keeps 0.67% and 0.83% | release-02 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% at the specification's memory power | 1.35% on VDD, 1.36% on VSS; 2.84% and 3.05% with the memories' Liberty energy added (sensitivity, not judged) | release-02 (routed reports) |
| core_clk skew over all sinks | at most 80 ps | 67.4 ps at SS, 46.0 ps at FF | release-02 (routed reports) |
| core_clk insertion | at most 350 ps | 286.8 ps at SS, 172.3 ps at FF | release-02 (routed reports) |
| memory clock lead on the registers | about 50 ps | 51.7 to 61.2 ps at SS | release-02 (routed reports) |
| lane insertion at the capture flops | at most 150 ps | 50.0 to 50.4 ps at SS, 27.9 to 28.2 ps at FF | release-02 (routed reports) |
| lane data-minus-clock spread | at most 50 ps | 9.4 to 12.0 ps at SS, 5.6 to 7.1 ps at FF | release-02 (routed reports) |
| lane margin against the pin window | at least 0 | setup 223.4 ps, hold 234.7 ps (SS, worst lane) | release-02 (routed reports) |
| lane clock pin slew | at most 60 ps | 34.2 to 35.1 ps at SS | release-02 (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (103,424 bits through 16 chains) | release-02 |
| no unknown control output after reset | passes | passes, RTL and routed netlist | release-02 |
| shift-mode hold exceptions proved | every pin | 1,580 D pins with SE at 1 | release-02 |
| worst path of the paths that carry data (path groups) | at least 0 | setup +71.7 ps at SS, hold +13.3 ps at FF; scan ports +20.2 ps and +16.3 ps | release-02 (routed reports) |
| hand-off views | every view written and checked | 12 views written, every output's arc within tolerance; `cand_*` clock-to-output 415.8 ps at SS, 236.2 ps at FF | release-02 |
| power on the workload (estimate) | recorded | 108.8 mW, of which the memories 69.5 mW | release-02 |

## Release 1.1

Release 1.1 is commit **1b76711**. Its release check, run release-02
([runs/release-02.rst](runs/release-02.rst)), ran `make signoff SIGNOFF_ARGS=--release`
in a clean checkout of that commit beside the locked limits, with an empty build folder,
and ended:

    SIGNOFF PASS eure_mmt: 30 passed; not applicable: frozen, antenna, levels, faults

Its RTL, testbench, constraints, flow and committed hand-off views are the ones that run
rebuilt and judged; the layout equals that of the closure run signoff-08 (commit
38a2a22). Release 1.1 leaves `scrub_stall_bound`, `cells_ceiling` and
`start_utilization` open. Release 1.0 (commit 9aa0497) is withdrawn: it went out before
sign-off, and its release check failed on the mutants that were still open then (run
release-01). The hand-off set of release 1.1 for the top is:

* committed in [handoff/](handoff/): the abstract (`eure_mmt.lef`), the timing views at
  SS, TT and FF (`eure_mmt_ss.lib`, `eure_mmt_tt.lib`, `eure_mmt_ff.lib`, each written
  in a session with one corner loaded and from constraints without a driving cell),
  the constraints of each mode as the top reads them (`eure_mmt_func.sdc`,
  `eure_mmt_shift.sdc`) and the lane pin order (`eure_mmt_lane_pins.csv`). Sign-off
  holds each to the one rebuilt from the layout (check `rebuilt`, 7 of 7 in release-02).
* built by `make handoff` from the routed database and never committed: the GDS, the
  netlist and the SPEF of each corner.
* the integration notes, *Eure-MMT integration notes*
  ([doc/integration.rst](doc/integration.rst)), with port timing, clock insertion,
  hold margin, supply and IR split, scan, resets, power and every open item.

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

It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset check, the flow through detailed placement with its checks (a
constraint that matches nothing, an unconstrained endpoint, an illegal macro, an
unconnected supply), the proof of the shift-mode hold exceptions on the placed layout,
the equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, the floorplan and scan check and the scan shift
simulation, then the ECO's unit benches and `--only design,bench,coverage,mutants` in
its patched copy (`make eco-test`, which ends open on the ECO's listed mutants), and
closes with a count of passed and failed steps. `bash .ci/run` in a fresh clone of
commit c450926 with an empty `HOME` passed 15 of 15 steps in 31 min 21 s; the commits
after it change only documents, run records and the pending list's ECO hold row.

Other targets: `make synth`, `make size-report`, which counts logic cells and flops
by unit from a second synthesis with the units' borders kept (`build/size/units.rpt`),
`make floorplan`, `make place` (with its reports and
picture in `build/place/`), `make cts`, `make route`, `make finish` (routed DEF, netlist,
GDS and picture in `build/route/`), `make check-floorplan`, `make scan-sim`,
`make reset-x`, `make shift-proof`, which holds every pin under a shift-mode false or
multicycle path to the D pin of a scan flop with SE at 1 (`PROOF_LAYOUT`),
`make picture`, `make routed-reports`, which times the lanes, core_clk and the worst
path of each path group at SS and FF on the routed database (`REPORT_ODB`) and reports
utilization, SLVT share, wire length by layer and the IR drop with feeds at a 50 um
bump pitch, `make handoff`,
which writes and checks the views for the top in `build/handoff/`, `make
handoff-update`, which copies them into `handoff/` (see *Eure-MMT integration notes*),
`make eco-src`, `make eco-test`, `make eco-layout`, `make eco-signoff` and `make
eco-handoff-update` for the functional ECO (its copy and build in `build/eco/`),
and `make signoff`, which rebuilds the block to GDS and runs the project's own checks,
the hand-off views and the sign-off command on it (`SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`). `build/` may be a
link to a folder outside the checkout. Each stage reruns only when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the memory models |
| `tb/` | top-level testbench (`tb/eure_tb.sv`, `tb/run_bench.sh` with the cell models of `tb/cell_models.sv`) and unit benches (`tb/unit/`) |
| `model/` | Python reference model and its tests |
| `tests/` | case generator and the generated cases (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings, floorplan, pins, grid, scan and check scripts |
| `eco/` | the functional ECO: its patch, make rules, the frozen pins' generator and its hand-off views |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `handoff/` | abstract, timing views, constraints and lane pins for the top, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
