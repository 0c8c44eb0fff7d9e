==============================
Eure-MMT integration notes
==============================

``eure_mmt`` is the road-coincidence trigger of one Micromegas sector, and
the chip carries four copies. Each is one flat hard block in ASAP7, timed at
1.0625 GHz at SS (0.63 V, 100 C), with 20 SRAM macros inside. The die is
229.284 x 164.16 um and the core 224.964 x 159.84 um, 2.16 um inside each die
edge. The ports, pin order, port budgets, formats and reset behaviour are
specified in *Eure-MMT interface*. These notes are for the hand-off set of
commit b5d82ce, which lays out the RTL of commit 8ba0a90 with the clock tree
tap of commit 485ed0c on the frozen floorplan. Its sign-off, run
signoff-14, is open on the mutants check alone (see `Open items`_), so this
layout is not a release. Release 1.5 (commit 61142b5, run signoff-12, release
check release-06) remains the last release.

The release check of commit 81c8e26, run release-08, rebuilt this layout
beside the locked limits and ended SIGNOFF FAIL with 30 checks passed and
the mutants check failed; its netlist and routed DEF equal signoff-14's.

The RTL of this layout behaves differently from release 1.5 in five ways:

* Each plane has its own slot in each bank queue, with ``BANK_QUEUE_DEPTH``
  8 by default and 16 accepted. A slot whose entry issues takes the plane's
  next update in the same cycle, and admission takes no reservation (see
  *Eure-MMT specification*, Slots).
* The admission hold applies whether or not the bank's next register is
  full, and release 1.5's waiver while it is full is gone (Admission hold).
* A stall starts the visits that the scrubber owes only while the scrubber
  is urgent. Otherwise it makes only the visits already in the bank's
  stages (Scrubber and Bank cycle budget).
* Late entries, those of an earlier crossing (stored age 1 or more), issue
  first, unless an older entry of their own row and plane is still queued
  (Issue order).
* A ring access cut by a ring reset no longer answers a later request, which
  gets its own result (*Eure-MMT interface*, Ring reset alone).

The ports, pin shapes, pin order, outline and port budgets are release
1.5's, and the abstract is byte for byte the same. Sign-off counts 98,723
logic cells (run signoff-14), under the ceiling of 104,000 that the locked
limits give.

The build was made with ``make finish routed-reports handoff NUM_CORES=8``
in a clean clone. The sign-off figures come from run signoff-14, which ran
``make signoff`` with the record option on that build at commit 5133d40. The
figures of the routed reports and the hand-off views come from the build
that signoff-14 judged, marked "run signoff-14 (routed reports)" and "run
signoff-14 (hand-off)". `Release 1.5`_ lists the figures that changed, and
each table names the run that gave its figures.


Hand-off set
============

The abstract, the timing views, the constraints and the lane pins are
committed in ``handoff/``. ``make handoff``, which ``make signoff`` runs,
writes every view into ``build/handoff/`` from the final routed database and
checks them, and ``make handoff-update`` copies the committed ones into
``handoff/``. Sign-off compares each committed copy with the one just built
(check ``rebuilt``), so a committed view cannot fall behind the layout
unnoticed. The layout, netlist and parasitics stay build products and are
never committed. Release 1.5's views stay in commit 61142b5, release 1.4's
in commit f9e964b, release 1.3's in commit 5241555, release 1.2's in commit
bb0a53b (in ``eco/handoff/``) and release 1.1's in commit 1b76711.

==============================  =========  ================================================
file                            where      contents
==============================  =========  ================================================
``eure_mmt.lef``                committed  abstract, signal pins on M4 (west, east) and M5
                                           (south), VDD and VSS on the M9 straps, M1 to M9
                                           blocked over the whole block
``eure_mmt_ss.lib``, ``_tt``,   committed  timing model at SS (0.63 V, 100 C), TT (0.7 V,
``_ff``                                    25 C) and FF (0.77 V, 0 C)
``eure_mmt_func.sdc``,          committed  constraints of each mode as the top reads them
``eure_mmt_shift.sdc``
``eure_mmt_lane_pins.csv``      committed  lane pins (port, lane, edge, layer, centre)
``eure_mmt.gds``                build      merged layout; the memories' cells are empty
``eure_mmt.v``                  build      routed netlist without tap, filler and decap cells
``eure_mmt_ss.spef``, ``_tt``,  build      parasitics by the kit's extraction rules
``_ff``
==============================  =========  ================================================

The netlist has 222 ports and 115,272 instances (20 of them macros), the
SPEF 118,311 nets and the GDS 421 cells (run signoff-14 (hand-off)). The
abstract and the lane pins are byte for byte those of release 1.5, and the
lane pins in the routed layout are placed exactly as the table in *Eure-MMT
interface*, Pin order, gives them (88 pins on M4 of the west edge, y from
10.812 to 153.372 um). The hand-off check compares the clock-to-output of
every output in each model with the block's own timing and passed with no
fault. The routed layout moves every buffer that alone drives an output port
back beside its pin, so that no wire of ours lies after the port's last cell,
which the models cannot show. The ring outputs and ``scan_out[11]`` are
driven by hold buffer cells, which stay where hold repair placed them.

