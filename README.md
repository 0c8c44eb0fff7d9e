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

![Routed block of release 1.4, run signoff-11](doc/layout.png)

*Routed layout of release 1.4 (the layout of runs gating-02 and signoff-11), signal
wires on M2 to M7 with the supply mesh hidden: road memories in facing pairs along the
north and south edges, constant memories at the east end, lanes on the west edge in lane
order, candidates east, ring, timing, resets and scan south. The detailed placement of
the same build is in [doc/placement.png](doc/placement.png).*

## Status

The block is **signed off and released as release 1.4**, commit **f9e964b**. Its
release check, run release-05 ([runs/release-05.rst](runs/release-05.rst)), rebuilt it
from a clean checkout of that commit beside the locked limits with an empty build folder
(`make signoff SIGNOFF_ARGS=--release`) and ended **SIGNOFF PASS under the release bars, 31 checks passed**, with
`lock`, `rebuilt`, `frozen` and `record` among the checks passed. Both modes time
clean at SS, TT and FF with at least 10 ps of hold at FF (+12.4 ps in both modes), and
the mutants check passes with 26 of 30 over all modules and 18 of 20 in control logic.

What release 1.4 changes: release 1.3 drew 108.5 mW on the workload, and the clock pins
of its 20,320 flops and the clock tree took 35.6 mW of the 39.0 mW that the standard
cells draw, although most register groups hold in most cycles (run
[power-01](runs/power-01.rst)). Release 1.4 gates their clocks without changing what
the block does, its ports, pins or outline (*Eure-MMT specification*, Clock gating):

* 176 clock gates behind the `clock_gate` wrapper, seven in each road bank (candidates,
  merge stage, read slots, test stage data, write history, write port data, visit path)
  and one for each queue entry, 13,769 flops in all, each enable taken from registers
  and asserted in 0 to 43% of the workload's cycles (`make duty`);
* the queue entries lose their reset and their hold select, so synthesis gives 2,229
  fewer logic cells;
* each gate's own clock tree is built first, so that the register tree balances the
  gated registers against the others, and the scan chains keep the flops of one gate
  together (runs [gating-01](runs/gating-01.rst) and [gating-02](runs/gating-02.rst));
* the grid gets an M5 strap pair at every row end that lay more than half a pitch past
  its last pair, which the rise of the bump-fed IR estimate of release 1.3 was traced to
  (run [ir-02](runs/ir-02.rst)).

The change went through an independent review before it was committed, with its
findings, fixes and tests recorded (*Eure-MMT design review*, "Review of the clock
gating"). The workload power falls from 108.5 to 93.1 mW and the flops and clock tree
from 36.3 to 21.0 mW (run [power-02](runs/power-02.rst)), and the bump-fed IR estimate
from 1.81/1.91% to 1.06/1.16%. Every run of the locked bench passes with the workload
figures of release 1.3. Release 1.4's pending list was empty; the mainline's lists
`cells_ceiling` and `mutants` (below).

The mainline has moved on from release 1.4 with functional fixes that are not yet laid
out for release (run [fixes-01](runs/fixes-01.rst), commits b77e750 and 6802ee4). The ring
node frames a packet that follows a request at once, drops whole a packet that starts at
the first or second ring_clk edge after a ring reset, and the control unit counts no
strobe before the core is ready and keeps the held response still from its toggle until
the ring node has taken it, also through a core reset. The admission hold now applies
only through planes with a pending hit for the candidate's bank or a bank beside it, so a
backlog on one bank no longer holds unrelated tracks: with planes 4 and 5 flooding bank 8
the tracks of other banks leave within 22 cycles, against 60 to 86 in release 1.4 (extra
run `unrelated_latency`). Every new test failed on release 1.4's RTL and passes on the
mainline. The fixes cost 7,333 logic cells in synthesis (108,944 in the synthesis report
against 101,611), and a trial layout routed with +32.8 ps of setup at SS and +15.5 ps of
hold at FF, not signed off. The mainline's synthesis is above the locked ceiling of
104,000 logic cells, a miss that stays open (*Eure-MMT specification*, Size). In CI's
sign-off run of the mainline the locked bench catches 25 of 30 mutants over all modules,
one short of the 26 needed, and 19 of 20 in control logic. The new survivor (10) sets
bank 15 in plane 1's spare-register bank set for strips 0 to 7, which only lengthens the
hold of a bank-14 candidate while plane 1 is backed up with such a hit. No locked run
reaches it and a test that does is open, so `mutants` stands in the pending list beside
`cells_ceiling`.

**Missed, open:** the lanes' full rate under a sustained stream of eight-plane tracks.
With every lane word valid and one track per lane cycle, the block loses hits in 3 of 8
runs, and in 6 of 8 with a third of the tracks in bank 15 (`make extra-runs`, run
[stream-01](runs/stream-01.rst), on release 1.4 and on the mainline alike). Each loss
follows one bank frozen for 10 to 14 cycles by a candidate stall and the scrubber's visit
tail while its queue of four is full. Depth 8 would cost about 30,000 logic cells. A
later scrubber start together with a hold that ends whenever the next register is
occupied passed every stream in a trial at 242 cells, but it gives up the hold that keeps
the stronger of two candidates today, so it is not in the design (run stream-01). The fixes above are to be laid out and released
together with the mend of this loss, in one layout.

A ring request sent after a ring reset while the core still runs an access started
before it can be answered with that access's status and data. This defect is listed in
*Eure-MMT interface*, Ring reset alone, and is not mended.

Open, with their causes in the specification: the known weaknesses of the arbitration,
which release 1.4 does not touch. A bank that fires three roads within the straggler
wait, or entries frozen behind a stalled bank's waiting candidate, can still let a
weaker candidate leave first; with a candidate in the next register, a rival one stamp
newer behind an admission backlog is not waited for; a candidate held by the next
crossing's backed-up planes can meet a candidate of that crossing, which the reference
model keeps apart (derived by review, no case written); a plane more than one lane
period late is outside the straggler wait; traffic concentrated on a few banks for
several crossings overflows the hit FIFOs (run scrub-01); during a bank's visit tail
its neighbours wait for the tail too, so stalls along a chain grow (run scrub-02). The
stall itself stays unbounded; the scrubber's wrap margin does not rest on it. Three
terms of the gate enables are redundant (the stall in the candidates' enable, the reset
in the test stage's and the write port's), and the mutants check's survivors include
one (16) that holds a memory gate's test enable at 1, which changes power alone (run
[signoff-11](runs/signoff-11.rst)). The start utilization is 54.2%, inside the window
of 54 to 58% and under the planned 56%.

