==============================
Eure-MMT integration notes
==============================

``eure_mmt`` is the road-coincidence trigger of one Micromegas sector, and
the chip carries four copies. Each is one flat hard block in ASAP7, timed at
1.0625 GHz at SS (0.63 V, 100 C), with 20 SRAM macros inside. The die is
229.284 x 164.16 um and the core 224.964 x 159.84 um, 2.16 um inside each die
edge. The ports, pin order, port budgets, formats and reset behaviour are
specified in *Eure-MMT interface*.

These notes are for release 1.4, commit f9e964b. Release 1.4 is
release 1.3 with two changes for power and supply. The clocks of 176
register groups that hold in most cycles are gated (see *Eure-MMT
specification*, Clock gating), which takes the workload power from 108.5 to
93.1 mW. The grid has an M5 strap pair of its own at every row end that lay
more than half a pitch past its last pair (see *Eure-MMT specification*,
Power grid and IR drop). The scan chains now keep the flops behind one gate
together. Release 1.4 has the ports, pin shapes, pin order, outline, port
budgets and constraints of release 1.3, which it supersedes.

The sign-off figures come from run signoff-11, which ran ``make signoff``
with the record option on the gated layout. The release check, run release-05,
rebuilt the same layout from a clean checkout of commit f9e964b (synthesized
netlist and routed DEF byte for byte signoff-11's) and ended SIGNOFF PASS
under the release bars with 31 checks, every figure equal to signoff-11's. The figures of the routed
reports come from run gating-02, the build of that layout. `Release 1.3`_
lists the figures that changed, and each table names the run that gave its
figures.


Hand-off set
============

The abstract, the timing views, the constraints and the lane pins are
committed in ``handoff/``. ``make handoff``, which ``make signoff`` runs,
writes every view into ``build/handoff/`` from the final routed database and
checks them, and ``make handoff-update`` copies the committed ones into
``handoff/``. Sign-off compares each committed copy with the one just built
(check ``rebuilt``), so a committed view cannot fall behind the layout
unnoticed. The layout, netlist and parasitics stay build products and are
never committed. Release 1.3's views stay in commit 5241555, release 1.2's
in commit bb0a53b (in ``eco/handoff/``) and release 1.1's in commit 1b76711.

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

The netlist has 222 ports and 117,527 instances (20 of them macros), the
SPEF 120,644 nets and the GDS 413 cells (``make handoff`` on the layout of
run gating-02). The abstract and the lane pins are byte for byte those of
release 1.3, and the lane pins in the routed layout are placed exactly as
the table in *Eure-MMT interface*, Pin order, gives them (88 pins on M4 of
the west edge, y from 10.812 to 153.372 um). The hand-off check compares the clock-to-output of every
output in each model with the block's own timing and passed with no fault.
The routed layout moves every output port driver that repair had pulled
from its pin back beside it, so that no wire of ours lies after the port's
last cell, which the models cannot show.

The committed timing views and constraints were written from the layout of
run gating-02. In run signoff-11 the ``rebuilt`` check held every committed
view to the one built from the judged layout and passed with 7 of 7 files.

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
clock         reference register (clock pin), gating-02
============  ============================================================
core_clk      ``u_collect.group_q[185]$_SDFFE_PP0P_``
rx_clk0       ``g_lane[0].g_plane[0].u_fifo.slot[1][6]$_DFFE_PP_``
rx_clk1       ``g_lane[1].g_plane[0].u_fifo.slot[0][10]$_DFFE_PP_``
rx_clk2       ``g_lane[2].g_plane[1].u_fifo.u_ready_sync.meta$_DFF_P_``
rx_clk3       ``g_lane[3].u_rx.fifo_overflows[3]$_DFF_P_``
ring_clk      ``u_ring.req_wdata[12]$_DFFE_PP_``
scan_clk      ``g_bank[14].u_bank.test_sstamp[2]$_SDFFE_PP0P_``
============  ============================================================

The register picked at SS is used at every corner (see `Open items`_). The
registers differ from release 1.3's, since the layout is new, and the
constraints are otherwise unchanged.


Sign-off
========

Run signoff-11 ran sign-off on the gated layout, with the record option
rather than the release bars, and ended ``SIGNOFF PASS`` with 30 checks
passed, the locked limits and the frozen check among them.
The frozen check held the ports, pin shapes, pin order and outline to
``flow/start_release12.def`` (0 changes each), which holds the die, core
rows, the 20 fixed macros and the pins of release 1.2's routed layout, and
the floorplan puts every signal pin back where that file has it. Antenna,
levels and faults did not apply (no antenna rules in the kit, no hardened
level, no planted fault). The run wrote a new record of 18 figures and so
compared none (check ``record``). Of the make steps before sign-off, the
reset check, the proof of the shift exceptions, the routed reports and the
hand-off views passed, and the scan shift step failed on its netlist check
alone (see `Scan`_).

Worst slack over the whole block, with extracted parasitics and 5% OCV (10%
on the macros, whose figures are estimates), run signoff-11:

======  =====  ===========  ===========  ===========
mode    check  SS           TT           FF
======  =====  ===========  ===========  ===========
func    setup  +56.0 ps     +93.1 ps     +111.8 ps
func    hold   +32.0 ps     +21.1 ps     +12.4 ps
shift   setup  +389.1 ps    +471.6 ps    +514.3 ps
shift   hold   +32.0 ps     +21.1 ps     +12.4 ps
======  =====  ===========  ===========  ===========

The worst functional setup path at SS runs inside the fitter, from
``u_fitter.c_mean_prec[0]`` to ``u_fitter.cand_data[42]``. At TT and FF it
is the scan input ``scan_in[11]`` into a lane capture flop's scan input. The
worst hold at FF, in both modes, is a scan chain link in bank 3 (see `Hold
margin in the block`_). The bench passed all 12 runs on the RTL, and the
gate-level runs passed on the synthesized and the final netlist (24 of 24).
The workload run offered and wrote 3.2 hits/ns without loss, and the latency
run gave 21 cycles against 24. Equivalence of the routed netlist with the
synthesized one and with the RTL passed with ``scan_en`` at 0, every
register's clock and reset included. Against the RTL, 10 of the 63,884
compare points rest on 20,000 random cycles rather than a proof. Coverage is
99.7% of lines and 98.7% of branches, and the mutants check caught 26 of 30
over all modules and 18 of 20 in control logic.

Path groups
-----------

Scan paths carry no data in the functional mode, and a scan path can hide
the margin of the paths that do, so ``make routed-reports`` times each group
of paths on its own, at SS and at FF, each corner in a session with its
libraries alone, on the routed layout with the project's extraction (run
gating-02). Scan inputs (SI pins) form their own group, and the other groups
end at D, reset and clock gate enable pins only. The lane rows give the
worst of the four lanes.