The committed timing views and constraints were written from this layout.
In run signoff-14 the ``rebuilt`` check held every committed view to the one
built from the judged layout and passed with 7 of 7 files.

Each corner's model and SPEF are written in a layout session of its own, with
that corner's libraries alone. The sessions read the functional constraints
without ``set_driving_cell``, because the model would count our port driver
into every arc and the top adds its own. The models are written without our
OCV derates, since the top derates the block's arcs as it does its own cells.
Inside the model the macros therefore get the top's 5% and not their own 10%.
The models hold the functional mode and carry no power data. Shift timing at
the top needs the netlist and SPEF.

Both memories have a typical Liberty only, and sign-off derates them by 10%.
Every timing, power and IR figure that involves a macro is an estimate, in
our views as in the top's. The GDS has empty cells for
``fakeregfile_64x64`` and ``fakeram_256x64``, so the top's merge and DRC must
allow the same.

Constraints for the top
-----------------------

Our constraints state each port budget from the mean clock arrival at the
block's registers, through a procedure that the sign-off tool provides. The
committed copies replace that procedure by a table of the register that it
picks on this layout at SS, so they read in OpenSTA or OpenROAD with nothing
else, and every exception keeps its reason on the line above or beside it.
``make handoff`` times the port slack below with the committed functional
copy.

============  ============================================================
clock         reference register (clock pin), run signoff-14 (hand-off)
============  ============================================================
core_clk      ``g_bank[6].u_bank.dropped_planes[3]$_SDFF_PP0_``
rx_clk0       ``g_lane[0].u_rx.frame_errors[1]$_DFFE_PP_``
rx_clk1       ``g_lane[1].g_plane[0].u_fifo.slot[5][10]$_DFFE_PP_``
rx_clk2       ``g_lane[2].g_plane[0].u_fifo.slot[2][5]$_DFFE_PP_``
rx_clk3       ``g_lane[3].g_plane[0].u_fifo.slot[1][8]$_DFFE_PP_``
ring_clk      ``u_ring.req_wdata[10]$_DFFE_PP_``
scan_clk      ``g_bank[14].u_bank.merge_aged_hold[3]$_SDFF_PP0_``
============  ============================================================

The register picked at SS is used at every corner (see `Open items`_). The
port budgets and every constraint on a port are release 1.5's. Inside the
block the constraints add one exception for the hit FIFOs' pending bank
registers, which the admission hold by bank needs. They take the lane words
under a maximum delay of one core period with no hold check, as the FIFO
words do, and shift mode cuts their hold from the FIFO slots as it does for
the FIFO words.


Sign-off
========

Run signoff-14 ran sign-off on this layout, with the record option rather
than the release bars, and ended ``SIGNOFF OPEN`` with 28 checks passed and
the mutants check open. The frozen check passed and held the ports, pin
shapes, pin order and outline to ``flow/start_release12.def`` (0 changes
each), which holds the die, core rows, the 20 fixed macros and the pins of
release 1.2's routed layout, and the floorplan puts every signal pin back
where that file has it. The lock check did not apply, because the run's
clone held no copy of the locked limits, and the release check compares
them. Antenna, levels and faults did not apply (no antenna rules in the kit,
no hardened level, no planted fault). The run wrote a new record of 18
figures and so compared none (check ``record``). Every make step before
sign-off passed: the scan shift simulation, the reset check of the netlist,
the proof of the shift exceptions, the routed reports and the hand-off
views.

Worst slack over the whole block, with extracted parasitics and 5% OCV (10%
on the macros, whose figures are estimates), run signoff-14:

======  =====  ===========  ===========  ===========
mode    check  SS           TT           FF
======  =====  ===========  ===========  ===========
func    setup  +37.4 ps     +88.0 ps     +107.7 ps
func    hold   +32.5 ps     +21.1 ps     +12.7 ps
shift   setup  +396.6 ps    +469.1 ps    +508.2 ps
shift   hold   +32.5 ps     +21.5 ps     +12.8 ps
======  =====  ===========  ===========  ===========

The worst functional setup path at SS runs inside the fitter, from
``b_sum_prec[2]`` to ``c_mean_prec[4]``. At TT and FF, and in shift mode at
every corner, it is the scan input ``scan_in[11]`` into the scan input of
lane 0's capture flop ``fall_data[2]``. The worst hold at FF is the ring
input ``ring_in_data[7]`` into ``u_ring.in_data[7]`` in the functional mode,
and a scan chain link between two queue slots of bank 9 in shift mode (see
`Hold margin in the block`_).

The bench passed all 12 runs on the RTL, and the gate-level runs passed on
the synthesized and the final netlist (24 of 24). The workload run offered
and wrote 3.2 hits/ns without loss, with a loaded latency of 23 cycles, and
the latency run gave 21 cycles against 24. Equivalence of the routed netlist
with the synthesized one and with the RTL passed with ``scan_en`` at 0,
every register's clock and reset included. Against the RTL, 10 of the 71,255
compare points rest on 64 random runs of 20,000 cycles rather than a proof.
Coverage is 99.7% of lines and 99.0% of branches. The mutants check caught
24 of 30 mutants over all modules (80%, one more proved equivalent), where
85% are needed, and 17 of 20 in control logic (85%), which passes (see
`Open items`_).