The block misses the required size of about 52,000 instances: sign-off counts
101,497 logic cells and the routed layout places 117,507 cells, about twice that
figure (*Eure-MMT specification*, Size). The locked ceiling of 104,000 logic cells is met.

The memories have typical views only, so every timing, power and IR figure that rests
on them is an estimate. The design is one flat level, so sign-off's timing of the level
is the whole timing. The figures below are release 1.4's, from run signoff-11 (commit
8157c2b, the layout of run gating-02, which release-05 rebuilt) unless named, beside
release 1.3's from run release-04.

| target | limit | release 1.3 (release-04) | release 1.4 | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS under the release bars, 31 checks pass | release-05 |
| workload power (estimate) | at most 100 mW | 108.5 mW | 93.1 mW | signoff-11, power-02 |
| sequential cells and clock tree | at most 27.2 mW (a quarter below 36.3) | 25.1 + 11.2 = 36.3 mW | 11.5 + 9.5 = 21.0 mW | signoff-11, power-02 |
| instance count | about 52,000 (requirements) | 103,726 logic cells, 119,067 placed cells: missed | 101,497 logic cells, 117,507 placed cells: missed | signoff-11 |
| synthesized logic cells, sign-off's count | at most 104,000 (locked ceiling against growth) | 103,726 | 101,497 | signoff-11 |
| start utilization, cells and macros over the core | 56%, window 54 to 58% | 54.6% | 54.2% | gating-02 (floorplan check) |
| setup slack, func, SS / TT / FF | at least 0 | +30.9 / +108.9 / +126.5 ps | +56.0 / +93.1 / +111.8 ps | signoff-11 |
| hold slack, func, SS / TT / FF | at least 0, and 10 ps at FF for integration | +32.0 / +20.3 / +12.2 ps | +32.0 / +21.1 / +12.4 ps | signoff-11 |
| setup and hold slack, shift | at least 0, and 10 ps of hold at FF | setup +391.3 ps (SS), hold +12.2 ps (FF) | setup +389.1 ps (SS), hold +12.4 ps (FF) | signoff-11 |
| clock gate enables, setup SS and hold FF, both modes | at least 0, 10 ps of hold at FF | (memory gates only) | setup +115.9 ps, hold +93.2 ps (func and shift) | gating-02 (routed reports) |
| sustained hit rate (`bench_hits_per_ns`) | at least 3.2 | 3.2 | 3.2 | signoff-11 |
| hits lost (`bench_hits_lost`) | 0 | 0 | 0 | signoff-11 |
| isolated-track latency (`bench_latency_cycles`) | at most 24 (21 as in release 1.2) | 21 | 21 | signoff-11 |
| candidates per cycle while several wait (`bench_cand_per_cycle`) | at least 1.0 | 1.000 | 1.000 | signoff-11 |
| loaded latency (`bench_loaded_latency_cycles`) | at most 29 as in release 1.2 | 29 | 29 | signoff-11 |
| scrub visit read after its strobe | before the strobe after next (52 cycles or later) | at most 40 by derivation, asserted | at most 40 by derivation, asserted in every run | signoff-11 (assertion), scrub-02 (search) |
| testbench runs | all pass | 12 of 12 runs (20 of 20 items) | 12 of 12 runs (20 of 20 items) | signoff-11 |
| unit benches | all pass | 27 of 27 core cases | 30 of 30 core cases | CI of 4f4c424 |
| coverage, lines and branches | at least 90% | 99.7% and 98.7% | 99.7% and 98.7% | signoff-11 |
| mutants caught, all modules and control logic | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | signoff-11 |
| gate-level runs, synthesized and routed netlists | all pass | 24 of 24 | 24 of 24 | signoff-11 |
| equivalence and RTL match of the routed netlist | proved | proved | proved; 10 of 63,884 RTL compare points rest on random cycles | signoff-11 |
| routed utilization, placed cells | | 62.5%, 119,067 | 62.6%, 117,507 | signoff-11 |
| SLVT share of logic cells | at most 32% | 14.8% | 13.0% | gating-02 (routed reports) |
| router violations, DRC, LVS, antennas | none | 0; no judged DRC marker (87,794 stock markers); LVS clean | 0; no judged DRC marker (86,694 stock markers); LVS clean | signoff-11 |
| IR drop at the block pins | at most 2% (block share) | 1.33% on VDD, 1.17% on VSS | 1.32% on VDD, 1.17% on VSS | signoff-11 |
| IR drop with feeds at a 50 um bump pitch (estimate) | at most 2% at the specification's memory power | 1.81% on VDD, 1.91% on VSS | 1.06% on VDD, 1.16% on VSS | gating-02 (routed reports) |
| core_clk skew over all sinks, gated ones included | at most 80 ps | 62.4 ps at SS | 59.7 ps at SS | gating-02 (routed reports) |
| core_clk insertion | at most 350 ps | 295.2 ps at SS | 297.4 ps at SS | gating-02 (routed reports) |
| lane margin against the pin window | at least 0 | setup 225.1 ps, hold 233.6 ps (SS, worst lane) | setup 225.7 ps, hold 232.6 ps (SS, worst lane) | gating-02 (routed reports) |
| scan shift through every chain, routed netlist | passes | passes (106,688 bits through 16 chains) | passes (106,688 bits through 16 chains) | signoff-11's netlist with the check of 481c7cf |
| no unknown control output after reset | passes | passes | passes (2,589 core and 237 ring samples known after reset) | signoff-11 (netlist), CI (RTL) |
| hand-off views | every view written and checked | every output's arc within tolerance; `cand_*` clock-to-output 479.0 ps at SS | every output's arc within tolerance; `cand_*` clock-to-output 486.0 ps at SS | gating-02 build, signoff-11 (rebuilt 7 of 7) |