================  ========  ========  ========  ========  ====================================================
group             setup SS  setup FF  hold SS   hold FF   worst path
================  ========  ========  ========  ========  ====================================================
core_reg          +36.4     +412.9    +45.2     +15.4     setup: ``g_mapper[3].u_mapper.out[16]`` to
                                                          ``u_xbar.admit_waits[15]``; hold: a reset
                                                          synchronizer
core_gate         +115.9    +495.8    +181.4    +93.2     setup: a mapper output to a queue entry's clock
                                                          gate; hold: a bank's write enable to its memory's
                                                          clock gate
road_to_reg       +491.2    +572.4    +121.6    +144.8    road memory read data to ``merge_data`` (setup)
                                                          and ``side_stamps`` (hold)
reg_to_road       +282.5    +586.8    +85.9     +22.5     setup: ``read_en_q`` to the read enable; hold:
                                                          ``mem_mask_q`` to the write mask
constant_to_reg   +465.4    +570.2    +124.8    +144.6    constant memory read data to the fitter
reg_to_constant   +379.2    +623.4    +98.4     +25.3     ``u_fitter.macro_wdata`` to a constant memory
lane pins         +225.7    +238.9    +232.6    +260.4    lane data pins to the capture flops
lane registers    +587.4    +913.4    +49.2     +14.3     setup: ``fall_frame`` to a FIFO slot; hold:
                                                          ``rise_data[12]`` to a FIFO slot (lane 1)
