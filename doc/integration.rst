==============================
Eure-MMT integration notes
==============================

``eure_mmt`` is the road-coincidence trigger of one Micromegas sector, and
the chip carries four copies. Each is one flat hard block in ASAP7, timed at
1.0625 GHz at SS (0.63 V, 100 C), with 20 SRAM macros inside. The die is
229.284 x 164.16 um and the core 224.964 x 159.84 um, 2.16 um inside each die
edge. The ports, pin order, port budgets, formats and reset behaviour are
specified in *Eure-MMT interface*.

These notes are for release 1.3, commit 5241555, and their figures come from
run release-04, its release check. In release-04 ``make signoff`` built the
block from a clean checkout, from synthesis to GDS, ran the scan shift and
reset checks of the routed netlist and the proof of the shift exceptions,
wrote the routed reports and the hand-off views, and ran sign-off with the
release bars. Release 1.3 is release 1.2's RTL with two changes inside the
road banks, both for area. The write port takes its offsets from the test
stage, and the read capture forwards two of the three writes that the merge
stage forwarded, so the write history keeps one. Synthesis also uses the
small ``xp`` and ``x1p`` cell sizes (see *Eure-MMT specification*, Size and
RTL freeze). Release 1.3 has the ports, pin shapes, pin order, outline, port
budgets and constraints of release 1.2, which it supersedes. `Release 1.3`_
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
never committed. Release 1.2's views stay in commit bb0a53b (in
``eco/handoff/``), and release 1.1's in commit 1b76711.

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

In release-04 the netlist has 222 ports and 119,087 instances (20 of them
macros), the SPEF 122,242 nets and the GDS 418 cells. The abstract and the
lane pins are byte for byte those of release 1.2, and the lane pins in the
routed layout are placed exactly as the table in *Eure-MMT interface*, Pin
order, gives them (88 pins on M4 of the west edge, y from 10.812 to
153.372 um). The hand-off check compares the clock-to-output of every output
in each model with the block's own timing and passed with no fault. The
routed layout moves every output port driver that repair had pulled from its
pin back beside it, so that no wire of ours lies after the port's last cell,
which the models cannot show.

The committed views were written from the layout with the scan input hold
repair (commit 234b971, see `Hold margin in the block`_), and release-04
rebuilt that layout to the same routed DEF. Sign-off's ``rebuilt`` check in
release-04 held every committed view to the one built from the released
layout and passed with 7 of 7 files.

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
clock         reference register (clock pin), release-04
============  ============================================================
core_clk      ``g_bank[2].u_bank.next[71]$_SDFFE_PP0P_``
rx_clk0       ``g_lane[0].g_plane[1].u_fifo.wr_bin[0]$_DFFE_PP_``
rx_clk1       ``g_lane[1].g_plane[0].u_fifo.slot[4][2]$_DFFE_PP_``
rx_clk2       ``g_lane[2].g_plane[1].u_fifo.slot[1][13]$_DFFE_PP_``
rx_clk3       ``g_lane[3].g_plane[1].u_fifo.u_ready_sync.q$_DFF_P_``
ring_clk      ``u_ring.req_address[14]$_DFFE_PP_``
scan_clk      ``g_bank[13].u_bank.merge_data[35]$_SDFFE_PP0P_``
============  ============================================================

The register picked at SS is used at every corner (see `Open items`_). The
registers differ from release 1.2's, since the layout is new, and the
constraints are otherwise unchanged.


Sign-off
========

Run release-04 ran sign-off with the release bars, under which nothing may
be open, and ended ``SIGNOFF PASS`` with 31 checks passed, the locked limits,
the record of run signoff-09 and the frozen check among them. The frozen
check held the ports, pin shapes, pin order and outline to
``flow/start_release12.def`` (0 changes each), which holds the die, core
rows, the 20 fixed macros and the pins of release 1.2's routed layout
(``make start-def`` writes it), and the floorplan puts every signal pin back
where that file has it. Antenna, levels and faults did not apply (no antenna
rules in the kit, no hardened level, no planted fault). Every make step
before sign-off passed as well.

Worst slack over the whole block, with extracted parasitics and 5% OCV (10%
on the macros, whose figures are estimates), run release-04:

======  =====  ===========  ===========  ===========
mode    check  SS           TT           FF
======  =====  ===========  ===========  ===========
func    setup  +30.9 ps     +108.9 ps    +126.5 ps
func    hold   +32.0 ps     +20.3 ps     +12.2 ps
shift   setup  +391.3 ps    +472.1 ps    +513.3 ps
shift   hold   +32.0 ps     +20.3 ps     +12.2 ps
======  =====  ===========  ===========  ===========

The worst functional setup path at SS runs inside the crossbar, from
``u_xbar.reserved[11]`` to ``u_xbar.owner[18]``. The worst hold at FF, in
both modes, is a scan chain link in bank 12 (see `Hold margin in the
block`_). The bench passed all 12 runs on the RTL, and the gate-level runs
passed on the synthesized and the final netlist (24 of 24). The workload run
offered and wrote 3.2 hits/ns without loss, and the latency run gave 21
cycles against 24. Equivalence of the routed netlist with the synthesized
one and with the RTL passed with ``scan_en`` at 0. Against the RTL, 10 of
the 63,884 compare points rest on 20,000 random cycles rather than a proof.
Coverage is 99.7% of lines and 98.7% of branches, and the mutants check
caught 26 of 30 over all modules and 18 of 20 in control logic.

Path groups
-----------

Scan paths carry no data in the functional mode, and a scan path can hide
the margin of the paths that do, so ``make routed-reports`` times each group
of paths on its own, at SS and at FF, each corner in a session with its
libraries alone, on the routed layout with the project's extraction (run
release-04). Scan inputs (SI pins) form their own group, and the other
groups end at D and reset pins only. The lane rows give the worst of the
four lanes.

================  ========  ========  ========  ========  ====================================================
group             setup SS  setup FF  hold SS   hold FF   worst path
================  ========  ========  ========  ========  ====================================================
core_reg          +11.6     +400.1    +42.9     +15.4     setup: ``u_xbar.reserved[11]`` to
                                                          ``u_xbar.owner[19]``; hold: a reset synchronizer
core_gate         +437.8    +666.0    +185.2    +95.8     a bank's read or write enable to its memory's
                                                          clock gate
road_to_reg       +504.5    +567.7    +115.2    +133.0    road memory read data to ``merge_data`` (setup)
                                                          and ``side_stamps`` (hold)
reg_to_road       +372.5    +618.1    +84.3     +19.4     setup: ``mem_row_q`` to the write address; hold:
                                                          ``read_row_q`` to the read address
constant_to_reg   +477.3    +576.0    +118.2    +138.2    constant memory read data to the fitter
reg_to_constant   +449.5    +652.3    +99.5     +23.6     ``u_fitter.macro_wdata`` (setup) and
                                                          ``u_fitter.macro_we`` (hold) to a constant memory
lane pins         +225.1    +238.5    +233.6    +260.1    lane data pins to the capture flops
lane registers    +539.3    +896.0    +49.3     +14.8     setup: ``fall_frame`` to a FIFO slot; hold:
                                                          ``rise_data[2]`` to a FIFO slot (lane 1)
lane to core      +609.6    +784.4                        FIFO slot to ``fifo_hit`` (max delay, no hold)
core to lane      +703.5    +830.0                        read pointer to its synchronizer (max delay)
ring_reg          +8406.1   +9082.3   +50.9     +16.4     inside the ring node
ring_to_core      +161.6    +544.5                        ``u_ring.req_address`` to ``u_csr.read_select``
core_to_ring      +655.8    +774.7                        ``u_csr.core_ready`` to its synchronizer
timing_in         +263.3    +384.6    +93.4     +30.8     ``tim_bcr`` and ``tim_enable`` to their flops
ring_in           +4419.2   +4562.6   +51.4     +14.7     setup: ``ring_in_valid`` to the ring buffer;
                                                          hold: ``ring_in_data[7]`` to ``u_ring.in_data[7]``
reset_in          +353.2    +652.6                        ``rst_rx0_n`` to a reset synchronizer
cand_out          +197.1    +356.7    +104.1    +43.5     ``cand_valid``, ``cand_data[20]``
ring_out          +4299.5   +4514.1   +289.6    +127.6    ``ring_out_data[7]``, ``ring_out_data[2]``
scan_in           +72.8     +126.9    +58.8     +20.7     setup: ``scan_in[12]`` to a lane flop's SI; hold:
                                                          ``scan_in[5]`` into bank 11