Path groups
-----------

Scan paths carry no data in the functional mode, and a scan path can hide
the margin of the paths that do, so ``make routed-reports`` times each group
of paths on its own, at SS and at FF, each corner in a session with its
libraries alone, on the routed layout with the project's extraction (run
signoff-14 (routed reports)). Scan inputs (SI pins) form their own group,
and the other groups end at D, reset and clock gate enable pins only. The
lane rows give the worst of the four lanes.

================  ========  ========  ========  ========  ====================================================
group             setup SS  setup FF  hold SS   hold FF   worst path
================  ========  ========  ========  ========  ====================================================
core_reg          +25.1     +417.1    +49.9     +15.8     setup: ``valid[6]`` of bank 0's queue to mapper 5's
                                                          ``out[2]``; hold: lane 3's core-side reset
                                                          synchronizer
core_gate         +35.7     +425.0    +200.0    +102.5    setup: a queue's age matrix to a queue entry's clock
                                                          gate; hold: ``u_fitter.macro_ce[0]`` to a constant
                                                          memory's clock gate
road_to_reg       +492.6    +563.7    +118.8    +141.6    road memory read data to ``merge_data`` (setup) and
                                                          ``side_stamps`` (hold)
reg_to_road       +319.4    +596.4    +100.0    +23.5     ``mem_sstamp_q`` to the write data (setup and hold)
constant_to_reg   +497.5    +580.1    +117.1    +135.1    constant memory read data to the fitter
reg_to_constant   +337.4    +612.5    +104.0    +26.6     ``u_fitter.macro_wdata`` to a constant memory
lane pins         +226.8    +239.5    +233.9    +260.4    lane data pins to the capture flops
lane registers    +599.8    +922.5    +49.7     +15.7     setup: ``fall_data[19]`` to a FIFO slot (lane 2);
                                                          hold: lane 1's reset synchronizer
lane to core      +407.9    +686.2                        FIFO slot to ``pending_banks`` (max delay, no
                                                          hold)
core to lane      +675.3    +822.5                        ``rd_gray`` to its synchronizer (max delay)
ring_reg          +8532.0   +9152.7   +51.2     +16.7     setup: inside the ring buffer; hold: the ring reset
                                                          synchronizer
ring_to_core      +462.9    +723.6                        ``u_ring.req_address`` to ``u_csr.read_select``
core_to_ring      +740.5    +837.5                        ``u_csr.ack_status`` to ``u_ring.resp_status``
timing_in         +234.8    +376.3    +124.5    +42.0     ``tim_bcr`` (setup) and ``tim_enable`` (hold) to
                                                          their flops
ring_in           +4387.1   +4547.7   +41.7     +12.8     setup: ``ring_in_valid`` to the ring buffer;
                                                          hold: ``ring_in_data[7]`` to ``u_ring.in_data[7]``
reset_in          +336.7    +643.4                        ``rst_rx0_n`` to a reset synchronizer
cand_out          +201.7    +341.6    +93.6     +40.6     ``cand_valid``, ``cand_data[17]``
ring_out          +4283.7   +4507.1   +295.5    +131.9    ``ring_out_data[4]``, ``ring_out_data[2]``
scan_in           +53.3     +109.9    +79.9     +31.2     setup: ``scan_in[11]`` to a lane flop's SI; hold:
                                                          ``scan_in[4]`` into bank 12
scan_chain        +377.3    +642.2    +31.7     +13.3     chain links (hold: from the control unit into the
                                                          fitter)
scan_out          +132.9    +318.0    +137.6    +64.3     last chain flops to ``scan_out``
================  ========  ========  ========  ========  ====================================================

Slacks are in ps. The paths that carry data keep +25.1 ps of setup at SS and
+12.8 ps of hold at FF. The worst setup is a path that the slot reuse adds,
from the valid flags of bank 0's queue through the issue and admission
decision into mapper 5's output register, and the worst hold is the ring
input ``ring_in_data[7]`` (see `Hold margin in the block`_). Sign-off
reports only the worst path of the whole block, which at SS is a fitter path
at +37.4 ps (run signoff-14), so sign-off reads at least 12.3 ps more on the
mapper path than the project's extraction does. The lane pins are timed
against their clock pin, and the crossings and reset inputs by their maximum
delays, with no hold check. The clock gate enables are listed by gate in
`Clock gates`_.


Port timing
===========

Slack against the budgets in *Eure-MMT interface*, section Port timing, on
the extracted layout with our 5% derates (10% on the macros), from ``make
handoff`` on this layout (run signoff-14 (hand-off)). The lanes are timed
against their clock pin, the other ports against the mean clock arrival.

========================  =============  ===========  ===========  ===========  ===========
ports                     budget         setup SS     hold SS      setup FF     hold FF
========================  =============  ===========  ===========  ===========  ===========
``tim_*``                 input 400 ps   +234.8 ps    +124.5 ps    +373.4 ps    +45.7 ps
``cand_*``                output 425 ps  +201.7 ps    +93.6 ps     +356.9 ps    +34.8 ps
lane 0 to lane 3 (worst)  pin window     +226.8 ps    +233.9 ps    +239.5 ps    +260.4 ps
``ring_in_*``             input 5.0 ns   +4387.1 ps   +41.7 ps     +4548.0 ps   +12.6 ps
``ring_out_*``            output 5.0 ns  +4283.7 ps   +295.5 ps    +4506.9 ps   +132.1 ps
========================  =============  ===========  ===========  ===========  ===========

