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

*Routed layout of commit 38a2a22 (run signoff-08), signal wires on M2 to M7 with the
supply mesh hidden: road memories in facing pairs along the north and south edges,
constant memories at the east end, lanes on the west edge in lane order, candidates
east, ring, timing, resets and scan south. The detailed placement of the same build is
in [doc/placement.png](doc/placement.png).*

## Status

The block is **signed off**: the closure run signoff-08 rebuilt commit 38a2a22 from a
clean checkout with an empty build folder (`make signoff`, RTL, testbench and layout of
one commit) and ended **SIGNOFF PASS** with 28 checks passed. `lock`, `frozen`,
`antenna`, `levels`, `faults` and `record` had nothing to judge there (no locked copy
beside the clean checkout, nothing frozen, no antenna rules in the kit, no hardened
level, no planted fault, and `--record` renewed the figures). The same configuration
passes `--only lock` in a checkout beside the locked limits. Both modes time clean at
SS, TT and FF with at least 10 ps of hold at FF. The mutants check passes with 26 of 30
over all modules and 18 of 20 in control logic. The release check
(`signoff run --release`) was not run on this build.

The project's own scripts pass on that database (scan shift, reset check, shift proof,
lanes, core_clk, layers, SLVT share and the hand-off views) except the bump estimate
below. These own items stay open, each with its figure and cause in
[signoff/pending](signoff/pending):