scan_chain        +353.5    +641.2    +31.9     +13.1     chain links
scan_out          +130.7    +320.9    +180.8    +93.4     last chain flops to ``scan_out``
================  ========  ========  ========  ========  ====================================================

Slacks are in ps. The paths that carry data keep +11.6 ps of setup at SS and
+14.7 ps of hold at FF. The project's extraction reads less setup than
sign-off's on the crossbar's reservation paths (+11.6 ps to ``owner[19]``
against +30.9 ps to ``owner[18]``). Both are positive, and sign-off's is the
judged figure. The lane pins are timed against their clock pin, and the
crossings and reset inputs by their maximum delays, with no hold check.


Port timing
===========

Slack against the budgets in *Eure-MMT interface*, section Port timing, on
the extracted layout with our 5% derates (10% on the macros), from ``make
handoff`` in run release-04. The lanes are timed against their clock pin, the
other ports against the mean clock arrival.

========================  =============  ===========  ===========  ===========  ===========
ports                     budget         setup SS     hold SS      setup FF     hold FF
========================  =============  ===========  ===========  ===========  ===========
``tim_*``                 input 400 ps   +263.3 ps    +93.4 ps     +382.6 ps    +31.6 ps
``cand_*``                output 425 ps  +197.1 ps    +104.1 ps    +352.2 ps    +41.5 ps
lane 0 to lane 3 (worst)  pin window     +225.1 ps    +233.6 ps    +238.5 ps    +260.1 ps
``ring_in_*``             input 5.0 ns   +4419.1 ps   +51.4 ps     +4563.1 ps   +14.4 ps
``ring_out_*``            output 5.0 ns  +4299.5 ps   +289.6 ps    +4513.8 ps   +128.2 ps
========================  =============  ===========  ===========  ===========  ===========

The worst ``cand_*`` setup is on ``cand_valid`` and the worst hold on
``cand_data[20]``, at SS and at FF. The clock-to-output times below are the
models' at the constraints' 4 fF load, as the hand-off check of release-04
reads them.

===============================  ===========  ===========  ===========
clock-to-output in the models    SS           TT           FF
===============================  ===========  ===========  ===========
``cand_*``, early to late        351.5 to     262.6 to     213.1 to
                                 479.0 ps     343.5 ps     268.2 ps
``ring_out_*``, late             445.2 ps     301.3 ps     220.2 ps
===============================  ===========  ===========  ===========

These times run from the clock pin and so hold the block's clock insertion.
The ring outputs carry the hold buffers that shift mode needs, so their
clock-to-output is long as well. The late ``cand_*`` time is 52.1 ps longer
at SS than in release 1.2 (426.9 ps in run release-03), and the candidates'
setup slack against their budget fell by 53.0 ps to the +197.1 ps above. A
top that planned its sector logic on release 1.2's models must time it again
with these.


Lane capture
============

Neither the link block nor this block deskews single bits, so the top must
route each lane's bits and clock from the link block as one group of matched
length. Inside the block, each lane's clock has its own short tree to its 42
capture flops. The table gives, for each lane, the insertion delay to the
capture flops, the spread of data delay minus clock delay across them, and
the margin against the 300 ps pin window on either side of each edge
(``make routed-reports``, run release-04). The specification's limits are
150 ps of insertion and 50 ps of spread.

======  ====  =========  ======  ===========  ===========  =============
corner  lane  insertion  spread  setup        hold         clock pin
                           (ps)  margin       margin       slew
======  ====  =========  ======  ===========  ===========  =============
SS      0     49.9 ps    11.8    225.1 ps     233.7 ps     33.3 ps
SS      1     49.8 ps    9.6     227.9 ps     233.6 ps     33.1 ps
SS      2     49.1 ps    9.7     226.5 ps     234.7 ps     32.9 ps
SS      3     49.6 ps    8.2     228.5 ps     234.0 ps     34.1 ps
FF      0     28.0 ps    7.1     238.5 ps     260.1 ps     21.7 ps
FF      1     27.8 ps    5.5     240.2 ps     260.3 ps     21.4 ps
FF      2     27.4 ps    5.1     240.2 ps     260.9 ps     21.4 ps
FF      3     27.7 ps    4.6     241.0 ps     260.5 ps     22.2 ps
======  ====  =========  ======  ===========  ===========  =============