## Release 1.4

Release 1.4 is commit **f9e964b**. Its release check, run release-05, ran in a clean
checkout of that commit beside the locked limits, with an empty build folder:

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

and ended:

    SIGNOFF PASS eure_mmt: 31 passed; not applicable: antenna, levels, faults

Sign-off refuses `--release` together with `--record`, so the record was renewed before
the release, on release 1.4's first layout, in run signoff-11
([runs/signoff-11.rst](runs/signoff-11.rst), `make signoff SIGNOFF_ARGS=--record`,
SIGNOFF PASS with 30 checks), and release-05 compared its figures with that record. In
signoff-11 the scan shift step of `make signoff` failed on its own netlist check, which
followed clocks through repeaters alone and stopped at the new gates; commit 481c7cf
follows them through gates whose test enable is `scan_en`, and in release-05 every make
step passed with it. Release-05's synthesized netlist and routed DEF are byte for byte
signoff-11's, and every figure of its report equals signoff-11's.

Release 1.4 supersedes release 1.3 (commit 5241555). The two connect the same way:
ports, pin shapes, pin order and outline are equal (check `frozen`, 4 of 4, against the
committed start `flow/start_release12.def`), the abstract and the lane pins are
unchanged, and the port budgets and constraints are unchanged. The hand-off set of
release 1.4 for the top:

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

For the top, the workload power of a copy falls by 15.5 mW, the clock-to-output of the
candidate outputs moves from 479.0 to 486.0 ps at SS, within their budgets, and the rest
of the port timing is in the integration notes.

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

The last CI figure is of commit 1b099cc, the mainline with the functional fixes: `bash
.ci/run` in a fresh clone with an empty `HOME` passed 15 of 15 steps in 22 min 2 s. Its
sign-off step ended `SIGNOFF PARTIAL` with `mutants` open, as the pending list states
(25 of 30 over all modules). Release 1.4's RTL passed the 14 steps of its time on commit
e3f602d in 28 min 8 s. The commits after 1b099cc change only documents and run records.

Other targets: `make extra-runs`, which plays the extra runs (sustained track streams,
latency beside a flooded bank) through the locked bench built by `tb/run_bench.sh`, with
cases from `tests/gen_cases.py --extra` (`EXTRA_RUNS` names a few; the track streams are
the open miss above), `make synth`, `make size-report`, which counts logic cells and flops by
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
| `handoff/` | release 1.4's abstract, timing views, constraints and lane pins for the top, built by `make handoff` and copied by `make handoff-update` |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes, and the layout and placement pictures of release 1.4 |
| `tools/` | tool commands, the synthesis script, the equivalence job and tool notes |