The worst ``cand_*`` setup is on ``cand_valid`` at SS and at FF, and the
worst hold on ``cand_data[13]`` at SS and ``cand_data[17]`` at FF. The
clock-to-output times below are the models' at the constraints' 4 fF load, as
the hand-off check reads them on the same layout (run signoff-14 (hand-off)).

===============================  ===========  ===========  ===========
clock-to-output in the models    SS           TT           FF
===============================  ===========  ===========  ===========
``cand_*``, early to late        377.7 to     279.0 to     224.7 to
                                 515.6 ps     367.6 ps     287.1 ps
``ring_out_*``, late             460.5 ps     311.0 ps     227.6 ps
===============================  ===========  ===========  ===========

These times run from the clock pin and so hold the block's clock insertion.
The ring outputs carry the hold buffers that shift mode needs, so their
clock-to-output is long as well. A top that planned its sector logic on
release 1.5's models must time it again with these (see `Release 1.5`_).


Lane capture
============

Neither the link block nor this block deskews single bits, so the top must
route each lane's bits and clock from the link block as one group of matched
length. Inside the block, each lane's clock has its own short tree to its 42
capture flops, and no lane flop is behind a clock gate. The table gives, for
each lane, the insertion delay to the capture flops, the spread of data delay
minus clock delay across them, and the margin against the 300 ps pin window
on either side of each edge (``make routed-reports``, run signoff-14 (routed
reports)). The specification's limits are 150 ps of insertion and 50 ps of
spread.

======  ====  =========  ======  ===========  ===========  =============
corner  lane  insertion  spread  setup        hold         clock pin
                           (ps)  margin       margin       slew
======  ====  =========  ======  ===========  ===========  =============
SS      0     49.7 ps    9.6     227.1 ps     234.2 ps     33.6 ps
SS      1     49.3 ps    9.4     227.6 ps     234.1 ps     32.5 ps
SS      2     49.2 ps    9.4     226.8 ps     234.8 ps     33.0 ps
SS      3     50.0 ps    10.0    226.9 ps     233.9 ps     33.5 ps
FF      0     27.8 ps    5.1     240.7 ps     260.4 ps     22.1 ps
FF      1     27.5 ps    5.5     240.1 ps     260.6 ps     20.9 ps
FF      2     27.4 ps    5.0     240.2 ps     261.1 ps     21.2 ps
FF      3     27.9 ps    6.0     239.4 ps     260.4 ps     21.6 ps
======  ====  =========  ======  ===========  ===========  =============

Every lane passes at both corners. The margins agree within 0.1 ps with the
lane slacks that ``make handoff`` reads with the committed constraints. The
tightest setup margins at SS are on falling-edge flops (``fall_data[7]`` of
lane 0, ``fall_data[8]`` of lane 1, ``fall_data[8]`` of lane 2 and
``fall_data[9]`` of lane 3).


Clocks
======

=============  ==========  ================================================
clock          frequency   source and requirement
=============  ==========  ================================================
``core_clk``   1.0625 GHz  chip PLL
rx_clk0 to 3   400 MHz     forwarded with each lane, centre-aligned, data
                           stable 300 ps either side of every edge at the
                           pins, asynchronous to all other clocks
``ring_clk``   100 MHz     register ring, asynchronous
scan_clk       100 MHz     shift mode only, on all six clock ports
=============  ==========  ================================================

The top balances its timing block and sector logic against our core_clk
insertion, and its link block against the lane insertion. Insertion is
measured from the clock pin on the extracted layout (``make routed-reports``
for the registers, the models' clock tree arcs for the latest sink, run
signoff-14 (routed reports) and (hand-off)). Register and memory pin figures
are the mean of early and late arrival at each pin. The core_clk registers
are all 20,716 of them, the 15,497 behind the register group gates included.

=============================================  ===========  ===========
figure                                         SS           FF
=============================================  ===========  ===========
core_clk at the registers, earliest to latest  248.3 to     158.2 to
                                               270.6 ps     176.1 ps
core_clk at the registers, mean                259.4 ps     167.2 ps
core_clk at the memory clock pins              203.9 to     127.4 to
                                               215.2 ps     137.4 ps
core_clk skew over all sinks                   66.6 ps      48.7 ps
core_clk insertion, latest late arrival        293.0 ps     189.2 ps
core_clk latest sink in the model              277.3 ps     182.6 ps
lane clocks at the capture flops               49.2 to      27.4 to
                                               50.0 ps      27.9 ps
lane clocks, latest sink in the model          91.4 to      59.0 to
                                               97.8 ps      64.1 ps
=============================================  ===========  ===========