* `cells_ceiling`: sign-off counts 106,356 logic cells (signoff-08), above the locked
  ceiling of 104,000, twice the first estimate of 52,000. Three reviewed arbitration
  changes after the RTL freeze added the cells (a second candidate register per bank,
  the compare of waiting candidates and the admission hold's stamp after the
  candidate's). New synthesis settings brought the count to 103,879 before the last of
  them (run size-04); that change adds a 16-bit OR and a gate per bank, yet about 2,500
  cells in synthesis, and the cause is not traced (run size-05). Sign-off's own size
  check allows 1.5 times and passes.
* `start_utilization`: for the same reason, cells and macros take 59.6% of the frozen
  core in the floorplan check, against 56% (window 54 to 58%).
* `ir_bump_estimate`: with feeds at a 50 um bump pitch the drop estimate is 2.84% on
  VDD and 3.05% on VSS when the memories' Liberty energy is counted as well (1.35% and
  1.36% at the specification's memory power alone). The drop at the block pins, which
  sign-off judges, is 1.33% and 1.17%.
* `scrub_stall_bound`: nothing in the design bounds a bank's stall, on which the
  scrubber's wrap margin rests. The longest stall measured is 16 cycles against a
  margin of 22 (run scrub-01), and a deadline assertion checks every visit in every run.
* Known weaknesses, written in the specification: a bank that fires three roads within
  the straggler wait, or entries frozen behind a stalled bank's waiting candidate, can
  still let a weaker candidate leave first; with a candidate in the next register, a
  rival one stamp newer behind an admission backlog is not waited for; a candidate held
  by the next crossing's backed-up planes can meet a candidate of that crossing, which
  the reference model keeps apart (derived by review, no case written); a plane more
  than one lane period late is outside the straggler wait; and traffic concentrated on
  a few banks for several crossings overflows the hit FIFOs (run scrub-01).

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
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | signoff-08 |
| setup slack, func, SS / TT / FF | at least 0 | +15.0 / +59.5 / +82.3 ps | signoff-08 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +29.1 / +19.2 / +12.6 ps | signoff-08 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +390.3 ps (SS), hold +11.9 ps (FF) | signoff-08 |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | signoff-08 |
| hits lost (`bench_hits_lost`) | 0 | 0 | signoff-08 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 21 | signoff-08 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | signoff-08 |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 29 | signoff-08 |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | signoff-08 |
| coverage, lines and branches | at least 90% | 99.7% and 98.5% | signoff-08 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-08 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | signoff-08 |
| equivalence and RTL match of the routed netlist | proved | proved; 9 of 62,204 RTL compare points rest on random cycles | signoff-08 |
| synthesized logic cells | locked ceiling 104,000 | 106,356 (open against the ceiling; sign-off's size check passes) | signoff-08, size-05 |
| core and die | 1.4:1 at 56% (outline frozen) | core 224.964 x 159.84 um, die 229.284 x 164.16 um; cells and macros 59.6% of the core (open) | signoff-08, size-05 |
| routed utilization | | 67.5%, 121,161 placed cells | signoff-08 |
| SLVT share of logic cells | at most 32% | 16.2% | signoff-08 (routed reports) |
| signal layers | M1 to M7 | M2 to M7, nothing above | signoff-08 |
| router violations, DRC, LVS, antennas | none | 0 router violations; no judged DRC marker in 79 of 391 windows (82,102 markers in 17 rules that stock blocks break too); LVS clean; antennas not applicable (the kit has no rules) | signoff-08 |
| IR drop at the block pins | at most 2% (block share) | 1.33% (9.3 mV) on VDD, 1.17% on VSS; the top keeps 0.67% and 0.83% | signoff-08 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% | 2.84% on VDD, 3.05% on VSS (open); 1.35% and 1.36% with the memories at the specification's estimate alone | signoff-08 (routed reports) |
| core_clk skew over all sinks | at most 80 ps | 67.4 ps at SS, 46.0 ps at FF | signoff-08 (routed reports) |
| core_clk insertion | at most 350 ps | 286.8 ps at SS, 172.3 ps at FF | signoff-08 (routed reports) |
| memory clock lead on the registers | about 50 ps | 51.7 to 61.2 ps at SS | signoff-08 (routed reports) |
| lane insertion at the capture flops | at most 150 ps | 50.0 to 50.4 ps at SS, 27.9 to 28.2 ps at FF | signoff-08 (routed reports) |
| lane data-minus-clock spread | at most 50 ps | 9.4 to 12.0 ps at SS, 5.6 to 7.1 ps at FF | signoff-08 (routed reports) |
| lane margin against the pin window | at least 0 | setup 223.4 ps, hold 234.7 ps (SS, worst lane) | signoff-08 (routed reports) |
| lane clock pin slew | at most 60 ps | 34.2 to 35.1 ps at SS | signoff-08 (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (103,424 bits through 16 chains) | signoff-08 |
| no unknown control output after reset | passes | passes, RTL and routed netlist | signoff-08 |
| shift-mode hold exceptions proved | every pin | 1,580 D pins with SE at 1 | signoff-08 |
| hand-off views | every view written and checked | 12 views written, every output's arc within tolerance; `cand_*` clock-to-output 415.8 ps at SS, 236.2 ps at FF | signoff-08 |
| power on the workload (estimate) | recorded | 108.8 mW, of which the memories 69.5 mW | signoff-08 |

## Hand-off

The signed-off block is commit 38a2a22: its RTL, testbench, constraints, flow and
committed hand-off views are the ones that signoff-08 rebuilt and judged. Later commits
change only documents and run records. The release check (`signoff run --release`) has
not been run on it, so it carries no release tag. Release 1.0 (tag `v1.0`, commit
9aa0497) went out before sign-off and is superseded. The hand-off set for the top is:

* committed in [handoff/](handoff/): the abstract (`eure_mmt.lef`), the timing views at
  SS, TT and FF (`eure_mmt_ss.lib`, `eure_mmt_tt.lib`, `eure_mmt_ff.lib`, each written
  in a session with one corner loaded and from constraints without a driving cell),
  the constraints of each mode as the top reads them (`eure_mmt_func.sdc`,
  `eure_mmt_shift.sdc`) and the lane pin order (`eure_mmt_lane_pins.csv`). Sign-off
  holds each to the one rebuilt from the layout (check `rebuilt`, 7 of 7 in signoff-08).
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
simulation, and closes with a count of passed and failed steps. `bash .ci/run` in a
fresh clone of commit 467f936 with an empty `HOME` passed 14 of 14 steps in 20 min
6 s; the commits after it change only documents and run records.

Other targets: `make synth`, `make size-report`, which counts logic cells and flops
by unit from a second synthesis with the units' borders kept (`build/size/units.rpt`),
`make floorplan`, `make place` (with its reports and
picture in `build/place/`), `make cts`, `make route`, `make finish` (routed DEF, netlist,
GDS and picture in `build/route/`), `make check-floorplan`, `make scan-sim`,
`make reset-x`, `make shift-proof`, which holds every pin under a shift-mode false or
multicycle path to the D pin of a scan flop with SE at 1 (`PROOF_LAYOUT`),
`make picture`, `make routed-reports`, which times the lanes and
core_clk on the routed database (`REPORT_ODB`) and reports utilization, SLVT share,
wire length by layer and the IR drop with feeds at a 50 um bump pitch, `make handoff`,
which writes and checks the views for the top in `build/handoff/`, `make
handoff-update`, which copies them into `handoff/` (see *Eure-MMT integration notes*),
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `handoff/` | abstract, timing views, constraints and lane pins for the top, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
