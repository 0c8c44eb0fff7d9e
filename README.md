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

![Routed block of the layout of 8ba0a90, run signoff-14](doc/layout.png)

*Routed layout of the RTL of 8ba0a90 (the layout of run signoff-14), signal
wires on M2 to M7 with the supply mesh hidden: road memories in facing pairs along the
north and south edges, constant memories at the east end, lanes on the west edge in lane
order, candidates east, ring, timing, resets and scan south. The detailed placement of
the same build is in [doc/placement.png](doc/placement.png).*

## Status

The last release is **release 1.5**, commit **61142b5** (below). The mainline after it
has a new layout, of the RTL of commit **8ba0a90** with the clock tap of 485ed0c, whose
hand-off views and pictures are committed (b5d82ce). Its sign-off with the record
option, run signoff-14 ([runs/signoff-14.rst](runs/signoff-14.rst), commit 5133d40),
ended **SIGNOFF OPEN, 28 checks passed, the mutants check open**: the locked bench
catches 24 of 30 mutants over all modules (80%), where 85% are needed (pending row
`eure_mmt:mutants:all`). The release check of commit 81c8e26, run release-08
([runs/release-08.rst](runs/release-08.rst)), rebuilt it beside the locked limits with
an empty build folder and ended **SIGNOFF FAIL, 30 checks passed, mutants failed**
(`lock`, `rebuilt`, `frozen` and `record` passed). So the mainline is **not signed off and not a
release**; release 1.5 stays the released block. The layout of 488e95b before it (run
signoff-13, release check release-07, SIGNOFF FAIL on the mutants check) is superseded.

What the mainline changes since release 1.5, each with the test that failed before and
passes now:

| change | test that failed before | figure after |
|---|---|---|
| The admission hold applies again while the bank's next register is full, so a held candidate waits for its track's planes backed up at admission. | extra runs `hold_next_full_a/b_1` to `_8` (16 of 16 fail on release 1.5's RTL, at depths 4 and 16) | 16 of 16 pass at depth 8 and at depth 16 (run [stall-01](runs/stall-01.rst)) |
| Each plane has its own slot in each bank queue (`BANK_QUEUE_DEPTH` 8, 16 accepted), so a track's planes coalesce; admission needs no reservation. | extra runs `mixed_stream_1` to `_24` (with the hold restored on the old queue, 12 of 24 lost hits, run [queue-01](runs/queue-01.rst)) | 24 of 24 lose no hit at depths 8 and 16; track streams 16 of 16 (run stall-01) |
| A plane's queue slot takes its next update in the cycle its entry issues, and entries of an earlier crossing (stored age 1 or more) issue first. | extra runs `dense_stream_1` to `_26` (5 of 26 lose 1 to 45 hits) and `mixed_stream_dense_1` to `_6` (runs 4 and 5 lose 6 and 9) on the RTL of 488e95b, run stall-01 | no hit lost in 32 of 32 at depths 8 and 16; 4 of 26 `dense_stream` runs at each depth still give a weaker second candidate (run [dense-01](runs/dense-01.rst)) |
| A ring access cut by a ring reset ends with the acknowledge toggle and the held response as they were, so a request sent after the reset gets its own answer. | `front_ring_tb`, case "access cut by a ring reset" (the ID read was answered with the cut read's word) | the ID read gets 0x45554d31 |
| A stall makes the visits already in a bank's merge stage and read slots whatever the scrubber's state. | extra runs `scrub_stall_bound_1` to `_16` at depth 16 (3 of 16 stop on the read-bound assertion, a visit unread 43 cycles after its strobe) | 16 of 16 pass (run stall-01) |
| A late entry blocked by an older entry of its row and plane no longer takes the head. | extra runs `late_blocked_head_1` to `_8` at depth 16 (8 of 8 fail, 267 to 317 hits lost a run to aged drops) | 8 of 8 pass (run stall-01) |
| The macro clock branch hangs on a tap beside the register tree's root. | core_clk insertion 360.3 ps at SS on the trial layout of run queue-01 (limit 350) | 289.5 ps, skew 60.7 ps (run [cts-05](runs/cts-05.rst)) |

The size stays under the locked ceiling: sign-off counts **98,723 logic cells**
(99,060 synthesized cells) against 104,000 (run signoff-14).
No ECO or metal change was needed for this layout. The patch of the size trial of run
[size-08](runs/size-08.rst) stays in `runs/patches/size-08.patch`, outside the build
and CI, and applies to commit 46fc07f; release 1.2's functional ECO builds at commit
bb0a53b (Release 1.2 below).

Open:

* **Mutants:** 24 of 30 over all modules, one more proved equivalent (85% needed), and
  control logic passes with survivors 91, 99 and 106. Survivors over all modules: 9
  (bank 0's scrubber urgency condition inverted), 16 (a memory gate's test enable at 1,
  power only), 20 (bank 15's clear-done bit at 1), 22 (a window compare bit in bank 2's
  merge stage), 29 (admission ignoring which banks a plane requests) and 30 (bank 10's
  settled flag not cleared by a candidate load). Put into copies of the RTL, 9, 22, 29
  and 30 each fail the core unit bench (9 and 30 since c96f846), which sign-off does not
  count; 16 and 20 fail no test. The locked bench takes no new runs, so this stays open.
* **Weaker candidates in the dense draws:** with a track in every lane cycle and a
  third of the roads in bank 15, `dense_stream` runs 8, 18, 19 and 24 at depth 8 (13, 18,
  19 and 24 at depth 16) give a weaker second candidate of a road, with no hit lost
  (run dense-01). They come from the waiver of the straggler wait and the hold for a
  stalled bank (*Eure-MMT specification*, Arbiter and Bank cycle budget). Not mended.
* `scrub_stall_bound_5`, a run drawn for depth 16, loses 10 hits when played at the
  default depth 8 (on the RTL of 488e95b runs 1, 3 and 5 lost 5, 1 and 11 there); at
  depth 16 the family passes 16 of 16 (run dense-01).
* The core unit bench passes 33 of 35 cases at depths 8 and 16 (bench of c96f846 on the RTL of 8ba0a90); `visit_merge_alone`
  and `visit_slot_alone` fail and stay listed in `tb/unit/core_misses`, since a stall
  now makes the visits in the stages at once and neither case reaches its visit alone.
* Depth 16 synthesizes to 124,759 logic cells, over the ceiling (run stall-01).
* The other known weaknesses of the arbitration: a bank that fires three roads within
  the straggler wait, or entries frozen behind a stalled bank's waiting candidate, can
  still let a weaker candidate leave first; a candidate held by the next crossing's
  backed-up planes can meet a candidate of that crossing, which the reference model
  keeps apart (derived by review, no case written); a plane more than one lane period
  late is outside the straggler wait; traffic concentrated on a few banks for several
  crossings overflows the hit FIFOs (run scrub-01); during a bank's visit tail its
  neighbours wait for the tail too (run scrub-02). The stall itself stays unbounded;
  the scrubber's wrap margin does not rest on it. Three terms of the gate enables are
  redundant (the stall in the candidates' enable, the reset in the test stage's and the
  write port's).
* The scrubber's last visit of a strobe is read by cycle 42 after it by derivation,
  asserted in every run; no test reads one later than cycle 36.
* The block misses the required size of about 52,000 instances: the routed layout
  places 115,252 cells, about twice that figure (*Eure-MMT specification*, Size).

The design review lists the weaknesses of the changes (*Eure-MMT design review*, Review
of the queue slots per plane and Review of the slot reuse). The memories have typical views only, so every timing,
power and IR figure that rests on them is an estimate. The design is one flat level, so
sign-off's timing of the level is the whole timing. The figures below are the
mainline's from run signoff-14 (the layout of 8ba0a90) beside release 1.5's from run
signoff-12, unless named.

| target | limit | release 1.5 (signoff-12) | mainline, layout of 8ba0a90 (signoff-14) | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS under the release bars, 31 checks (release-06; record run signoff-12, 29 checks) | SIGNOFF OPEN, 28 checks passed, mutants open; release check SIGNOFF FAIL, 30 passed, mutants failed | signoff-14, release-08 |
| workload power (estimate) | at most 100 mW | 93.9 mW | 94.0 mW | signoff-14 |
| sequential cells and clock tree | at most 27.2 mW (a quarter below 36.3) | 12.1 + 9.7 = 21.8 mW | 12.5 + 9.7 = 22.2 mW | signoff-14 |
| instance count | about 52,000 (requirements) | 109,084 logic cells, 127,421 placed cells: missed | 98,723 logic cells, 115,252 placed cells: missed | signoff-14 |
| logic cells, sign-off's count | at most 104,000 (locked ceiling against growth) | 109,084: missed | 98,723 | signoff-14 |
| setup slack, func, SS / TT / FF | at least 0 | +40.1 / +83.5 / +105.0 ps | +37.4 / +88.0 / +107.7 ps | signoff-14 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +31.8 / +19.8 / +11.6 ps | +32.5 / +21.1 / +12.7 ps | signoff-14 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +335.3 ps (SS), hold +11.6 ps (FF) | setup +396.6 ps (SS), hold +12.8 ps (FF) | signoff-14 |
| clock gate enables, setup SS and hold FF, both modes | at least 0, 10 ps of hold at FF | setup +118.7 ps, hold +93.6 ps | setup +35.7 ps, hold +102.5 ps | signoff-14 build (routed reports) |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | 3.2 | signoff-14 |
| hits lost (`bench_hits_lost`) | 0 | 0 | 0 | signoff-14 |
| hits lost, track streams and mixed streams (extra runs) | 0 | track streams 0 in 16 of 16 | track streams 0 in 16 of 16, mixed streams 0 in 24 of 24 | stream-02, dense-01 |
| hits lost, dense draws with a track in every lane cycle (extra runs) | 0 | not run | 0 in 26 of 26 `dense_stream` and 6 of 6 `mixed_stream_dense` runs, at depths 8 and 16 | dense-01 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 (21 as in release 1.2) | 21 | 21 | signoff-14 |
| latency of tracks beside a flooded bank (extra runs) | at most 24 | 22 | 22 | stream-02, dense-01 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | 1.000 | signoff-14 |
| loaded latency (`bench_loaded_latency_cycles`) | at most 29 as in release 1.2 | 25 | 23 | signoff-14 |
| scrub visit read after its strobe | before the strobe after next (52 cycles or later) | at most 42 by derivation, asserted in every run | at most 42 by derivation, asserted in every run | signoff-14 (assertion), dense-01 |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | 12 of 12 runs (20 of 20 items) | signoff-14 |
| coverage, lines and branches | at least 90% | 99.7% and 98.9% | 99.7% and 99.0% | signoff-14 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | 24 of 30: missed; 17 of 20 | signoff-14 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | 24 of 24 | signoff-14 |
| equivalence and RTL match of the routed netlist | proved | proved; 11 of 65,084 RTL compare points rest on random runs | proved; 10 of 71,255 RTL compare points rest on 20,000 random cycles | signoff-14 |
| routed utilization, placed cells |  | 64.8%, 127,421 | 64.4%, 115,252 | signoff-14 |
| SLVT share of logic cells | at most 32% | 14.1% | 7.0% | signoff-14 build (routed reports) |
| router violations, DRC, LVS, antennas | none | 0; no judged DRC marker (88,196 stock markers); LVS clean | 0; no judged DRC marker (89,014 stock markers); LVS clean | signoff-14 |
| IR drop at the block pins | at most 2% (block share) | 1.32% | 1.32% | signoff-14 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% at the specification's memory power | 1.19% on VDD, 1.04% on VSS | 1.46% on VDD, 1.55% on VSS | signoff-14 build (routed reports) |
| core_clk skew over all sinks, gated ones included | at most 80 ps | 72.0 ps at SS | 66.6 ps at SS | signoff-14 build (routed reports) |
| core_clk insertion | at most 350 ps | 340.2 ps at SS | 293.0 ps at SS | signoff-14 build (routed reports) |
| lane margin against the pin window | at least 0 | setup 226.5 ps, hold 233.1 ps (SS, worst lane) | setup 226.8 ps, hold 233.9 ps (SS, worst lane) | signoff-14 build (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (109,056 bits through 16 chains) | passes (121,024 bits through 16 chains) | signoff-14 |
| no unknown control output after reset | passes | passes | passes (2,589 core and 237 ring samples known after reset) | signoff-14 (netlist), CI (RTL) |
| hand-off views | every view written and checked | `cand_*` clock-to-output 509.3 ps at SS | every view checked; `cand_*` clock-to-output 515.6 ps at SS | signoff-14 (rebuilt 7 of 7) |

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

* committed in [handoff/](handoff/) at commit 61142b5 (at the head of the branch the
  folder holds the views of the mainline's layout, run signoff-14): the abstract
  (`eure_mmt.lef`), the timing views at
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

The last CI figure is of commit e05e8aa, the layout of run signoff-14 with its record
and integration notes: `bash .ci/run` in a fresh clone with an empty `HOME` passed 15 of
15 steps in 29 min 15 s, beside the release check of run release-08. The core unit
bench's step passed with its two listed misses, and the sign-off step ran `lock`,
`design`, `bench`, `coverage` and `mutants` and ended SIGNOFF PARTIAL with the mutants
row open, as the pending list states. Later commits change only the README, the run
records and the integration notes' sentence on the release check.

Other targets: `make extra-runs`, which plays the extra runs (sustained track streams,
mixed streams with noise, latency beside a flooded bank, the hold with a full next
register, the read bound under stalls, a blocked late head and the dense draws) through the locked bench built by `tb/run_bench.sh`, with cases from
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
| `handoff/` | the abstract, timing views, constraints and lane pins for the top of the layout of run signoff-14, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes, and the layout and placement pictures of the layout of run signoff-14 |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