lane to core      +629.0    +798.0                        FIFO slot to ``fifo_hit`` (max delay, no hold)
core to lane      +714.8    +835.7                        read side ready flag to its synchronizer (max
                                                          delay)
ring_reg          +8444.6   +9108.7   +50.4     +16.3     inside the ring node
ring_to_core      +303.3    +646.2                        ``u_ring.req_address`` to ``u_csr.read_select``
core_to_ring      +652.1    +788.9                        ``u_csr.core_ready`` to its synchronizer
timing_in         +267.1    +391.1    +95.1     +30.1     ``tim_strobe`` (setup) and ``tim_enable`` (hold) to
                                                          their flops
ring_in           +4327.3   +4521.9   +50.8     +14.7     setup: ``ring_in_valid`` to the ring buffer;
                                                          hold: ``ring_in_data[5]`` to ``u_ring.in_data[5]``
reset_in          +498.9    +722.5                        ``rst_rx0_n`` to a reset synchronizer
cand_out          +210.0    +344.7    +101.0    +41.2     ``cand_valid``, ``cand_data[23]``
ring_out          +4280.0   +4508.2   +290.7    +133.0    ``ring_out_data[5]``, ``ring_out_data[1]``
scan_in           +60.2     +113.7    +100.3    +36.9     setup: ``scan_in[11]`` to a lane flop's SI; hold:
                                                          ``scan_in[2]`` into bank 13
scan_chain        +342.2    +618.0    +32.1     +13.3     chain links (hold: two queue entries of bank 0)
scan_out          +121.1    +314.3    +196.4    +94.3     last chain flops to ``scan_out``
================  ========  ========  ========  ========  ====================================================

