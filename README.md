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

![Routed block, run signoff-07](doc/layout.png)

*Routed layout of commit 9aa0497 (run signoff-07), signal wires on M2 to M7 with the
supply mesh hidden: road memories in facing pairs along the north and south edges,
constant memories at the east end, lanes on the west edge in lane order, candidates
east, ring, timing, resets and scan south. The detailed placement of the same build is
in [doc/placement.png](doc/placement.png).*

## Status

The design is **not signed off**. The closure run signoff-07 rebuilt commit 9aa0497
from a clean checkout with an empty build folder (`make signoff`, RTL, testbench and
layout of one commit) and ended SIGNOFF OPEN: 27 checks passed, `mutants` is open,
and `lock`, `frozen`, `antenna`, `levels`, `faults` and `record` had nothing to judge
there (no locked copy beside the clean checkout, nothing frozen, no antenna rules in
the kit, no hardened block, no planted fault, and `--record` renewed the figures). The
same configuration passes `--only lock` in a checkout beside the locked limits. Both
modes time clean at SS, TT and FF with at least 10 ps of hold at FF, and every layout, timing, logic and function check passes
but `mutants`, which stays open at 24 of 30 against 26. The project's own scripts pass
on that database (scan shift, reset check, shift proof, lanes, core_clk, layers and
SLVT share) except the two listed below. The release check (`signoff run --release`,
run release-01) ended SIGNOFF FAIL on the same check, since nothing may be open at
a release: 28 checks passed and `mutants` failed.

Open, each with its figure and cause in [signoff/pending](signoff/pending):

* `mutants`: 24 of 30 caught over all modules (18 of 20 in control logic). Four of the
  survivors change no output or only the free order across collector groups, or sit
  in a window bound that no input reaches; see runs mutants-02 and mutants-04.
* `scrub_stall_bound`: nothing in the design bounds a bank's stall, on which the
  scrubber's wrap margin rests. The longest stall measured is 16 cycles against a
  margin of 22 (run scrub-01, with the next candidate register), and a deadline
  assertion checks every visit in every run.
