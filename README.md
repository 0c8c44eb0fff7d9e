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

![Routed block of release 1.5, run signoff-12](doc/layout.png)

*Routed layout of release 1.5 (the layout of runs signoff-12 and release-06), signal
wires on M2 to M7 with the supply mesh hidden: road memories in facing pairs along the
north and south edges, constant memories at the east end, lanes on the west edge in lane
order, candidates east, ring, timing, resets and scan south. The detailed placement of
the same build is in [doc/placement.png](doc/placement.png).*

## Status

The block is **signed off and released as release 1.5**, commit **61142b5**. Its
release check, run release-06 ([runs/release-06.rst](runs/release-06.rst)), rebuilt it
from a clean checkout of that commit beside the locked limits with an empty build folder
(`make signoff SIGNOFF_ARGS=--release`) and ended **SIGNOFF PASS under the release bars,
31 checks passed**, with `lock`, `rebuilt`, `frozen` and `record` among them; its netlist
and routed DEF are byte for byte those of run signoff-12
([runs/signoff-12.rst](runs/signoff-12.rst)), which renewed the record. Release 1.5 is
release 1.4 with six functional fixes, laid out once on the frozen floorplan. It misses
the locked ceiling of 104,000 logic cells, which is the project's own pending row and no
sign-off check (below).

The six fixes, each with the test that failed on release 1.4's RTL and passes now:

| fix | test that failed before | figure after |
|---|---|---|
| The ring node frames a packet that follows a request at once, so a request acts on its own bytes 4 to 11. | `front_ring_tb` (ring unit bench) | echo and register as written |
| A packet whose first byte comes at the first or second ring_clk edge after a ring reset is dropped whole, without a response. | `front_ring_tb` | nothing on `ring_out` |
| The crossing counts (`ref6`, the `tim_bcr` count and `age_ref`) take no strobe before the core is ready. | `front_ring_tb` | `ref6` equals `age_ref` |
| The held ring response stays still from its acknowledge toggle until the ring node has taken it, through a core reset too. | `front_ring_tb` | status 0x00 with the data read, or 0x01 with zero data |
| The full lane rate holds under a sustained stream of eight-plane tracks at queue depth 4: the scrubber leaves every issue slot to updates for 16 cycles after a strobe, and the admission hold is waived while the bank's next register is full. | extra runs `track_stream_*` (3 of 8 and 6 of 8 lost hits, run [stream-01](runs/stream-01.rst)); unit cases `hold_next`, `visit_delay` | 16 of 16 runs lose no hit (run [stream-02](runs/stream-02.rst)) |
| The admission hold applies only through planes with a pending hit for the candidate's bank or a bank beside it, so a backlog on one bank no longer holds unrelated tracks. | extra runs `unrelated_latency_w1` to `w4` (60 to 86 cycles); unit case `hold_far` | 22 cycles, within the 24-cycle bound |

What these cost or leave open in release 1.5:

* **Missed, open:** the locked ceiling of 104,000 logic cells. Sign-off counts 109,084
  (109,345 synthesized cells) on release 1.5's layout (pending row `cells_ceiling`).
* **Wrong data in release 1.5:** while a bank's next register is full, its held
  candidate does not wait for backed-up planes, so road R can leave at strength 5 and
  then at strength 8, or beside a stronger rival (extra runs `hold_next_full_a/b_*`,
  16 of 16 fail on release 1.5's RTL, run [queue-01](runs/queue-01.rst)).
* A ring request sent after a ring reset while the core still runs an access started
  before it is answered with that access's status and data in release 1.5 (*Eure-MMT
  interface*, Ring reset alone).
* The scrubber's last visit of a strobe is read by cycle 42 after it, against the
  strobe after next at cycle 52 or later; no test reads one later than cycle 36.
* core_clk insertion rose from 297.4 to 340.2 ps at SS (limit 350), and skew from 59.7
  to 72.0 ps (limit 80).

### Mainline after release 1.5 (trial layout only, not signed off)

The mainline RTL mends the first three of these. It is not signed off or released, and
release 1.5 stays the delivered block.