Slacks are in ps. The paths that carry data keep +36.4 ps of setup at SS and
+14.3 ps of hold at FF. The project's extraction reads less setup than
sign-off's on the crossbar's admission paths (+36.4 ps to
``admit_waits[15]``, while sign-off's worst is +56.0 ps in the fitter). Both
are positive, and sign-off's is the judged figure. The lane pins are timed
against their clock pin, and the crossings and reset inputs by their maximum
delays, with no hold check. The clock gate enables are listed by gate in
`Clock gates`_.


Port timing
===========

Slack against the budgets in *Eure-MMT interface*, section Port timing, on
the extracted layout with our 5% derates (10% on the macros), from ``make
handoff`` on the layout of run gating-02. The lanes are timed against their
clock pin, the other ports against the mean clock arrival.

========================  =============  ===========  ===========  ===========  ===========
ports                     budget         setup SS     hold SS      setup FF     hold FF
========================  =============  ===========  ===========  ===========  ===========
``tim_*``                 input 400 ps   +267.1 ps    +95.1 ps     +389.2 ps    +33.2 ps
``cand_*``                output 425 ps  +210.0 ps    +101.0 ps    +360.6 ps    +43.5 ps
lane 0 to lane 3 (worst)  pin window     +225.7 ps    +232.5 ps    +238.9 ps    +260.4 ps
``ring_in_*``             input 5.0 ns   +4327.2 ps   +50.8 ps     +4521.8 ps   +14.9 ps
``ring_out_*``            output 5.0 ns  +4280.0 ps   +290.7 ps    +4506.0 ps   +130.7 ps
========================  =============  ===========  ===========  ===========  ===========

The worst ``cand_*`` setup is on ``cand_valid`` and the worst hold on
``cand_data[36]``, at SS and at FF. The clock-to-output times below are the
models' at the constraints' 4 fF load, as the hand-off check reads them on
the same layout.

===============================  ===========  ===========  ===========
clock-to-output in the models    SS           TT           FF
===============================  ===========  ===========  ===========
``cand_*``, early to late        359.0 to     267.0 to     216.1 to
                                 486.0 ps     346.4 ps     270.3 ps
``ring_out_*``, late             460.1 ps     308.7 ps     225.6 ps
===============================  ===========  ===========  ===========

These times run from the clock pin and so hold the block's clock insertion.
The ring outputs carry the hold buffers that shift mode needs, so their
clock-to-output is long as well. The late ``cand_*`` time is 7.0 ps longer
at SS than in release 1.3 (479.0 ps in run release-04), while the
candidates' setup slack against their budget rose by 12.9 ps to the
+210.0 ps above. A top that planned its sector logic on release 1.3's
models must time it again with these.


Lane capture
============

Neither the link block nor this block deskews single bits, so the top must
route each lane's bits and clock from the link block as one group of matched
length. Inside the block, each lane's clock has its own short tree to its 42
capture flops, and no lane flop is behind a clock gate. The table gives, for
each lane, the insertion delay to the capture flops, the spread of data delay
minus clock delay across them, and the margin against the 300 ps pin window
on either side of each edge (``make routed-reports``, run gating-02). The
specification's limits are 150 ps of insertion and 50 ps of spread.

======  ====  =========  ======  ===========  ===========  =============
corner  lane  insertion  spread  setup        hold         clock pin
                           (ps)  margin       margin       slew
======  ====  =========  ======  ===========  ===========  =============
SS      0     49.8 ps    10.8    228.0 ps     232.6 ps     34.2 ps
SS      1     49.5 ps    8.9     229.1 ps     234.3 ps     32.7 ps
SS      2     50.5 ps    11.1    227.7 ps     233.1 ps     34.8 ps
SS      3     49.6 ps    12.5    225.7 ps     233.6 ps     33.9 ps
FF      0     27.7 ps    5.6     240.1 ps     260.6 ps     22.1 ps
FF      1     27.6 ps    4.6     240.7 ps     261.2 ps     21.1 ps
FF      2     28.3 ps    6.4     239.7 ps     260.4 ps     22.8 ps
FF      3     27.7 ps    6.6     238.9 ps     260.8 ps     21.9 ps
======  ====  =========  ======  ===========  ===========  =============

Every lane passes at both corners. The margins equal the lane slacks that
``make handoff`` reads with the committed constraints. The tightest setup
margins at SS are on falling-edge flops (``fall_data[10]`` of lane 0,
``fall_data[6]`` of lane 1, ``fall_data[11]`` of lane 2 and ``fall_data[9]``
of lane 3).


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
measured from the clock pin on the extracted layout of run gating-02 (``make
routed-reports`` for the registers, the models' clock tree arcs for the
latest sink). Register and memory pin figures are the mean of early and late
arrival at each pin. The core_clk registers are all 18,259 of them, the
13,769 behind the register group gates included.

=============================================  ===========  ===========
figure                                         SS           FF
=============================================  ===========  ===========
core_clk at the registers, earliest to latest  257.6 to     153.9 to
                                               275.8 ps     171.6 ps
core_clk at the registers, mean                267.1 ps     163.4 ps
core_clk at the memory clock pins              216.2 to     127.0 to
                                               223.5 ps     136.8 ps
core_clk skew over all sinks                   59.7 ps      44.6 ps
core_clk insertion, latest late arrival        297.4 ps     183.3 ps
core_clk latest sink in the model              249.2 ps     167.5 ps
lane clocks at the capture flops               49.5 to      27.6 to
                                               50.5 ps      28.3 ps
lane clocks, latest sink in the model          69.9 to      44.5 to
                                               92.3 ps      59.6 ps
=============================================  ===========  ===========

The specification's limits for core_clk are 350 ps of insertion and 80 ps of
skew. The tree's own buffers are SLVT, since with LVT buffers the latest
sink of an earlier netlist came within 0.03 ps of the limit (run cts-04). At
TT the models give 195.5 ps for core_clk and 53.0 to 70.6 ps for the lane
clocks. The memory clock pins are tapped ahead of the registers on purpose
(43.6 to 50.9 ps at SS, 26.5 to 36.4 ps at FF), so that the memories' 50 ps
input hold is met with few buffers.

In shift mode ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns period
outside. Our scan_clk insertion is not balanced against the top's, so the
top must hold ``scan_in`` until our mean clock arrival at the chain port
registers (sign-off's mean scan_clk arrival, 248.6 ps at SS and 152.9 ps at
FF in run signoff-11), with a lockup latch or a falling-edge launch on its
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
queue entries, one each                    64     2,112   ``ICGx1`` (RVT)
memory clock pins, one each                36             ``ICGx8DC`` (LVT)
=========================================  =====  ======  ==================

The seven groups of a bank are its candidates, merge stage, read slots, test
stage data, write history, write port and visit path, and *Eure-MMT
specification*, Clock gating, gives their enables. Synthesis gives every
gate as ``ICGx1``. The layout keeps that size on the 176 register group
gates, each of which drives a small tree of its own, and sizes the 36 memory
gates up, since each drives a macro clock pin directly (routed netlist of run
gating-02).

Before the tree is built, each register group gate is moved to the middle of
its registers and its own tree is built first. The core_clk tree then takes
the time behind each gate as that sink's insertion delay, so the registers
behind the gates are balanced against the others, and the skew and
insertion above hold over all sinks. At SS the 13,769 registers behind the
gates see 257.6 to 275.8 ps (mean 266.8 ps), and the other 4,490 core_clk
registers 260.6 to 273.0 ps (mean 267.7 ps, run gating-02).

Each enable comes from registers and is timed at its gate's clock pin, in
both modes at SS and FF (``make routed-reports``, run gating-02):

===================  =====  ========  ========  ========  ========
gates                mode   setup SS  setup FF  hold SS   hold FF
===================  =====  ========  ========  ========  ========
176 register groups  func   +115.9    +495.8    +200.6    +93.9
36 memory ports      func   +208.2    +577.2    +181.4    +93.2
176 register groups  shift  +8903.0   +9282.9   +200.6    +93.9
36 memory ports      shift  +8995.3   +9364.3   +181.4    +93.2
===================  =====  ========  ========  ========  ========

Slacks are in ps. The tightest enable at SS is a queue entry's
(``u_xbar.g_bank[11].u_queue.g_slot[2]``), from a mapper output through the
crossbar's request, and the tightest hold at FF is a visit path gate, from
``side_read_q`` in bank 9.


Hold margin in the block
========================

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
block alone, so the top relies on the hold margin left in the block.

The block is repaired to 13 ps at FF in both modes and must keep at least
10 ps at sign-off (see *Eure-MMT specification*, Hold margin).

======  =========================  =========================
mode    worst hold slack, FF       run
======  =========================  =========================
func    +12.4 ps                   signoff-11
shift   +12.4 ps                   signoff-11
======  =========================  =========================

In both modes the worst hold at FF is a scan chain link in bank 3,
``held_released`` to the scan input of ``next_valid`` (+12.4 ps). The
routed hold repair keeps 5 ps more shift-mode hold in hand on the lane,
timing and ring inputs, and 12 ps more on the scan inputs, since sign-off
times an input into a late leaf with less hold than the flow (see *Eure-MMT
specification*, Hold margin). In run gating-02 the worst hold from
a scan input at FF is +36.9 ps in the project's extraction (``scan_in[2]``
into bank 13, see `Path groups`_).