The specification's limits for core_clk are 350 ps of insertion and 80 ps of
skew, and this layout keeps 57.0 ps and 13.4 ps of them at SS. A tap beside
the register tree's root drives the memory clock branch, so the driver of
the core_clk pin does not charge that branch's wire ahead of the registers.
The tree's own buffers are SLVT, since with LVT buffers the latest sink of an
earlier netlist came within 0.03 ps of the insertion limit (run cts-04). At
TT the models give 213.1 ps for core_clk and 69.7 to 75.4 ps for the lane
clocks. The memory clock pins lead the registers on purpose (by 44.2 to
55.4 ps at SS and 29.7 to 39.7 ps at FF), so that the memories' 50 ps input
hold is met with few buffers.

In shift mode ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns period
outside. Our scan_clk insertion is not balanced against the top's, so the
top must hold ``scan_in`` until our mean clock arrival at the chain port
registers (sign-off's mean scan_clk arrival, 244.8 ps at SS and 158.4 ps at
FF in run signoff-14), with a lockup latch or a falling-edge launch on its
side.

Clock gates
-----------

core_clk reaches most of the road banks' and queues' registers through a
clock gate. Each gate is a kit clock gate behind ``clock_gate``, and its
test enable (SE) is tied to ``scan_en``, so every gate is open in shift mode.
The lane and ring clocks have no gates.

=========================================  =====  ======  ==================
gates                                      count  flops   cell after layout
=========================================  =====  ======  ==================
register groups, seven in each road bank   112    11,657  ``ICGx1`` (RVT)
queue entries, one each                    128    3,840   ``ICGx1`` (RVT)
memory clock pins, one each                36             ``ICGx8DC`` (LVT)
=========================================  =====  ======  ==================

The seven groups of a bank are its candidates, merge stage, read slots, test
stage data, write history, write port and visit path, and *Eure-MMT
specification*, Clock gating, gives their enables. Synthesis gives every
gate as ``ICGx1``. The layout keeps that size on the 240 register group
gates, each of which drives a small tree of its own, and sizes the 36 memory
gates up, since each drives a macro clock pin directly (routed netlist of
run signoff-14 (hand-off)).

Before the tree is built, each register group gate is moved to the middle of
its registers and its own tree is built first. The core_clk tree then takes
the time behind each gate as that sink's insertion delay, so the registers
behind the gates are balanced against the others, and the skew and
insertion above hold over all sinks. At SS the 15,497 registers behind the
gates see 250.0 to 270.6 ps, and the other 5,219 core_clk registers 248.3 to
265.4 ps, with a mean of 259.4 ps in both sets (run signoff-14 (routed
reports)).

Each enable comes from registers and is timed at its gate's clock pin, in
both modes at SS and FF (``make routed-reports``, run signoff-14 (routed
reports)):

===================  =====  ========  ========  ========  ========
gates                mode   setup SS  setup FF  hold SS   hold FF
===================  =====  ========  ========  ========  ========
240 register groups  func   +35.7     +425.0    +207.5    +103.1
36 memory ports      func   +323.8    +629.3    +200.0    +102.5
240 register groups  shift  +8822.8   +9212.1   +207.5    +103.1
36 memory ports      shift  +9110.9   +9416.4   +200.0    +102.5
===================  =====  ========  ========  ========  ========

Slacks are in ps. The tightest enable at SS is a queue entry's
(``u_xbar.g_bank[12].u_queue.g_slot[6]``), from the queue's age matrix
(``pair_older[9]``), and the tightest hold at FF is a constant memory's gate,
from the fitter's ``macro_ce[0]``.


Hold margin in the block
========================

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
block alone, so the top relies on the hold margin left in the block.

Hold repair aims at 13 ps at FF in both modes, and the block must keep at
least 10 ps at sign-off (see *Eure-MMT specification*, Hold margin).

======  =========================  =========================
mode    worst hold slack, FF       run
======  =========================  =========================
func    +12.7 ps                   signoff-14
shift   +12.8 ps                   signoff-14
======  =========================  =========================

The worst functional hold at FF is the ring input ``ring_in_data[7]`` into
``u_ring.in_data[7]``. It keeps +12.7 ps in run signoff-14 and +12.8 ps in
run signoff-14 (routed reports), which is under the 13 ps that hold repair
aims for but above the 10 ps limit. The worst shift-mode hold at FF is a
scan chain link inside bank 9's queue, from
``u_xbar.g_bank[9].u_queue.g_slot[1].cycle[3]`` to the scan input of
``g_slot[4].cycle[4]`` (+12.8 ps, run signoff-14), which is also under the
repair target and above the limit. After the ring input, the paths that
carry data keep the least hold at FF in lane 1's reset synchronizer
(+15.7 ps in run signoff-14 (routed reports), see `Path groups`_).

The routed hold repair keeps 5 ps more shift-mode hold in hand on the lane,
timing and ring inputs, and 12 ps more on the scan inputs, since sign-off
times an input into a late leaf with less hold than the flow (see *Eure-MMT
specification*, Hold margin). In run signoff-14 (routed reports) the worst
hold from a scan input at FF is +31.2 ps in the project's extraction
(``scan_in[4]`` into bank 12, see `Path groups`_).

The scan stitch keeps the flops behind one gate together in a chain, since a
link between two gates' trees shares only the top of the tree and needs a
hold buffer. The routed netlist holds 1,502 hold buffers (run signoff-14
(hand-off)).

Flat timing inside a top was not run, so the 4 to 6 ps gap comes from other
blocks and is not measured on this one.


Supply and IR drop
==================

