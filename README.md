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

![Placed block, run place-03](doc/placement.png)

*Detailed placement of run place-03 (commit bf4b1e7): road memories in facing pairs
along the north and south edges, constant memories at the east end, lanes on the west
edge in lane order, candidates east, ring, timing, resets and scan south.*

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow reach
detailed placement; clock trees, routing, GDS and the full sign-off run have not been
done yet. Every open item stands in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | bench workload, commit bf4b1e7 |
| hits lost (`bench_hits_lost`) | 0 | 0 | bench workload, commit bf4b1e7 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 | 22 | bench latency, commit bf4b1e7 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 0.828 (open) | bench burst, commit bf4b1e7 |
| loaded latency (`bench_loaded_latency_cycles`) | recorded | 33 | bench workload, commit bf4b1e7 |
| synthesized logic cells | about 52,000 (ceiling 104,000) | 90,170 (open) | place-03 |
| queue depth | 4 to 16 | 4 | place-03 |
| placed WNS at SS, func | about -47 ps at this stage | -80.2 ps (open) | place-03 |
| placed TNS at SS, func | | -21,346 ps | place-03 |
| core | 1.4:1 at 56% | 217.7 x 155.5 um, 56.3% | place-03 |
| placed utilization | | 64% | place-03 |
| SLVT share of instances | at most 32% | 11.95% (synthesis) | place-03 |
| scan chains | 16, none across a domain | 16 (11 core_clk, 4 lane, 1 ring) | place-03 |
| equivalence, placed netlist against RTL | proved | proved (46 s) | equiv-03 |

Closed so far: the specification and review table, the reference model and the
testbench, the full RTL, constraints for both modes, the floorplan, grid, scan and
placement scripts, and the CI checks. Open: the burst rate and one adjacent-road case of
the admission run, the cell count (1.7 times the plan's estimate, mainly the queues'
8-way write multiplexers and the banks' pipeline registers), placed timing, and every
step from the clock tree on. The run records in [runs/](runs/) give the paths and
causes.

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
the flow through detailed placement with its checks (a constraint that matches nothing,
an unconstrained endpoint, an illegal macro, an unconnected supply), the equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed layout and the
floorplan and scan check, and closes with a count of passed and failed steps.

Other targets: `make synth`, `make floorplan`, `make place` (with its reports and
picture in `build/place/`), `make check-floorplan`, `make picture`. `build/` may be a
link to a folder outside the checkout. Each stage reruns only when the content of its
inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the memory models |
| `tb/` | top-level testbench (`tb/eure_tb.sv`, `tb/run_bench.sh`) and unit benches (`tb/unit/`) |
| `model/` | Python reference model and its tests |
| `tests/` | case generator and the generated cases (`tests/cases/`) |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | flow settings, floorplan, pins, grid, scan and check scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