The scan stitch keeps the flops behind one gate together in a chain, since a
link between two gates' trees shares only the top of the tree and needed a
hold buffer. The hold repair of run gating-02 inserted 1,332 hold buffers,
against 5,073 with the chains stitched by place alone (run gating-01) and
1,001 in release 1.3.

Of the paths that carry data, the worst at FF is lane 1's ``rise_data[12]``
into a FIFO slot (+14.3 ps in the project's extraction, see `Path groups`_),
with the ring input ``ring_in_data[5]`` next (+14.7 ps). Flat timing inside a
top was not run, so the 4 to 6 ps gap comes from other blocks and is not
measured on this one.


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
VDD     1.32% (9.2 mV)       0.68% (4.8 mV)       signoff-11
VSS     1.17% (8.2 mV)       0.83% (5.8 mV)       signoff-11
======  ===================  ===================  ==========

Sign-off fed the grid over the 41 VDD and 42 VSS pin shapes on M9, on the
workload's 93.1 mW. The worst pins are the supply pins of road macros,
``g_bank[12]`` at (77.42, 16.08) um for VDD and ``g_bank[3]`` at
(77.42, 147.888) um for VSS, as in release 1.3. The memories draw what they
drew in release 1.3, so the gates leave these figures almost unchanged
(1.33% and 1.17% in run release-04). They are estimates, since they rest on
the macros' typical-only views and on the macro power estimates.

The chip's grid must meet its share at the block's workload power, and for
each of the four copies. We also report the block's drop with feeds at a
50 um bump pitch, as an estimate for planning (``make routed-reports``, run
gating-02). Each 25 um bump feeds the block's own M9 straps under it, so the
figure holds what the block's grid does between bumps, but no chip grid.

In release 1.3 this estimate rose to 1.81% on VDD and 1.91% on VSS. Some
rows ran up to 5.0 um past their last M5 strap pair, where they stop at a
macro halo or at the core edge, and a core_clk driver at one such row end
beside the constant memories was fed by the M1 and M2 rails alone (run
ir-02). Release 1.4's grid adds an M5 pair at every row end more than half a
pitch (2.7 um) past its last pair. On this floorplan that is seven pairs,
with the VSS strap at x = 31.896, 71.646, 91.350, 131.100, 179.592, 199.296
and 226.572 um and the VDD strap 0.192 um east of each. The routed layout of
run gating-02 holds these seven pairs beside release 1.3's straps.

===============================================  ==========  ======  ======
macro load, estimate at 50 um bumps              macros      VDD     VSS
===============================================  ==========  ======  ======
the specification's 1.6 mW and 2.4 mW per macro  35.2 mW     1.06%   1.16%
the Liberty's per-edge energy added to these     99.7 mW     2.86%   2.87%
===============================================  ==========  ======  ======

At the specification's memory power, which judges the limit, the estimate is
now 1.06% (7.4 mV) on VDD and 1.16% (8.1 mV) on VSS. The worst spot on VDD is a
full adder in the middle band between straps, at (158.9, 86.1) um, and no
longer a row end. Fed only at 50 um bumps, the block would leave
the chip's grid 0.94% on VDD and 0.84% on VSS. With the Liberty's per-edge
clock energy added to the memories the drop is over 2% on both rails, as in
release 1.3 (2.78% and 2.95%). The chip's grid must therefore land on the M9
straps along their length, where sign-off measures 1.32% and 1.17% on the
workload's power (memories 69.5 mW), which leaves the top 0.68% and 0.83%.


Scan
====

The block has 16 chains, stitched by location during layout, none across a
clock domain. Within a chain the flops behind one clock gate stay together
(see `Hold margin in the block`_). In shift mode ``scan_en`` is held at 1,
every reset is held high, and one scan clock (100 MHz) enters on all six
clock ports, so every domain's own tree shifts. ``scan_en`` also holds every
clock gate open, and the 13,769 flops behind the register group gates shift
only while it is high. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``. The reset synchronizers are not in any chain.

===============  ===========  ==================  ===========================
chains           clock port   flops per chain     run
===============  ===========  ==================  ===========================
0 to 4, 6 to 9   core_clk     1,659               gating-02
5 and 10         core_clk     1,658               gating-02
11 to 14         rx_clk0..3   425                 gating-02
15               ring_clk     351                 gating-02
===============  ===========  ==================  ===========================

A full load takes the longest chain, 1,659 cycles or 16.6 us at 100 MHz. In
run signoff-11 the scan shift simulation of the routed netlist passed
through all 16 chains (8,329 cycles, 106,688 bits compared). The step still
failed, because its netlist check traced each scan flop's clock to a clock
port and stopped at the gates, with 13,769 findings, one for every gated
flop. The check now follows a clock through a gate whose test enable comes
from ``scan_en``. With it the scan shift simulation of the routed netlist
passed in run release-05 (16 chains, 106,688 bits, no netlist finding). The proof of the shift hold exceptions passed on the
routed layout with 4 exceptions over 1,580 D pins, each held at SE = 1
(run signoff-11). Outside shift mode ``scan_out`` toggles and carries no
meaning, and ``scan_en`` must be held low.


Resets
======

Every reset is active low, asserted asynchronously and released through
synchronizers in each domain that uses it, so each can be driven from its
own source in any order. Each must be held low for at least four cycles of
its clock with that clock running, since the flops behind the synchronizers
reset synchronously. A core reset also opens the seven register group gates
of every road bank, so the gated groups take their reset values in those
cycles. The 64 queue entry gates stay closed in reset, because the entries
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
reset ends. In run signoff-11 the testbench's ``resets`` run, which resets
each domain alone in mid-traffic and accesses its ports in the first cycle
after, passed on the RTL and on both netlists. The four-state reset check of
the routed netlist (``make reset-x-netlist``, which ``make signoff`` runs)
passed too, with 2,589 core and 237 ring samples known after reset, and CI
runs the same check on the RTL (``make reset-x``).


Power
=====

The workload run draws 93.1 mW at TT (run signoff-11, 1,741 nJ over
18.71 us), against 108.5 mW in release 1.3 (run release-04). The figure is an
estimate, since the memories have a typical view only and their power counts
both the kit's per-edge clock energy and the specification's 1.6 mW and
2.4 mW per macro. The activity comes from a run without cell delays, so
glitch power is left out.

===================  ==========  ==========
group, as sign-off   release-04  signoff-11
splits it
===================  ==========  ==========
memories             69.5 mW     69.5 mW
sequential cells     25.1 mW     11.5 mW
clock tree           11.2 mW     9.5 mW
combinational cells  2.7 mW      2.5 mW
total                108.5 mW    93.1 mW
===================  ==========  ==========

The standard cells draw 23.6 mW, 15.5 mW less than in release 1.3, and
nearly all of the saving is in the flops, whose clock pins no longer toggle
while their gate is closed. The clock tree counts the 212 clock gates
(0.4 mW) and 1,611 core_clk buffers, against 410 in release 1.3, since each
register group gate drives a tree of its own. The specification estimated
about 90 mW.

By unit, from ``make power-table`` on signoff-11's power (each unit's flops,
the logic that feeds them and its clock gates; clock tree buffers apart):