VDD and VSS are LEF pins on the block's M9 straps (M8 and M9 form the block's
mesh). The chip's grid must land on the M9 straps along their length, either
by continuing them or by placing its bump vias on them. The block routes
signals on M1 to M7, and top-level signal wires must not cross it on M8 or
M9.

The 2% static drop per rail (14 mV at the typical 0.7 V) is shared between
the levels, because their drops add. Sign-off measures the block's share fed
at its M9 pins, on the workload's power, and the chip's grid from the bumps
down to those pins may use the rest. Each net's M9 straps are 5.4 um apart.

======  ===================  ===================  ==========
rail    block (at M9 pins)   top (bumps to pins)  run
======  ===================  ===================  ==========
VDD     1.32% (9.26 mV)      0.68% (4.74 mV)      signoff-14
VSS     1.17% (8.16 mV)      0.83% (5.84 mV)      signoff-14
======  ===================  ===================  ==========

Sign-off fed the grid over the 41 VDD and 42 VSS pin shapes on M9, on the
workload's 94.0 mW. The worst pins are the supply pins of road macros,
``g_bank[12]`` at (77.42, 16.08) um for VDD and ``g_bank[3]`` at
(77.42, 147.888) um for VSS. The figures are estimates, since they rest on
the macros' typical-only views and on the macro power estimates.

The chip's grid must meet its share at the block's workload power, and for
each of the four copies. We also report the block's drop with feeds at a
50 um bump pitch, as an estimate for planning (``make routed-reports``, run
signoff-14 (routed reports)). Each 25 um bump feeds the block's own M9
straps under it, so the figure holds what the block's grid does between
bumps, but no chip grid.

Rows that stop at a macro halo or at the core edge can run up to 5.0 um past
their last M5 strap pair, so the grid adds an M5 pair at every row end more
than half a pitch (2.7 um) past its last pair. On this floorplan that is
seven pairs, with the VSS strap at x = 31.896, 71.646, 91.350, 131.100,
179.592, 199.296 and 226.572 um and the VDD strap 0.192 um east of each,
and the routed layout of run signoff-14 holds all seven.

===============================================  ==========  ======  ======
macro load, estimate at 50 um bumps              macros      VDD     VSS
===============================================  ==========  ======  ======
the specification's 1.6 mW and 2.4 mW per macro  35.2 mW     1.46%   1.55%
the Liberty's per-edge energy added to these     99.0 mW     2.96%   3.00%
===============================================  ==========  ======  ======

At the specification's memory power, which judges the limit, the estimate of
run signoff-14 (routed reports) is 1.46% (10.23 mV) on VDD and 1.55%
(10.87 mV) on VSS. The worst spot on both rails is one full adder cell, at
(140.3, 88.3) um on VDD and (140.3, 88.0) um on VSS. Fed only at 50 um bumps,
the block would leave the chip's grid 0.54% on VDD and 0.45% on VSS. With the
Liberty's per-edge clock energy added to the memories the drop is over 2% on
both rails. The chip's grid must therefore
land on the M9 straps along their length, where sign-off measures 1.32% and
1.17% on the workload's power (memories 69.5 mW, run signoff-14), which
leaves the top 0.68% and 0.83%.


Scan
====

The block has 16 chains, stitched by location during layout, none across a
clock domain. Within a chain the flops behind one clock gate stay together
(see `Hold margin in the block`_). In shift mode ``scan_en`` is held at 1,
every reset is held high, and one scan clock (100 MHz) enters on all six
clock ports, so every domain's own tree shifts. ``scan_en`` also holds every
clock gate open, and the 15,497 flops behind the register group gates shift
only while it is high. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``. The reset synchronizers are not in any chain.

===============  ===========  ==================  ===============================
chains           clock port   flops per chain     run
===============  ===========  ==================  ===============================
0 and 5          core_clk     1,883               signoff-14
1 to 4, 6 to 10  core_clk     1,882               signoff-14
11 to 14         rx_clk0..3   425                 signoff-14
15               ring_clk     351                 signoff-14
===============  ===========  ==================  ===============================

A full load takes the longest chain, 1,883 cycles or 18.8 us at 100 MHz. In
run signoff-14 the scan shift simulation of the routed netlist passed
through all 16 chains (9,449 cycles, 121,024 bits compared, no netlist
finding). The proof of the shift hold exceptions passed on the routed
layout with 4 exceptions over 1,708 D pins, each held at SE = 1 (run
signoff-14). Outside shift mode ``scan_out`` toggles and carries no
meaning, and ``scan_en`` must be held low.


Resets
======

Every reset is active low, asserted asynchronously and released through
synchronizers in each domain that uses it, so each can be driven from its
own source in any order. Each must be held low for at least four cycles of
its clock with that clock running, since the flops behind the synchronizers
reset synchronously. A core reset also opens the seven register group gates
of every road bank, so the gated groups take their reset values in those
cycles. The 128 queue entry gates stay closed in reset, because the entries
have no reset and nothing reads a free entry.

===============  ===========  =====================================================
reset            domain       what a reset of this domain alone does
===============  ===========  =====================================================
``rst_rxN_n``    rx_clkN      lane N's capture, FIFOs and lane counters; hits in its
                              FIFOs are lost; the core and other lanes run on