Every lane passes at both corners. The margins equal the lane slacks that
``make handoff`` reads with the committed constraints. The tightest setup
margins at SS are on falling-edge flops (``fall_data[9]`` of lanes 0 to 2
and ``fall_data[11]`` of lane 3).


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
measured from the clock pin on the extracted layout of run release-04
(``make routed-reports`` for the registers, the models' clock tree arcs for
the latest sink). Register and memory pin figures are the mean of early and
late arrival at each pin.

=============================================  ===========  ===========
figure                                         SS           FF
=============================================  ===========  ===========
core_clk at the registers, earliest to latest  258.2 to     157.1 to
                                               274.7 ps     173.4 ps
core_clk at the registers, mean                265.5 ps     163.9 ps
core_clk at the memory clock pins              212.3 to     123.8 to
                                               222.7 ps     133.1 ps
core_clk skew over all sinks                   62.4 ps      49.6 ps
core_clk insertion, latest late arrival        295.2 ps     186.4 ps
core_clk latest sink in the model              245.7 ps     172.8 ps
lane clocks at the capture flops               49.1 to      27.4 to
                                               49.9 ps      28.0 ps
lane clocks, latest sink in the model          69.3 to      44.6 to
                                               81.0 ps      54.0 ps
=============================================  ===========  ===========

The specification's limits for core_clk are 350 ps of insertion and 80 ps of
skew. The tree's own buffers are SLVT, since with LVT buffers the latest
sink of an earlier netlist came within 0.03 ps of the limit (run cts-04). At
TT the models give 197.4 ps for core_clk and 52.9 to 63.0 ps for the lane
clocks. The memory clock pins are tapped ahead of the registers on purpose
(42.8 to 53.2 ps at SS, 30.8 to 40.1 ps at FF), so that the memories' 50 ps
input hold is met with few buffers.

In shift mode ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns period
outside. Our scan_clk insertion is not balanced against the top's, so the
top must hold ``scan_in`` until our mean clock arrival at the chain port
registers (sign-off's mean scan_clk arrival, 246.4 ps at SS and 153.0 ps at
FF in run release-04), with a lockup latch or a falling-edge launch on its
side.


Hold margin in the block
========================

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
block alone, so the top relies on the hold margin left in the block.

The block is repaired to 13 ps at FF in both modes and must keep at least
10 ps at sign-off (see *Eure-MMT specification*, Hold margin).

======  =========================  =========================
mode    worst hold slack, FF       run
======  =========================  =========================
func    +12.2 ps                   release-04
shift   +12.2 ps                   release-04
======  =========================  =========================