=========================  ==========  ==========
unit                       release-04  signoff-11
=========================  ==========  ==========
road banks                 19.38 mW    8.48 mW
bank queues                3.61 mW     0.82 mW
clock tree buffers         10.94 mW    9.13 mW
control registers          1.24 mW     1.24 mW
hit FIFOs                  1.08 mW     1.11 mW
collector                  0.78 mW     0.78 mW
mappers                    0.63 mW     0.61 mW
fitter                     0.58 mW     0.58 mW
other units and outputs    0.79 mW     0.81 mW
memories                   69.51 mW    69.51 mW
total                      108.53 mW   93.06 mW
=========================  ==========  ==========

Over the 0.0376 mm2 of the die that is 2.5 W/mm2, most of it in the macro
rows, so the bumps and straps over the four copies need to be planned for
it.


DRC and LVS
===========

Run signoff-11 on this layout:

* The router left no violation and no short, and none of the 120,735 signal
  nets is open. No net is routed above M7.
* The DRC deck ran on 79 of the die's 391 windows and judged no marker.
  86,694 markers lie in 14 rules that stock blocks break too, and are not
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
request only after the response to the previous one has come back. The ring
node of release 1.4 takes a request's data shifted by one byte when another
packet follows the request at once, so with release 1.4 the master leaves
at least one idle ring cycle after each request. The mainline RTL frames
back-to-back packets and is not yet released. A request that meets a pending one, or that starts within three ring
cycles after a ring reset, can be dropped without a response, and a ring
reset loses the response of a request already in the core. The master
therefore needs a time-out. All writes set a register or a constant word to
a given value, so a write whose response was lost can safely be sent again.


