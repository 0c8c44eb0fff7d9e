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

![Placed block, run place-10](doc/placement.png)

*Detailed placement of run place-10 (commit eec9f73): road memories in facing pairs
along the north and south edges, constant memories at the east end, lanes on the west
edge in lane order, candidates east, ring, timing, resets and scan south.*

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow reach
detailed placement and clock trees, with setup and hold met at both corners on placement
estimates after the tree's repair. Routing, GDS and the full sign-off run have not been done
yet. Every open item stands in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | bench workload, commit d64fb1d |
| hits lost (`bench_hits_lost`) | 0 | 0 | bench workload, commit d64fb1d |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 21 | bench latency, commit d64fb1d |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | bench burst, commit d64fb1d |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 29 | bench workload, commit d64fb1d |
| testbench runs | all pass | 9 of 9 | bench, commit cfec3c2 |
| synthesized logic cells | about 52,000 (ceiling 104,000) | 94,451 (open) | place-09 |
| queue depth | 4 to 16 | 4 | place-03 |
| placed WNS at SS, func, ideal clocks | about -47 ps at this stage | -4.2 ps | place-10 |
| WNS after the clock tree, setup and hold | | +10.5 ps and +5.4 ps | cts-03 |
| placed TNS at SS, func | | -4.2 ps | place-10 |
| core | 1.4:1 at 56% | 220.8 x 157.7 um, 56.7% | place-09 |
| placed utilization | | 63% | place-10 |
| routed utilization | | 64.4% | reports-01 |
| SLVT share of instances | at most 32% | 5.8% of the logic cells | reports-01 |
| scan chains | 16, none across a domain | 16 (11 of 1,521 or 1,522 flops in core_clk, 4 of 425, 1 of 357) | place-10 |
| scan shift through every chain | passes | passes (93,696 bits) | scan-01 |
| no unknown control output after reset | passes | passes, RTL and placed netlist | reset-x-01, reset-x-02 |
| equivalence, placed netlist against RTL | proved | proved | equiv-03, and every CI run |
| core_clk skew over all sinks | at most 80 ps | 36.7 ps at SS, 31.7 ps at FF | reports-01 |
| core_clk insertion | at most 350 ps | 278.9 ps at SS, 178.5 ps at FF | reports-01 |
| lane insertion at the capture flops | at most 150 ps | 46.3 to 46.8 ps at SS, 26.4 to 26.7 ps at FF | reports-01 |
| lane data-minus-clock spread | at most 50 ps | 8.4 to 11.4 ps at SS, 3.7 to 4.3 ps at FF | reports-01 |
| lane margin against the pin window | at least 0 | setup 216.8 ps, hold 245.0 ps (SS, worst lane) | reports-01 |
| lane clock pin slew | at most 60 ps | 32.5 to 33.0 ps at SS | reports-01 |
| memory clock lead on the registers | about 50 ps | 18.2 to 26.6 ps at SS (open) | reports-01 |
| global route overflow | none before detailed routing | 35 gcell edges over the adjusted capacity, all with free tracks; setup +7.5 ps | grt-01 |
| IR drop with feeds at a 50 um bump pitch (estimate) | under 2% per rail | 7.80% on VDD, 6.37% on VSS (open) | reports-01 |
| hand-off views | every view written and checked | 11 views pass; `cand_*` clock-to-output 430.0 ps at SS, 240.3 ps at FF | handoff-01 |

Closed so far: the specification and review table, the reference model and the
testbench, the full RTL, constraints for both modes, the floorplan, grid, scan, placement
and clock tree scripts, the scan shift and reset checks, and the CI checks. Open: the
cell count (1.8 times the plan's estimate, mainly the queues' 8-way write
multiplexers and the banks' pipeline registers), the scrubber's
reliance on short candidate stalls, the memory clock lead, and every step after the clock
tree. The clock figures come from the first routed database with extracted
parasitics. The macros have typical
views only, so every figure that rests on them is an estimate. The run records in [runs/](runs/) give the paths and causes.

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

It runs the model's tests, the unit benches, `signoff run --only lock,design,bench,mutants`,
the four-state reset check, the flow through detailed placement with its checks (a
constraint that matches nothing, an unconstrained endpoint, an illegal macro, an
unconnected supply), the proof of the shift-mode hold exceptions on the placed layout,
the equivalence of the placed netlist with the RTL, `signoff run
--early` on the placed layout, the floorplan and scan check and the scan shift
simulation, and closes with a count of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (with its reports and
picture in `build/place/`), `make cts`, `make route`, `make finish` (routed DEF, netlist,
GDS and picture in `build/route/`), `make check-floorplan`, `make scan-sim`,
`make reset-x`, `make shift-proof`, which holds every pin under a shift-mode false or
multicycle path to the D pin of a scan flop with SE at 1 (`PROOF_LAYOUT`),
`make picture`, `make routed-reports`, which times the lanes and
core_clk on the routed database (`REPORT_ODB`) and reports utilization, SLVT share,
wire length by layer and the IR drop with feeds at a 50 um bump pitch, `make handoff`,
which writes and checks the views for the top in `build/handoff/` (see *Eure-MMT
integration notes*), and `make signoff`, which rebuilds the block to GDS and runs the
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
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