``rst_core_n``   core_clk     core state, configuration and constants; the memories
                              are cleared within 300 core cycles of the release;
                              the lanes' FIFOs are drained meanwhile
``rst_ring_n``   ring_clk     the packet in flight is cut; nothing else changes
===============  ===========  =====================================================

*Eure-MMT interface*, section Resets, gives the first access after each
reset ends. In run signoff-14 the testbench's ``resets`` run, which resets
each domain alone in mid-traffic and accesses its ports in the first cycle
after, passed on the RTL and on both netlists. The four-state reset check of
the routed netlist (``make reset-x-netlist``, which ``make signoff`` runs)
passed too, with 2,589 core and 237 ring samples known after reset, and CI
runs the same check on the RTL (``make reset-x``).


Power
=====

The workload run draws 94.0 mW at TT (run signoff-14, 1,759 nJ over
18.71 us), against 93.9 mW in release 1.5 (run signoff-12). The figure is an
estimate, since the memories have a typical view only and their power counts
both the kit's per-edge clock energy and the specification's 1.6 mW and
2.4 mW per macro. The activity comes from a run without cell delays, so
glitch power is left out.

===================  ==========  ==========
group, as sign-off   signoff-12  signoff-14
splits it
===================  ==========  ==========
memories             69.5 mW     69.5 mW
sequential cells     12.1 mW     12.5 mW
clock tree           9.7 mW      9.7 mW
combinational cells  2.6 mW      2.3 mW
total                93.9 mW     94.0 mW
===================  ==========  ==========

The standard cells draw 24.5 mW, 0.1 mW more than in release 1.5. The clock
tree counts the 276 clock gates (0.4 mW) and the 2,058 clock buffers of
the final layout (run signoff-14). The specification estimated about 90 mW.

By unit, from ``make power-table`` on each run's power (each unit's flops,
the logic that feeds them and its clock gates; clock tree buffers apart):

=========================  ==========  ==========
unit                       signoff-12  signoff-14
=========================  ==========  ==========
road banks                 8.61 mW     8.53 mW
bank queues                0.84 mW     1.41 mW
clock tree buffers         9.29 mW     9.26 mW
control registers          1.23 mW     1.25 mW
hit FIFOs                  1.30 mW     1.29 mW
collector                  0.78 mW     0.78 mW
mappers                    0.62 mW     0.59 mW
fitter                     0.58 mW     0.58 mW
other units and outputs    1.14 mW     0.81 mW
memories                   69.51 mW    69.50 mW
total                      93.90 mW    94.00 mW
=========================  ==========  ==========

The bank queues hold 4,544 flops at depth 8 and draw their 1.41 mW with
their 128 entry gates (run signoff-14). Over the 0.0376 mm2 of the die the
block draws 2.5 W/mm2, most of it in the macro rows, so the bumps and straps
over the four copies need to be planned for it.


DRC and LVS
===========

Run signoff-14 on this layout:

* The router left no violation and no short, and none of the 118,356 signal
  nets is open. No net is routed above M7.
* The DRC deck ran on 79 of the die's 391 windows and judged no marker.
  89,014 markers lie in 15 rules that stock blocks break too, and are not
  judged.
* LVS was clean, with no short, no open and every port label on its pin.
  The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The memories are black boxes,
  taken as their LEF pins.

The kit has no antenna rules. The top's DRC must allow the memories' empty
cells.


Reset sequencing
================

The resets are independent, and each can be asserted alone while the other
domains run. Each must be held low for at least four cycles of its
clock with that clock running, since the flops behind the synchronizers
reset synchronously. At power-up, assert all six with the clocks running
and release them in any order. Then:

#. Poll ``STATUS`` over the ring until the answer has status 0x00. Status
   0x01 means the core is still clearing its memories, which ends within 300
   core cycles of ``rst_core_n`` rising.
#. Write ``CONTROL`` (window and bcr latency) and load the 1,024 road
   constants.
#. Let the timing block's strobes run, wait for one ``tim_bcr`` so that
   ``ref6`` follows its numbering, and raise ``tim_enable``.

Strobes must be at least 26 core cycles apart and are ignored until the core
is ready. After a core reset alone, repeat all three steps, since
configuration and constants are cleared. After a lane reset, words of the
first ten rx_clk cycles can be lost without a count.


Ring master
===========

The ring master keeps at most one transaction on the ring. It sends a
request only after the response to the previous one has come back. The
ring node frames back-to-back packets, so a request can follow any packet
at once and any packet can follow it.

A request that meets a pending one is dropped without a response. A packet
whose first byte arrives at the first or second ring_clk edge after a ring
reset is dropped whole, and one that starts at the third edge can be, so
after a ring reset the master starts its first packet at the fourth edge or
later. A ring reset loses the response of a request already in the core
(*Eure-MMT interface*, Ring reset alone), so the master needs a time-out.
All writes set a register or a constant word to a given value, so a write
whose response was lost can safely be sent again. A request sent after the
ring reset while that access still runs waits in the core until it has
ended, and is then answered with its own result.


Release 1.5
===========