* `start_utilization` and `cells_ceiling`: the two arbitration changes after the RTL
  freeze (a second candidate register per bank and the compare of waiting
  candidates, both after failing testbench runs and independent reviews) bring the
  synthesized size to 106,960 logic cells (sign-off's count), above the locked ceiling
  of 104,000, and the cells and macros to 59.9% of the frozen core, against 56%.
* `ir_bump_estimate`: with feeds at a 50 um bump pitch the drop estimate is 2.77% on
  VDD and 2.88% on VSS when the memories' Liberty energy is counted as well (1.12% and
  1.19% at the specification's memory power alone).
* `handoff_model`: one arc of the timing views (`cand_data[53]` at SS and TT) differs
  from the block's own timing by 2.1%, against the hand-off check's 2%.
* Known weaknesses, written in the specification: a bank that fires three roads
  within the straggler wait, or entries frozen behind a stalled bank's waiting
  candidate, can still let a weaker candidate leave first; and traffic concentrated
  on a few banks for several crossings overflows the hit FIFOs (hits lost in 32 of
  40 draws of a chain case at about 2.3 hits a cycle, run scrub-01).

Closed: the specification, the reviews of the plan and of every change after the RTL
freeze with their tests, the reference model and the testbench with all 12 runs
passing (the stalled-bank draws included), coverage, gate-level runs, equivalence,
crossings, constraints for both modes with every exception reasoned and the shift-mode
ones proved, the floorplan, grid, scan, clock trees, routing, ECO, fill and GDS, timing
in both modes with the hold margin for integration, DRC and LVS as sign-off judges
them, the IR drop at the block pins, and the hand-off set.

The memories have typical views only, so every timing, power and IR figure that rests
on them is an estimate. The design is one flat level, so sign-off's timing of the level
is the whole timing.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, mutants open | signoff-07 |
| setup slack, func, SS / TT / FF | at least 0 | +50.4 / +94.7 / +115.8 ps | signoff-07 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +31.8 / +19.6 / +12.3 ps | signoff-07 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +353.9 ps (SS), hold +12.3 ps (FF) | signoff-07 |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | signoff-07 |
| hits lost (`bench_hits_lost`) | 0 | 0 | signoff-07 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 21 | signoff-07 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | signoff-07 |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 29 | signoff-07 |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | signoff-07 |
| coverage, lines and branches | at least 90% | 99.7% and 98.5% | signoff-07 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 24 of 30 (open), 18 of 20 | signoff-07, mutants-04 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | signoff-07 |
| equivalence and RTL match of the routed netlist | proved | proved | signoff-07 |
| synthesized logic cells | planned 106,960 by unit; locked ceiling 104,000 | 106,960 (open against the ceiling; 106,980 in the flow's own count) | signoff-07, size-03 |
| core and die | 1.4:1 at 56% (outline frozen) | core 224.964 x 159.84 um, die 229.284 x 164.16 um; cells and macros 59.9% of the core (open) | signoff-07 |
| routed utilization | | 67.4%, 120,608 placed cells | signoff-07 |
| SLVT share of logic cells | at most 32% | 12.5% | signoff-07 (routed reports) |
| signal layers | M1 to M7 | M2 to M7, nothing above | signoff-07 |
| router violations, DRC, LVS, antennas | none | 0 router violations; no judged DRC marker in 79 of 391 windows (81,519 markers in 16 rules that stock blocks break too); LVS clean; antennas not applicable (the kit has no rules) | signoff-07 |
| IR drop at the block pins | at most 2% (block share) | 1.33% (9.3 mV) on VDD, 1.17% on VSS; the top keeps 0.67% and 0.83% | signoff-07 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% | 2.77% on VDD, 2.88% on VSS (open); 1.12% and 1.19% with the memories at the specification's estimate alone | signoff-07 (routed reports) |
| core_clk skew over all sinks | at most 80 ps | 71.5 ps at SS, 47.6 ps at FF | signoff-07 (routed reports) |
| core_clk insertion | at most 350 ps | 324.4 ps at SS, 193.7 ps at FF | signoff-07 (routed reports) |
| memory clock lead on the registers | about 50 ps | 53.8 to 63.1 ps at SS | signoff-07 (routed reports) |
| lane insertion at the capture flops | at most 150 ps | 49.7 to 50.9 ps at SS, 27.9 to 28.4 ps at FF | signoff-07 (routed reports) |
| lane data-minus-clock spread | at most 50 ps | 12.6 to 17.3 ps at SS, 5.6 to 8.4 ps at FF | signoff-07 (routed reports) |
| lane margin against the pin window | at least 0 | setup 205.8 ps, hold 243.0 ps (SS, worst lane) | signoff-07 (routed reports) |
| lane clock pin slew | at most 60 ps | 32.2 to 35.3 ps at SS | signoff-07 (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (104,192 bits through 16 chains) | signoff-07 |
| no unknown control output after reset | passes | passes, RTL and routed netlist | signoff-07 |
| shift-mode hold exceptions proved | every pin | 1,592 D pins with SE at 1 | signoff-07 |
| hand-off views | every view written and checked | 12 views written; one arc outside the check's tolerance (open); `cand_*` clock-to-output 499.9 ps at SS, 276.2 ps at FF | signoff-07 |
| power on the workload (estimate) | recorded | 108.7 mW, of which the memories 69.5 mW | signoff-07 |

## Release 1.0

Release 1.0 is commit 9aa0497: its RTL, testbench, constraints, flow and committed
hand-off views are the ones that signoff-07 rebuilt and judged. Later commits change
only documents and run records, and the tag `v1.0` marks the one that carries these
release notes. The hand-off set for the top is:

* committed in [handoff/](handoff/): the abstract (`eure_mmt.lef`), the timing views at
  SS, TT and FF (`eure_mmt_ss.lib`, `eure_mmt_tt.lib`, `eure_mmt_ff.lib`, each written
  in a session with one corner loaded and from constraints without a driving cell),
  the constraints of each mode as the top reads them (`eure_mmt_func.sdc`,
  `eure_mmt_shift.sdc`) and the lane pin order (`eure_mmt_lane_pins.csv`). Sign-off
  holds each to the one rebuilt from the layout (check `rebuilt`, 7 of 7 in signoff-07).
* built by `make handoff` from the routed database and never committed: the GDS, the
  netlist and the SPEF of each corner.
* the integration notes, *Eure-MMT integration notes*
  ([doc/integration.rst](doc/integration.rst)), with port timing, clock insertion,
  hold margin, supply and IR split, scan, resets, power and every open item.

The block is handed over **not signed off**, for the reasons listed under Status.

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
fresh clone of commit a8ffcd7 with an empty `HOME` passed 14 of 14 steps in 18 min 39 s;
the commits after it change only this file and the specification's text.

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