In both modes the worst hold at FF is a scan chain link in bank 12,
``merge_data[26]`` to the scan input of ``mem_offset_mask_q[0]``
(+12.2 ps). The routed hold repair keeps 5 ps more hold in hand on the lane,
timing and ring inputs than on the other ends, since run eco-01 read +9.1 ps
from ``scan_in[5]`` on an early layout of release 1.2 (see *Eure-MMT
specification*, RTL freeze). Run signoff-09, the record run on the first
layout of release 1.3, read +7.7 ps in shift mode at FF from ``scan_in[5]``
into the scan input of ``g_bank[11].u_bank.side_stamps[2]`` with those 5 ps,
under the 10 ps, and the ECO's scan input repair (commit d2ecde9), which
keeps 12 ps in hand on the scan inputs, fixed it. In release-04 that path is
still the worst from a scan input at FF, with +16.2 ps in sign-off's
shift-mode timing and +20.7 ps in the project's extraction (see `Path
groups`_).

Of the paths that carry data, the worst at FF is the ring input
``ring_in_data[7]`` into ``u_ring.in_data[7]`` (+14.7 ps in the project's
extraction, see `Path groups`_). Flat timing inside a top was not run, so
the 4 to 6 ps gap comes from other blocks and is not measured on this one.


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
VDD     1.33% (9.3 mV)       0.67% (4.7 mV)       release-04
VSS     1.17% (8.2 mV)       0.83% (5.8 mV)       release-04
======  ===================  ===================  ==========

Sign-off fed the grid over the 41 VDD and 42 VSS pin shapes on M9, on the
workload's 108.5 mW. The worst pins are the supply pins of road macros,
``g_bank[12]`` at (77.42, 16.08) um for VDD and ``g_bank[3]`` at
(77.42, 147.888) um for VSS, as in release 1.2. These figures are estimates,
since they rest on the macros' typical-only views and on the macro power
estimates.

The chip's grid must meet its share at the block's workload power, and for
each of the four copies. We also report the block's drop with feeds at a
50 um bump pitch, as an estimate for planning (``make routed-reports``, run
release-04). Each 25 um bump feeds the block's own M9 straps under it, so the
figure holds what the block's grid does between bumps, but no chip grid. The
limit is judged at the memory power that the specification states, 1.6 mW
and 2.4 mW per macro (35.2 mW), where it is 1.81% on VDD and 1.91% on VSS,
against 1.36% and 1.32% in release 1.2 (run release-03). The average drop
fell (2.39 mV against 2.63 mV on VDD), so the rise lies in the worst spot,
whose cause we have not traced. Fed only at 50 um bumps, the block would
leave the chip's grid 0.19% on VDD and 0.09% on VSS. As a sensitivity, with
the Liberty's per-edge clock energy added to the memories (97.1 mW), the
drop is 2.78% on VDD and 2.95% on VSS. The chip's grid must therefore land
on the M9 straps along their length, where sign-off measures 1.33% and
1.17% on the workload's power (memories 69.5 mW), which leaves the top 0.67%
and 0.83%.


Scan
====

The block has 16 chains, stitched by location during layout, none across a
clock domain. In shift mode ``scan_en`` is held at 1, every reset is held
high, and one scan clock (100 MHz) enters on all six clock ports, so every
domain's own tree shifts. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``. The reset synchronizers are not in any chain.

===============  ===========  ==================  ===========================
chains           clock port   flops per chain     run
===============  ===========  ==================  ===========================
0 to 4, 6 to 9   core_clk     1,659               release-04
5 and 10         core_clk     1,658               release-04
11 to 14         rx_clk0..3   425                 release-04
15               ring_clk     351                 release-04
===============  ===========  ==================  ===========================

A full load takes the longest chain, 1,659 cycles or 16.6 us at 100 MHz.
The scan shift simulation of the routed netlist passed through all 16 chains
(8,329 cycles, 106,688 bits compared, run release-04). The proof of the
shift hold exceptions passed on the routed layout with 4 exceptions over
1,580 D pins, each held at SE = 1. Outside shift mode ``scan_out`` toggles
and carries no meaning, and ``scan_en`` must be held low.


Resets
======

Every reset is active low, asserted asynchronously and released through
synchronizers in each domain that uses it, so each can be driven from its
own source in any order. Each must be held low for at least four cycles of
its clock with that clock running, since the flops behind the synchronizers
reset synchronously.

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
reset ends. In release-04 the testbench's ``resets`` run, which resets each
domain alone in mid-traffic and accesses its ports in the first cycle after,
passed on the RTL and on both netlists. The four-state reset check of the
routed netlist (``make reset-x-netlist``, which ``make signoff`` runs) passed
too, with 2,589 core and 237 ring samples known after reset, and CI runs the
same check on the RTL (``make reset-x``).


Power
=====

The workload run draws 108.5 mW at TT (run release-04, 2,030 nJ over
18.71 us). The figure is an estimate, since the memories have a typical view
only and their power counts both the kit's per-edge clock energy and the
specification's 1.6 mW and 2.4 mW per macro. The activity comes from a run
without cell delays, so glitch power is left out.

===================  ==========
group                power, TT
===================  ==========
memories             69.5 mW
sequential cells     25.1 mW
clock tree           11.2 mW
combinational cells  2.7 mW
total                108.5 mW
===================  ==========

Over the 0.0376 mm2 of the die that is 2.9 W/mm2, most of it in the macro
rows, so the bumps and straps over the four copies need to be planned for
it. Release 1.2 drew 111.6 mW on the same run (release-03), and the cells
account for the 3.0 mW less, since the memories draw the same.


DRC and LVS
===========

Run release-04 on this layout:

* The router left no violation and no short, and none of the 122,361 signal
  nets is open. No net is routed above M7.
* The DRC deck ran on 79 of the die's 391 windows and judged no marker.
  87,794 markers lie in 14 rules that stock blocks break too, and are not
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
request only after the response to the previous one has come back, which
also leaves the idle cycles between packets that the nodes need to frame
them. A request that meets a pending one, or that starts within three ring
cycles after a ring reset, can be dropped without a response, and a ring
reset loses the response of a request already in the core. The master
therefore needs a time-out. All writes set a register or a constant word to
a given value, so a write whose response was lost can safely be sent again.


Release 1.3
===========

Release 1.3 makes the block smaller and changes nothing that the top
connects. Its two RTL changes lie inside the road banks and change no
candidate, no counter and not the scrubber's bound. Only the offsets of
bytes emptied on the visit path differ inside the road memory (see *Eure-MMT
specification*, RTL freeze). Synthesis uses the small ``xp`` and ``x1p``
sizes, while the layout still bars the HB delay cells and keeps
``BUFx3_ASAP7_75t_SL`` as the port buffer, as in release 1.2. Sign-off counts
103,726 logic cells, against 114,185 in release 1.2, and the routed layout
has 119,067 placed cells where release 1.2 had 127,143.

Sign-off's frozen check held the ports, pin shapes, pin order and outline to
release 1.2's routed layout (``flow/start_release12.def``, 0 changes each),
and the port budgets and constraints are unchanged, so the top connects
release 1.3 as it did release 1.2. The hand-off views are renewed (see
`Hand-off set`_). The abstract and the lane pins equal release 1.2's, while
the timing models, the reference registers of the constraints and the build
products are new, and the top must take them together. Figures that changed:

==============================================  ===============  ===============
figure                                          release-03       release-04
==============================================  ===============  ===============
func setup SS, hold FF                          +42.5, +12.5 ps  +30.9, +12.2 ps
shift hold FF                                   +12.5 ps         +12.2 ps
data paths, setup SS (project's extraction)     +23.7 ps         +11.6 ps
``cand_*`` clock-to-output late, SS / FF        426.9 / 237.0    479.0 / 268.2
``cand_*`` setup slack against budget, SS       +250.1 ps        +197.1 ps
``ring_out_*`` clock-to-output late, SS         449.0 ps         445.2 ps
core_clk insertion SS, skew SS                  279.1, 58.8 ps   295.2, 62.4 ps
mean scan_clk arrival, SS                       240.2 ps         246.4 ps
power on the workload (estimate)                111.6 mW         108.5 mW
IR drop fed at 50 um bumps, VDD / VSS           1.36% / 1.32%    1.81% / 1.91%
logic cells, placed cells                       114,185,         103,726,
                                                127,143          119,067
routed utilization                              70.4%            62.5%
longest scan chain                              1,768            1,659
==============================================  ===============  ===============

The drop at the block's M9 pins, which sign-off judges, is unchanged at 1.33%
and 1.17%, so the chip grid's share stays as it was.

Release 1.2 (commit bb0a53b, run release-03) is superseded. It let a
stalled bank's scrub visits go on on its idle memory ports (see *Eure-MMT
specification*, Scrubber), which release 1.3 keeps, and it superseded
release 1.1 (commit 1b76711) with the same ports, pins and outline. It was
built as a functional ECO on a copy of the frozen tree and has since been
folded into the mainline, and commit bb0a53b still builds it with its
``eco-*`` targets.


Open items
==========

Sign-off passed in run release-04 with the release bars, and the pending
list is empty. Release 1.3 closes the two items that release 1.2 left open:

* Start utilization. Cells and macros take 54.6% of the frozen core in the
  floorplan check (run size-07), inside the window of 54 to 58% and under
  the planned 56%. The routed layout of release-04 is at 62.5%.
* Cell count. Sign-off counted 103,726 logic cells in release-04, 274 under
  the ceiling of 104,000 that the locked limits give.

These were not checked for the top:

* No top-level tool has read the views yet, and flat timing has not been
  compared with timing through the models. The models leave out exceptions
  with ``-through`` or ``-to``, which end inside the block.
* The GDS pins have not been compared with the LEF pins. LVS found every
  port label on its pin in the GDS.
* The constraints' reference registers are picked at SS. The gap this makes
  at FF was measured only on the layout of run handoff-05 (up to 2.7 ps).