Release 1.3
===========

Release 1.4 lowers the block's power and changes nothing that the top
connects. With the clock gates every bench run passes with release 1.3's
workload figures (3.2 hits/ns without loss, latency 21 cycles, loaded
latency 29 cycles, run signoff-11), and the row-end straps are M5 straps
inside the block. Sign-off's frozen check held
the ports, pin shapes, pin order and outline to release 1.2's routed layout
(``flow/start_release12.def``, 0 changes each), and the port budgets and
constraints are unchanged, so the top connects release 1.4 as it did
release 1.3. The abstract and the lane pins equal release 1.3's, while the
timing models, the reference registers of the constraints and the build
products are new, and the top must take them together. Figures that
changed:

==============================================  ===============  ===============
figure                                          release 1.3      release 1.4
                                                (release-04)
==============================================  ===============  ===============
func setup SS, hold FF (signoff-11)             +30.9, +12.2 ps  +56.0, +12.4 ps
shift hold FF (signoff-11)                      +12.2 ps         +12.4 ps
data paths, setup SS (project's extraction,     +11.6 ps         +36.4 ps
gating-02)
``cand_*`` clock-to-output late, SS / FF        479.0 / 268.2    486.0 / 270.3
(gating-02)
``cand_*`` setup slack against budget, SS       +197.1 ps        +210.0 ps
(gating-02)
``ring_out_*`` clock-to-output late, SS         445.2 ps         460.1 ps
(gating-02)
core_clk insertion SS, skew SS (gating-02)      295.2, 62.4 ps   297.4, 59.7 ps
mean scan_clk arrival, SS (signoff-11)          246.4 ps         248.6 ps
power on the workload, estimate (signoff-11)    108.5 mW         93.1 mW
IR drop at the M9 pins, VDD / VSS (signoff-11)  1.33% / 1.17%    1.32% / 1.17%
IR drop fed at 50 um bumps, VDD / VSS           1.81% / 1.91%    1.06% / 1.16%
(gating-02)
logic cells, placed cells (signoff-11)          103,726,         101,497,
                                                119,067          117,507