This layout changes the RTL as listed at the top of these notes and changes
nothing that the top connects. Sign-off's frozen check held the ports, pin
shapes, pin order and outline to release 1.2's routed layout
(``flow/start_release12.def``, 0 changes each), and the port budgets and
constraints are unchanged, so the top connects this layout as it did
release 1.5. The abstract and the lane pins equal release 1.5's. The top
must take anew, and together:

* the timing models at SS, TT and FF,
* the constraints of both modes, with new reference registers (see
  `Constraints for the top`_),
* the build products (GDS, netlist and the SPEF of each corner).

Every bench run passes with the workload's 3.2 hits/ns without loss and a
latency of 21 cycles, as in release 1.5. Figures that changed:

==============================================  ===============  ===============
figure                                          release 1.5      this layout
                                                (signoff-12)     (signoff-14)
==============================================  ===============  ===============
func setup SS, hold FF                          +40.1, +11.6 ps  +37.4, +12.7 ps
shift hold FF                                   +11.6 ps         +12.8 ps
data paths, setup SS (project's extraction,     +37.9 ps         +25.1 ps
routed reports)
``cand_*`` clock-to-output late, SS / FF        509.3 / 289.4    515.6 / 287.1
(hand-off, ps)
``cand_*`` setup slack against budget, SS       +208.9 ps        +201.7 ps
(hand-off)
``ring_out_*`` clock-to-output late, SS         523.9 ps         460.5 ps
(hand-off)
core_clk insertion SS, skew SS (routed          340.2, 72.0 ps   293.0, 66.6 ps
reports)
core_clk latest sink in the model, SS           287.3 ps         277.3 ps
(hand-off)
mean scan_clk arrival, SS                       284.7 ps         244.8 ps
loaded latency on the workload                  25 cycles        23 cycles
power on the workload, estimate                 93.9 mW          94.0 mW
IR drop fed at 50 um bumps, VDD / VSS           1.19% / 1.04%    1.46% / 1.55%
(routed reports)
logic cells, placed cells                       109,084,         98,723,
                                                127,421          115,252
registers                                       20,720           22,777
routed utilization                              64.8%            64.4%
longest scan chain                              1,696            1,883
==============================================  ===============  ===============

Release 1.5 is commit 61142b5, whose release check was run release-06.
Release 1.4 (commit f9e964b, run release-05), release 1.3 (commit 5241555,
run release-04), release 1.2 (commit bb0a53b, run release-03) and release
1.1 (commit 1b76711) are superseded, with the same ports, pins and outline.


Open items
==========

Sign-off is open in run signoff-14 on the mutants check alone, and the
pending list holds that one row, ``eure_mmt:mutants:all``. The locked bench
catches 24 of 30 mutants drawn over all modules (80%, one more proved
equivalent), where 85% are needed, and 17 of 20 in control logic (85%),
which passes. The survivors are 9, 16, 20, 22, 29 and 30 over all modules
and 91, 99 and 106 in control logic, and the pending list names them.

Put into copies of the RTL, mutants 9, 22, 29 and 30 each fail the core unit
bench. Mutants 9 and 30 have failed it since commit c96f846, in which every bank
checks the scrubber's pacing and that a candidate starts unsettled. Mutants
16 and 20 fail no test. Sign-off does not count the unit bench, and the
locked bench takes no new runs, so the check stays open.

The block misses the required size of about 52,000 instances. Sign-off
counts 98,723 logic cells and the layout places 115,252 (run signoff-14),
about twice the required figure. The count lies under the ceiling of
104,000 that the locked limits give, and sign-off's own size check allows
156,000 (see *Eure-MMT specification*, Size).

In the dense draws, with every lane cycle carrying a track and about a third
of the tracks in bank 15 (``dense_stream_1`` to ``_26`` and
``mixed_stream_dense_1`` to ``_6``), no hit is lost at depth 8 or 16 (run
dense-01, see *Eure-MMT specification*, Bank cycle budget). At each depth,
4 of the 26 ``dense_stream`` runs still give a weaker second candidate of a
road, from the waiver below.

The read-bound runs ``scrub_stall_bound_1`` to ``_16`` are drawn for depth
16 and pass 16 of 16 there. Played at the default depth of 8, run 5 loses
10 hits, 6,470 of 6,480 accepted, and two candidates of its roads (run
dense-01).

The straggler wait is waived towards a stalled bank, because keeping it
there could close a loop. A bank that fires three roads within the straggler
wait, or a late lane beside such a bank, can therefore still give a weaker
candidate that leaves first (see *Eure-MMT specification*, Arbiter). The
admission hold leaves three further cases open, which the specification
lists as known weaknesses under Admission hold.

The start utilization stays met. The floorplan's effective utilization is
54.9% of the frozen core (run signoff-14's build), inside the window of 54 to
58% and under the planned 56%. The routed layout is at 64.4% (run signoff-14
(routed reports)).

These were not checked for the top:

* No top-level tool has read the views yet, and flat timing has not been
  compared with timing through the models. The models leave out exceptions
  with ``-through`` or ``-to``, which end inside the block.
* The GDS pins have not been compared with the LEF pins. LVS found every
  port label on its pin in the GDS.
* The constraints' reference registers are picked at SS. The gap this makes
  at FF was measured only on the layout of run handoff-05 (up to 2.7 ps),
  not on this layout.