| change | test that failed before | figure after |
|---|---|---|
| An access cut by a ring reset ends with the acknowledge toggle and the held response as they were, so a request sent after the reset starts its own access and gets its own result. | `front_ring_tb`, case "access cut by a ring reset" (24 runs; the ID read was answered with the cut read's word) | the ID read gets the ID |
| Each plane has its own slot in each bank queue (`BANK_QUEUE_DEPTH` 8, 16 accepted); admission needs no reservation; entries of stored age 2 issue first; the admission hold applies with a full next register again (release 1.4's form); a plane counts as backed up from its first refusal, also when it waits on a stalled bank; the visit path starts visits only while the scrubber is urgent. | `hold_next_full_a/b_*` (16 of 16 fail); with the hold restored on the old queue, `mixed_stream_*` lost hits in 12 of 24 and the track streams in 7 of 16 | `hold_next_full` 16 of 16 pass at depth 8 and at depth 16; `mixed_stream` 24 of 24, track streams 16 of 16, no hit lost; 98,729 synthesized logic cells, under the ceiling (run [queue-01](runs/queue-01.rst)) |

A trial layout of the mainline RTL (`make finish routed-reports`, 8 threads, 6 min 20 s,
in a copy of the tree of commit bbd7d6c) routed with setup +98.3 ps at SS and hold
+16.8 ps at FF on the core_clk registers (worst of all path groups +50.9 ps setup at SS
and +13.3 ps hold at FF), 115,031 placed logic cells at 64.2% utilization, IR drop with
feeds at a 50 um pitch 1.00% on VDD and 1.10% on VSS, and core_clk skew 64.0 ps, but
core_clk insertion 360.3 ps at SS against the project's limit of 350 ps, so its clock
report fails. It was not signed off (run [queue-01](runs/queue-01.rst)). The dense draws `mixed_stream_dense_*`, with a track in
every lane cycle that can carry one, still lose hits in 2 of 6 (6 and 9 hits). The
design review lists the weaknesses of the change (*Eure-MMT design review*, Review of
the queue slots per plane).

On the mainline the core unit bench passes 33 of 35 cases at depths 8 and 16.
`visit_merge_alone` and `visit_slot_alone` fail and stay listed in `tb/unit/core_misses`: with visits started
only while the scrubber is urgent, a visit alone in the merge stage or read slot 0 no
longer arises, so the gate-enable terms that they covered are no longer reached. The
mutants check on the mainline RTL catches 25 of 30 mutants over all modules, where 26
are needed, and 17 of 20 in control logic (CI's sign-off run of 0539f4a). The pending
row `eure_mmt:mutants:all` names the survivors; the core unit cases catch two of them.
The control survivors are 91 (an untested queue entry left out of bank 4's row-clear
flags), 94 (a visit-path visit during bank 14's clear) and 106 (the window wrap in bank
13's own-road match), and no unit case reaches them either.

Next: bring core_clk insertion under 350 ps, then sign-off of the mainline layout, the
release check and the hand-off views.

Open, with their causes in the specification: the other known weaknesses of the
arbitration. A bank that fires three roads within the straggler wait, or entries frozen
behind a stalled bank's waiting candidate, can still let a weaker candidate leave first;
a candidate held by the next crossing's backed-up planes can meet a candidate of that
crossing, which the reference model keeps apart (derived by review, no case written); a
plane more than one lane period late is outside the straggler wait; traffic
concentrated on a few banks for several crossings overflows the hit FIFOs (run
scrub-01); during a bank's visit tail its neighbours wait for the tail too, so stalls
along a chain grow (run scrub-02). The stall itself stays unbounded; the scrubber's wrap
margin does not rest on it. Three terms of the gate enables are redundant (the stall in
the candidates' enable, the reset in the test stage's and the write port's). The
mutants check's survivors are 9 (bank 15 in plane 1's spare-register bank set for
strips 0 to 7, reached by no locked run), 16 (a memory gate's test enable at 1, power
only), 20 and 22, and 107 in control logic (run signoff-12).

The block misses the required size of about 52,000 instances: sign-off counts 109,084
logic cells and the routed layout places 127,421 cells, about twice that figure
(*Eure-MMT specification*, Size).

The memories have typical views only, so every timing, power and IR figure that rests
on them is an estimate. The design is one flat level, so sign-off's timing of the level
is the whole timing. The figures below are release 1.5's from run signoff-12 (commit
ac8ccdf, the RTL of b9dee8e, the layout that release-06 rebuilt) unless named, beside
release 1.4's from run signoff-11.

| target | limit | release 1.4 (signoff-11) | release 1.5 (signoff-12) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks (release-05) | SIGNOFF PASS under the release bars, 31 checks (release-06; record run signoff-12, 29 checks) | release-06 |
| workload power (estimate) | at most 100 mW | 93.1 mW | 93.9 mW | signoff-12 |
| sequential cells and clock tree | at most 27.2 mW (a quarter below 36.3) | 11.5 + 9.5 = 21.0 mW | 12.1 + 9.7 = 21.8 mW | signoff-12 |
| instance count | about 52,000 (requirements) | 101,497 logic cells, 117,507 placed cells: missed | 109,084 logic cells, 127,421 placed cells: missed | signoff-12 |
| synthesized logic cells, sign-off's count | at most 104,000 (locked ceiling against growth) | 101,497 | 109,084: missed | signoff-12 |
| start utilization, cells and macros over the core | 56%, window 54 to 58% | 54.2% | 55.9% | signoff-12 build (floorplan) |
| setup slack, func, SS / TT / FF | at least 0 | +56.0 / +93.1 / +111.8 ps | +40.1 / +83.5 / +105.0 ps | signoff-12 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +32.0 / +21.1 / +12.4 ps | +31.8 / +19.8 / +11.6 ps | signoff-12 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +389.1 ps (SS), hold +12.4 ps (FF) | setup +335.3 ps (SS), hold +11.6 ps (FF) | signoff-12 |
| clock gate enables, setup SS and hold FF, both modes | at least 0, 10 ps of hold at FF | setup +115.9 ps, hold +93.2 ps | setup +118.7 ps, hold +93.6 ps | signoff-12 build (routed reports) |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | 3.2 | signoff-12 |
| hits lost (`bench_hits_lost`) | 0 | 0 | 0 | signoff-12 |
| hits lost under a sustained track stream (extra runs) | 0 | lost in 9 of 16 runs | 0 in 16 of 16 runs | stream-01, stream-02 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 (21 as in release 1.2) | 21 | 21 | signoff-12 |
| latency of tracks beside a flooded bank (extra runs) | at most 24 | 60 to 86 | 22 | stream-01, stream-02 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | 1.000 | signoff-12 |
| loaded latency (`bench_loaded_latency_cycles`) | at most 29 as in release 1.2 | 29 | 25 | signoff-12 |
| scrub visit read after its strobe | before the strobe after next (52 cycles or later) | at most 40 by derivation, asserted | at most 42 by derivation, asserted in every run | signoff-12 (assertion), stream-02 |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | 12 of 12 runs (20 of 20 items) | signoff-12 |
| unit benches | all pass | 30 of 30 core cases | 35 of 35 core cases, 3 of 3 front, 3 of 3 back | CI of b6ddf76 |
| coverage, lines and branches | at least 90% | 99.7% and 98.7% | 99.7% and 98.9% | signoff-12 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 19 of 20 | signoff-12 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | 24 of 24 | signoff-12 |
| equivalence and RTL match of the routed netlist | proved | proved; 10 of 63,884 RTL compare points rest on random cycles | proved; 11 of 65,084 RTL compare points rest on 64 random runs of 20,000 cycles (0 differences) | signoff-12 |
| routed utilization, placed cells | | 62.6%, 117,507 | 64.8%, 127,421 | signoff-12 |
| SLVT share of logic cells | at most 32% | 13.0% | 14.1% | signoff-12 build (routed reports) |
| router violations, DRC, LVS, antennas | none | 0; no judged DRC marker (86,694 stock markers); LVS clean | 0; no judged DRC marker (88,196 stock markers); LVS clean | signoff-12 |
| IR drop at the block pins | at most 2% (block share) | 1.32% on VDD, 1.17% on VSS | 1.32% on VDD, 1.17% on VSS | signoff-12 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% at the specification's memory power | 1.06% on VDD, 1.16% on VSS | 1.19% on VDD, 1.04% on VSS | signoff-12 build (routed reports) |
| core_clk skew over all sinks, gated ones included | at most 80 ps | 59.7 ps at SS | 72.0 ps at SS | signoff-12 build (routed reports) |
| core_clk insertion | at most 350 ps | 297.4 ps at SS | 340.2 ps at SS | signoff-12 build (routed reports) |
| lane margin against the pin window | at least 0 | setup 225.7 ps, hold 232.6 ps (SS, worst lane) | setup 226.5 ps, hold 233.1 ps (SS, worst lane) | signoff-12 build (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (106,688 bits through 16 chains) | passes (109,056 bits through 16 chains) | signoff-12 |
| no unknown control output after reset | passes | passes | passes (2,589 core and 237 ring samples known after reset) | signoff-12 (netlist), CI (RTL) |
| hand-off views | every view written and checked | `cand_*` clock-to-output 486.0 ps at SS | every output's arc within tolerance; `cand_*` clock-to-output 509.3 ps at SS | signoff-12 (rebuilt 7 of 7) |

## Release 1.5

Release 1.5 is commit **61142b5**, the record commit of run signoff-12. Its release
check, run release-06 ([runs/release-06.rst](runs/release-06.rst)), ran in a clean
checkout of that commit beside the locked limits, with an empty build folder:

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

and ended:

    SIGNOFF PASS eure_mmt: 31 passed; not applicable: antenna, levels, faults

Sign-off refuses `--release` together with `--record`, so the record was renewed first
on the same layout, in run signoff-12 ([runs/signoff-12.rst](runs/signoff-12.rst)), and
release-06 compared its figures with that record.

Release 1.5 supersedes release 1.4 (commit f9e964b). The two connect the same way:
ports, pin shapes, pin order and outline are equal (check `frozen`, 4 of 4, against the
committed start `flow/start_release12.def`), the abstract and the lane pins are
unchanged, and the port budgets are unchanged. The constraints add one exception inside
the block, for the hit FIFOs' pending-bank registers, so the top takes the constraints,
the timing views and the build products anew. The hand-off set for the top:

* committed in [handoff/](handoff/): the abstract (`eure_mmt.lef`), the timing views at
  SS, TT and FF (`eure_mmt_ss.lib`, `eure_mmt_tt.lib`, `eure_mmt_ff.lib`, each written
  in a session with one corner loaded and from constraints without a driving cell), the
  constraints of each mode as the top reads them (`eure_mmt_func.sdc`,
  `eure_mmt_shift.sdc`) and the lane pin order (`eure_mmt_lane_pins.csv`). Sign-off
  holds each to the one rebuilt from the layout (check `rebuilt`, 7 of 7).
* built by `make handoff`, which `make signoff` runs, in `build/handoff/` and never
  committed: the GDS, the netlist and the SPEF of each corner.
* the integration notes, *Eure-MMT integration notes*
  ([doc/integration.rst](doc/integration.rst)), with port timing, clock insertion and
  the clock gates, hold margin, supply and IR split, scan, resets, power and every open
  item.

For the top, the ring master may send packets back to back, the workload power of a
copy rises by 0.8 mW, the clock-to-output of the candidate outputs moves from 486.0 to
509.3 ps at SS, within their budgets, and the rest of the port timing is in the
integration notes.

## Release 1.4

Release 1.4 is commit **f9e964b**, superseded by release 1.5. Its release check, run
release-05 ([runs/release-05.rst](runs/release-05.rst)), ran `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of that commit and ended `SIGNOFF PASS
eure_mmt: 31 passed`. It gated the clocks of 176 register groups and added M5 strap
pairs at the row ends, which took the workload power from 108.5 to 93.1 mW (runs
[power-02](runs/power-02.rst) and [ir-02](runs/ir-02.rst)). Its ring node needs an idle
ring cycle after each request, and the other five defects that release 1.5 mends are
listed in [runs/stream-01.rst](runs/stream-01.rst) and
[runs/fixes-01.rst](runs/fixes-01.rst).

## Release 1.3

Release 1.3 is commit **5241555**, superseded by release 1.4. Its release check, run
release-04 ([runs/release-04.rst](runs/release-04.rst)), ran `make signoff
SIGNOFF_ARGS=--release` in a clean checkout of that commit and ended `SIGNOFF PASS
eure_mmt: 31 passed`. It recovered the area of release 1.2 (114,185 logic cells to
103,726, 62.7% to 54.6% of the core, run [size-07](runs/size-07.rst)) by the small cell
sizes in synthesis, the write port's offsets from the test stage and two of the three
forwarded writes taken at the read capture.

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
reset check, the locked bench's runs with the four extra latency runs beside a flooded
bank, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through detailed placement with its checks (a constraint that matches nothing,
an unconstrained endpoint, an illegal macro, an unconnected supply), the proof of the
shift-mode hold exceptions on the placed layout, the equivalence of the placed netlist
with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check
and the scan shift simulation, and closes with a count of passed and failed steps. The
testbench `tb/eure_tb.sv` and the cases in `tests/cases/` are locked files, which
`signoff lock` holds.

The last CI figure is of commit 04a6ed2, the mainline with the queue slots per plane:
`bash .ci/run` in a fresh clone with an empty `HOME` passed 15 of 15 steps in 19 min
21 s. The core unit bench's step passed with its two listed misses, and the sign-off
step ran `lock`, `design`, `bench`, `coverage` and `mutants` and ended as the pending
list states, with the mutants row open. Later commits change only documents.

Other targets: `make extra-runs`, which plays the extra runs (sustained track streams,
mixed streams with noise, latency beside a flooded bank, the hold with a full next
register) through the locked bench built by `tb/run_bench.sh`, with cases from
`tests/gen_cases.py --extra` (`EXTRA_RUNS` names a few, `QUEUE_DEPTH=16` plays them on
a bench built with two queue slots per plane), `make synth`, `make size-report`, which counts logic cells and flops by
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
`make routed-reports`, which times the lanes, core_clk over all sinks, the worst path
of each path group at SS and FF and the clock gate enables in both modes at SS and FF on
the routed database (`REPORT_ODB`) and reports utilization, SLVT share, wire length by
layer and the IR drop with feeds at a 50 um bump pitch, `make power-table`, which splits
sign-off's power of every instance by unit, by pipeline structure inside the road banks
and by register group (`build/routed/power_table.rpt`), `make duty`, which counts in the
workload run of the testbench the share of cycles in which each clock gate enable is
asserted,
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
| `handoff/` | the abstract, timing views, constraints and lane pins for the top of the layout of run signoff-12, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes, and the layout and placement pictures of the layout of run signoff-12 |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