clock gates                                     36               212
==============================================  ===============  ===============

Release 1.3 (commit 5241555, run release-04) is superseded. It made the
block smaller than release 1.2 without changing what the top connects, and
release 1.4 changes its RTL only for the clock gates. Release 1.2 (commit
bb0a53b, run release-03) and release 1.1 (commit 1b76711) were superseded
before it with the same ports, pins and outline.


Open items
==========

Sign-off passed in run signoff-11, and the pending list is empty. Two
targets that release 1.3 closed stay met:

* Start utilization. Cells and macros take 54.2% of the frozen core in the
  floorplan check (run gating-02), inside the window of 54 to 58% and under
  the planned 56%. The routed layout is at 62.6%.
* Cell count. Sign-off counted 101,497 logic cells in run signoff-11, 2,503
  under the ceiling of 104,000 that the locked limits give.

``make signoff`` in run signoff-11 ended with its scan shift step failed,
from the netlist check that stopped at the clock gates (see `Scan`_). The
check follows the gates since commit 481c7cf, and every step of
``make signoff`` passed in the release check, run release-05.

These were not checked for the top:

* No top-level tool has read the views yet, and flat timing has not been
  compared with timing through the models. The models leave out exceptions
  with ``-through`` or ``-to``, which end inside the block.
* The GDS pins have not been compared with the LEF pins. LVS found every
  port label on its pin in the GDS.
* The constraints' reference registers are picked at SS. The gap this makes
  at FF was measured only on the layout of run handoff-05 (up to 2.7 ps).
