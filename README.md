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

![Routed block, run signoff-04](doc/layout.png)

*Routed layout of the frozen RTL (commit b717516, run signoff-04), signal wires on
M2 to M7 with the supply mesh hidden: road memories in facing pairs along the north and
south edges, constant memories at the east end, lanes on the west edge in lane order,
candidates east, ring, timing, resets and scan south. The detailed placement of the
same build is in [doc/placement.png](doc/placement.png).*

## Status

The design is **not signed off**. The RTL is frozen at commit b717516 (see
*Eure-MMT specification*, section RTL freeze), and the block is routed, filled and
streamed to GDS with an ECO for the last violations. The full sign-off run on that
layout, signoff-04, passed 26 checks and ended SIGNOFF FAIL only on two pending rows
under which nothing failed any more (`gatesim` and `record`, removed since). The one
check that stays open is `mutants`: the benches catch 23 of 30 mutants over all
modules, against 26 needed (signoff-05f, which repeated the function checks on the
final testbench, since the testbench changed while signoff-04 ran).
Every open item stands in [signoff/pending](signoff/pending), with its figure and run.

The design is one flat level, so there is no hierarchy to time flat: sign-off's
timing of the level is the whole timing.

| target | limit | measured | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | FAIL on two stale pending rows (removed since), mutants open, 26 checks pass | signoff-04 |
| setup slack, func, SS / TT / FF | at least 0 | +40.1 / +83.4 / +107.2 ps | ir-01 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +30.3 / +20.3 / +11.8 ps | ir-01 |
| setup and hold slack, shift, worst corner | at least 0, and 10 ps of hold at FF | +373.8 ps (SS), +11.8 ps (FF) | ir-01 |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | signoff-04 |
| hits lost (`bench_hits_lost`) | 0 | 0 | signoff-04 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 21 | signoff-04 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | signoff-04 |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 29 | signoff-04 |
| testbench runs | all pass | 9 of 11; the two stalled-bank draws fail (open) | draws-01 |
| coverage, lines and branches | at least 90% | 99.5% and 98.3%; not measured while the stalled-bank runs fail (draws-01) | signoff-05f |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 23 of 30 (open), 17 of 20; not measured while the stalled-bank runs fail (draws-01) | signoff-05f |
| gate-level runs, synthesized and routed netlists | all pass | all pass | signoff-05f |
| equivalence, routed netlist against RTL | proved | proved | signoff-04 |
| synthesized logic cells | planned 96,681 by unit (ceiling 104,000) | 96,681 | signoff-04, size-01 |
| core and die | 1.4:1 at 56% | core 224.964 x 159.84 um (56.0%), die 229.284 x 164.16 um | synthesis of bffd49c |
| routed utilization | | 63.3%, 109,408 placed cells | signoff-04 |
| SLVT share of logic cells | at most 32% | 10.4% | reports-04 |
| signal layers | M1 to M7 | M2 to M7, nothing above | signoff-04, reports-04 |
| router violations, DRC, LVS, antennas | none | 0 router violations; no judged DRC marker in 79 of 391 windows (61,120 markers in 13 rules that stock blocks break too); LVS clean; antennas not applicable (the kit has no rules) | signoff-04 |
| IR drop at the block pins | at most 2% | 1.32% (9.3 mV) on VDD, 1.17% on VSS | ir-01 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% | 2.80% on VDD, 2.94% on VSS (open); 0.97% and 1.03% with the memories at the specification's estimate alone | ir-01 |
| core_clk skew over all sinks | at most 80 ps | 68.2 ps at SS, 47.3 ps at FF | reports-04 |
| core_clk insertion | at most 350 ps | 309.3 ps at SS, 187.3 ps at FF | reports-04 |
| memory clock lead on the registers | about 50 ps | 54.5 to 61.3 ps at SS | reports-04 |
| lane insertion at the capture flops | at most 150 ps | 50.1 to 50.9 ps at SS, 27.9 to 28.4 ps at FF | reports-04 |
| lane data-minus-clock spread | at most 50 ps | 8.6 to 12.5 ps at SS, 4.2 to 6.5 ps at FF | reports-04 |
| lane margin against the pin window | at least 0 | setup 222.4 ps, hold 236.8 ps (SS, worst lane) | reports-04 |
| lane clock pin slew | at most 60 ps | 33.1 to 36.0 ps at SS | reports-04 |
| scan chains | 16, none across a domain | 16 (11 of 1,500 or 1,501 flops in core_clk, 4 of 425, 1 of 357) | reports-04 |
| scan shift through every chain, routed netlist | passes | passes (96,576 bits) | reports-04 |
| no unknown control output after reset | passes | passes, RTL and routed netlist | reports-04 |
| shift-mode hold exceptions proved | every pin | 1,559 D pins with SE at 1 | reports-04 |
| hand-off views | every view written and checked | 11 views pass; `cand_*` clock-to-output 439.1 ps at SS, 245.6 ps at FF | handoff-04 |
| power on the workload (estimate) | recorded | 106.0 mW, of which the memories 69.5 mW | signoff-04 |

Closed: the specification and review tables, the reference model and testbench,
the frozen RTL, constraints for both modes with every
exception reasoned and the shift-mode ones proved, the floorplan, grid, scan, clock
trees, routing, ECO, fill and GDS, the project's own checks on the routed layout,
and the hand-off views. Open: the mutants check (survivors in the window test,
watermark, settle flag, scrubber timer, collector order, a memory clock gate's test
pin and the bank-clear reduction), the IR drop that a 50 um bump pitch would give,
the scrubber's reliance on candidate stalls under 22 cycles, and the known weakness
of a single held register per bank (a candidate of a stalled bank can leave before a
stronger one of its road), which the runs `wrap_stalled_bank` and `admit_stalled_bank`
show. The memories have typical views only, so every timing,
power and IR figure that rests on them is an estimate. The run records in
[runs/](runs/) give the failing paths, causes and fixes; the figures above come from
the runs named, on commit b717516 unless the run record says otherwise. Runs hold-01
and ir-01 judged the layouts of the new hold margins and supply grid with part of
sign-off only (timing, and for ir-01 also grid, routing, power, IR and DRC), so the
verdict row still stands for signoff-04.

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
simulation, and closes with a count of passed and failed steps.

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
which writes and checks the views for the top in `build/handoff/` and refreshes the
committed ones in `handoff/` (see *Eure-MMT integration notes*), and `make signoff`, which rebuilds the block to GDS and runs the
project's own checks and the sign-off command on it. `build/` may be a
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
