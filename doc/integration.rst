==============================
Eure-MMT integration notes
==============================

``eure_mmt`` is the road-coincidence trigger of one Micromegas sector, and
the chip carries four copies. Each is one flat hard block in ASAP7, timed at
1.0625 GHz at SS (0.63 V, 100 C), with 20 SRAM macros inside. The die is
229.284 x 164.16 um and the core 224.964 x 159.84 um, 2.16 um inside each die
edge. The ports, pin order, port budgets, formats and reset behaviour are
specified in *Eure-MMT interface*.

These notes are for release 1.2, commit bb0a53b, and its figures come from
run release-03, its release check. Release 1.2 was built as a functional ECO,
a patch applied to a copy of the frozen tree. In release-03
``make eco-signoff`` rebuilt the frozen block and then the ECO from a clean
checkout, from synthesis to GDS, wrote the hand-off views and the routed
reports, and ran sign-off with the release bars on the ECO's layout. The RTL
holds the three changes that followed the freeze (the next candidate
register in each bank, the arbiter's compare of waiting candidates and the
admission hold's stamp after the candidate's) and the visits of a frozen
bank (see *Eure-MMT specification*, RTL freeze). Release 1.2 has the ports,
pin shapes, pin order, outline, port budgets and constraints of release 1.1
(run release-02), which it supersedes; `Release 1.2`_ lists the figures that
changed. Each table names the run that gave its figures.

Since then the ECO has been folded into the mainline. The tree holds release
1.2's RTL, and ``make signoff`` builds and judges it. The ``eco-*`` targets
are gone from the mainline, and commit bb0a53b still builds release 1.2 with
them. The folded mainline has not been signed off on its own yet (its
confirmation run, fold-01, has given no figures so far), so no figure in
these notes comes from it.


Hand-off set
============

The abstract, the timing views, the constraints and the lane pins of
release 1.2 are committed in ``handoff/``. ``make handoff``, which
``make signoff`` runs, writes every view into ``build/handoff/`` from the
final routed database and checks them, and ``make handoff-update`` copies
the committed ones into ``handoff/``. Sign-off compares each committed copy
with the one just built (check ``rebuilt``), so a committed view cannot fall
behind the layout unnoticed. The layout, netlist and parasitics stay build
products and are never committed. In release-03 the views were written in
the ECO's copy and committed in ``eco/handoff/``. The fold moved them into
``handoff/`` unchanged, in place of release 1.1's, which stay in commit
1b76711.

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

In release-03 the netlist has 222 ports and 127,163 instances, the SPEF
130,319 nets and the GDS 308 cells. The committed views are those of this
layout, and sign-off's ``rebuilt`` check passed with 7 of 7 files. The lane
pins in the routed layout are placed exactly as the table in *Eure-MMT
interface*, Pin order, gives them. The hand-off check compares the
clock-to-output of every output in each model with the block's own timing
and passed with no fault. Since run handoff-06 the routed ECO moves every
output port driver that repair had pulled from its pin back beside it, so
that no wire of ours lies after the port's last cell, which the models
cannot show.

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

============  ======================================================
clock         reference register (clock pin), release-03
============  ======================================================
core_clk      ``g_bank[5].u_bank.waiting[36]$_SDFFE_PP0P_``
rx_clk0       ``g_lane[0].g_plane[0].u_fifo.slot[7][18]$_DFFE_PP_``
rx_clk1       ``g_lane[1].u_lane_reset.u_stage1``
rx_clk2       ``g_lane[2].g_plane[0].u_fifo.slot[3][9]$_DFFE_PP_``
rx_clk3       ``g_lane[3].u_rx.overflow_q[0]$_DFF_P_``
ring_clk      ``u_ring.req_wdata[1]$_DFFE_PP_``
scan_clk      ``g_bank[13].u_bank.merge_data[51]$_SDFFE_PP0P_``
============  ======================================================

The register picked at SS is used at every corner (see `Open items`_).


Sign-off
========

Run release-03 ran sign-off with the release bars, under which nothing may
be open, and ended ``SIGNOFF PASS`` with 31 checks passed, the locked
limits, the record of eco-01 and the frozen check among them. The frozen
check held the ports, pin shapes, pin order and outline to the routed
database of release 1.1 (0 changes each). Antenna, levels and faults did not
apply (no antenna rules in the kit, no hardened level, no planted fault).
Every step of ``make signoff``, then run in the ECO's copy, passed as well.
Since the fold the frozen check compares with ``flow/start_release12.def``,
which holds the die, core rows, the 20 fixed macros and the pins of release
1.2's routed layout (``make start-def`` writes it), and the floorplan puts
every signal pin back where that file has it.

Worst slack over the whole block, with extracted parasitics and 5% OCV (10%
on the macros, whose figures are estimates):

======  =====  ===========  ===========  ===========
mode    check  SS           TT           FF
======  =====  ===========  ===========  ===========
func    setup  +42.5 ps     +93.3 ps     +113.3 ps
func    hold   +33.5 ps     +22.3 ps     +12.5 ps
shift   setup  +397.1 ps    +477.7 ps    +521.1 ps
shift   hold   +33.5 ps     +22.3 ps     +12.5 ps
======  =====  ===========  ===========  ===========

The worst functional setup path at SS runs from bank 0's watermark
``g_bank[0].u_bank.wm[5]`` to ``g_bank[15].u_bank.held_released``. The worst
hold at FF, in both modes, is a scan chain link in the crossbar's queue of
bank 12 (``entry[100]`` to the scan input of ``entry[12]``). The bench passed
all 12 runs on the RTL, and the gate-level runs passed on the synthesized and
the final netlist (24 of 24). The workload run offered and wrote 3.2 hits/ns
without loss, and the latency run gave 21 cycles against 24. Equivalence of
the routed netlist with the synthesized one and with the RTL passed with
``scan_en`` at 0. Against the RTL, 10 of the 67,484 compare points rest on
20,000 random cycles rather than a proof. Coverage is 99.7% of lines and
98.7% of branches, and the mutants check caught 26 of 30 over all modules and
18 of 20 in control logic.

Path groups
-----------

Scan paths carry no data in the functional mode, and a scan path can hide
the margin of the paths that do, so ``make routed-reports`` times each group
of paths on its own, at SS and at FF, each corner in a session with its
libraries alone, on the routed layout with the project's extraction (run
release-03). Scan inputs (SI pins) form their own group, and the other
groups end at D and reset pins only. The lane rows give the worst of the
four lanes.

================  ========  ========  ========  ========  ====================================================
group             setup SS  setup FF  hold SS   hold FF   worst path
================  ========  ========  ========  ========  ====================================================
core_reg          +23.7     +407.1    +50.0     +15.6     setup: ``g_bank[0].u_bank.wm[5]`` to
                                                          ``g_bank[15].u_bank.held_released``; hold: a
                                                          lane reset synchronizer
core_gate         +413.8    +669.3    +193.7    +103.6    a bank's write or read enable to its memory's
                                                          clock gate
road_to_reg       +531.9    +594.9    +109.7    +127.9    road memory read data to ``merge_data``
reg_to_road       +409.9    +638.3    +80.1     +21.0     setup: ``mem_offsets_q`` to write data; hold:
                                                          ``mem_row_q`` to the write address
constant_to_reg   +500.6    +589.2    +124.6    +146.1    constant memory read data to the fitter
reg_to_constant   +483.6    +679.8    +97.7     +23.3     ``u_fitter.macro_wdata`` to a constant memory
lane pins         +223.7    +237.7    +233.4    +260.8    lane data pins to the capture flops
lane registers    +553.9    +886.7    +50.3     +15.9     setup: ``fall_frame`` to a FIFO slot; hold: a
                                                          lane reset synchronizer
lane to core      +610.6    +783.2                        FIFO slot to ``fifo_hit`` (max delay, no hold)
core to lane      +710.5    +834.1                        read pointer to its synchronizer (max delay)
ring_reg          +8742.3   +9240.5   +49.3     +15.7     inside the ring node
ring_to_core      +270.2    +633.9                        ``u_ring.req_address`` to ``u_csr.read_select``
core_to_ring      +737.7    +846.0                        ``u_csr.core_ready`` to its synchronizer
timing_in         +305.4    +405.2    +67.5     +22.5     ``tim_strobe`` and ``tim_enable`` to their flops
ring_in           +4353.2   +4538.7   +52.0     +15.3     setup: ``ring_in_valid`` to the ring buffer;
                                                          hold: ``ring_in_data[3]`` to ``u_ring.in_data[3]``
reset_in          +474.2    +709.3                        ``rst_rx0_n`` to a reset synchronizer
cand_out          +250.1    +377.9    +103.8    +39.1     ``cand_valid``, ``cand_data[27]``
ring_out          +4301.1   +4516.3   +282.8    +128.2    ``ring_out_data[5]``, ``ring_out_data[2]``
scan_in           +56.4     +114.0    +62.4     +20.6     setup: ``scan_in[12]`` to a lane flop's SI; hold:
                                                          ``scan_in[9]`` into bank 9
scan_chain        +382.7    +659.1    +34.0     +13.0     chain links
scan_out          +145.6    +321.5    +182.5    +91.8     last chain flops to ``scan_out``
================  ========  ========  ========  ========  ====================================================

Slacks are in ps. The paths that carry data keep +23.7 ps of setup at SS and
+15.3 ps of hold at FF. The project's extraction reads 18.7 ps less setup
than sign-off's on the ``wm[5]`` to ``held_released`` path (+23.7 against
+42.5 ps); both are positive, and sign-off's is the judged figure. The lane
pins are timed against their clock pin, and the crossings and reset inputs
by their maximum delays, with no hold check.


Port timing
===========

Slack against the budgets in *Eure-MMT interface*, section Port timing, on
the extracted layout with our 5% derates (10% on the macros), from ``make
handoff`` in run release-03. The lanes are timed against their clock pin, the
other ports against the mean clock arrival.

========================  =============  ===========  ===========  ===========  ===========
ports                     budget         setup SS     hold SS      setup FF     hold FF
========================  =============  ===========  ===========  ===========  ===========
``tim_*``                 input 400 ps   +305.4 ps    +67.5 ps     +409.1 ps    +19.2 ps
``cand_*``                output 425 ps  +250.1 ps    +103.8 ps    +378.2 ps    +42.9 ps
lane 0 to lane 3 (worst)  pin window     +223.7 ps    +233.4 ps    +237.7 ps    +260.8 ps
``ring_in_*``             input 5.0 ns   +4353.2 ps   +52.0 ps     +4538.5 ps   +15.4 ps
``ring_out_*``            output 5.0 ns  +4301.1 ps   +282.8 ps    +4516.4 ps   +128.0 ps
========================  =============  ===========  ===========  ===========  ===========

The worst ``cand_*`` setup is on ``cand_valid`` at SS and FF, and the worst
hold on ``cand_data[16]`` at SS and ``cand_data[27]`` at FF. The
clock-to-output times below are the models' at the constraints' 4 fF load, as
the hand-off check of release-03 reads them.

===============================  ===========  ===========  ===========
clock-to-output in the models    SS           TT           FF
===============================  ===========  ===========  ===========
``cand_*``, early to late        338.5 to     249.6 to     199.5 to
                                 426.9 ps     304.6 ps     237.0 ps
``ring_out_*``, late             449.0 ps     302.3 ps     221.7 ps
===============================  ===========  ===========  ===========

These times run from the clock pin and so hold the block's clock insertion.
The ring outputs carry the hold buffers that shift mode needs, so their
clock-to-output is longer than the candidates'.


Lane capture
============

Neither the link block nor this block deskews single bits, so the top must
route each lane's bits and clock from the link block as one group of matched
length. Inside the block, each lane's clock has its own short tree to its 42
capture flops. The table gives, for each lane, the insertion delay to the
capture flops, the spread of data delay minus clock delay across them, and
the margin against the 300 ps pin window on either side of each edge
(``make routed-reports``, run release-03). The specification's limits are
150 ps of insertion and 50 ps of spread.

======  ====  =========  ======  ===========  ===========  =============
corner  lane  insertion  spread  setup        hold         clock pin
                           (ps)  margin       margin       slew
======  ====  =========  ======  ===========  ===========  =============
SS      0     50.1 ps    13.3    223.7 ps     234.8 ps     34.7 ps
SS      1     49.9 ps    12.7    224.1 ps     235.6 ps     32.4 ps
SS      2     50.2 ps    12.1    225.0 ps     235.1 ps     34.0 ps
SS      3     50.3 ps    14.8    224.0 ps     233.3 ps     33.1 ps
FF      0     27.9 ps    6.2     238.4 ps     261.4 ps     22.7 ps
FF      1     27.7 ps    6.7     237.7 ps     261.8 ps     20.7 ps
FF      2     28.2 ps    5.6     239.5 ps     261.4 ps     22.1 ps
FF      3     28.0 ps    6.9     238.7 ps     260.8 ps     21.0 ps
======  ====  =========  ======  ===========  ===========  =============

Every lane passes at both corners. The margins equal the lane slacks that
``make handoff`` reads with the committed constraints. The tightest setup
margins at SS are on falling-edge flops (``fall_data[6]``, ``[13]``,
``[11]`` and ``[12]`` of lanes 0 to 3).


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
measured from the clock pin on the extracted layout of run release-03
(``make routed-reports`` for the registers, the models' clock tree arcs for
the latest sink). Register and memory pin figures are the mean of early and
late arrival at each pin.

=============================================  ===========  ===========
figure                                         SS           FF
=============================================  ===========  ===========
core_clk at the registers, earliest to latest  247.5 to     150.5 to
                                               260.3 ps     163.1 ps
core_clk at the registers, mean                254.8 ps     156.6 ps
core_clk at the memory clock pins              201.6 to     117.7 to
                                               209.3 ps     125.2 ps
core_clk skew over all sinks                   58.8 ps      45.4 ps
core_clk insertion, latest late arrival        279.1 ps     174.4 ps
core_clk latest sink in the model              227.4 ps     159.6 ps
lane clocks at the capture flops               49.9 to      27.7 to
                                               50.3 ps      28.2 ps
lane clocks, latest sink in the model          90.7 to      58.4 to
                                               101.5 ps     64.9 ps
=============================================  ===========  ===========

The specification's limits for core_clk are 350 ps of insertion and 80 ps of
skew. The tree's own buffers are SLVT, since with LVT buffers the latest
sink of an earlier netlist came within 0.03 ps of the limit (run cts-04). At
TT the models give 183.1 ps for core_clk and 69.2 to 77.2 ps for the lane
clocks. The memory clock pins are tapped ahead of the registers on purpose
(45.5 to 53.3 ps at SS, 31.4 to 38.9 ps at FF), so that the memories' 50 ps
input hold is met with few buffers.

In shift mode ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns period
outside. Our scan_clk insertion is not balanced against the top's, so the
top must hold ``scan_in`` until our mean clock arrival at the chain port
registers (sign-off's mean scan_clk arrival, 240.2 ps at SS and 148.7 ps at
FF in release-03), with a lockup latch
or a falling-edge launch on its side.


Hold margin in the block
========================

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
block alone, so the top relies on the hold margin left in the block.

The block is repaired to 13 ps at FF in both modes and keeps at least 10 ps
at sign-off (see *Eure-MMT specification*, Hold margin).

======  =========================  =========================
mode    worst hold slack, FF       run
======  =========================  =========================
func    +12.5 ps                   release-03
shift   +12.5 ps                   release-03
======  =========================  =========================

The worst path at FF in both modes is a scan chain link in the crossbar's
queue of bank 12, ``entry[100]`` to the scan input of ``entry[12]``
(+12.5 ps). Of the paths that carry data, the worst at FF is the ring input
``ring_in_data[3]`` into ``u_ring.in_data[3]`` (+15.3 ps in the project's
extraction, see `Path groups`_). The routed hold repair keeps 5 ps more hold
on the inputs than elsewhere in shift mode, since run eco-01 read +9.1 ps
from ``scan_in[5]`` on an early layout of release 1.2 (see *Eure-MMT
specification*, RTL freeze). Flat timing inside a top was not run, so the 4
to 6 ps gap comes from other blocks and is not measured on this one.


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
VDD     1.33% (9.3 mV)       0.67% (4.7 mV)       release-03
VSS     1.17% (8.2 mV)       0.83% (5.8 mV)       release-03
======  ===================  ===================  ==========

Sign-off fed the grid over the 41 VDD and 42 VSS pin shapes on M9, on the
workload's 111.6 mW. The worst pins are the supply pins of road macros,
``g_bank[12]`` at (77.42, 16.08) um for VDD and ``g_bank[3]`` at
(77.42, 147.888) um for VSS. These figures are estimates, since they rest
on the macros' typical-only views and on the macro power estimates.

The chip's grid must meet its share at the block's workload power, and for
each of the four copies. We also report the block's drop with feeds at a
50 um bump pitch, as an estimate for planning (``make routed-reports``, run
release-03). The limit is judged at the memory power that the specification
states, 1.6 mW and 2.4 mW per macro (35.2 mW), where it is 1.36% on VDD and
1.32% on VSS. As a sensitivity, with the Liberty's per-edge clock energy
added to the memories (98.4 mW), it is 2.73% on VDD and 2.88% on VSS. If
the memories draw that much, bumps at a 50 um pitch alone are not enough,
and the chip's grid must land on the M9 straps along their length, where
sign-off measures 1.33% and 1.17% on the workload's power (memories 69.5 mW),
which leaves the top 0.67% and 0.83%.


Scan
====

The block has 16 chains, stitched by location during layout, none across a
clock domain. In shift mode ``scan_en`` is held at 1, every reset is held
high, and one scan clock (100 MHz) enters on all six clock ports, so every
domain's own tree shifts. Each chain runs from ``scan_in[k]`` to
``scan_out[k]``. The reset synchronizers are not in any chain.

=========  ===========  ==================  ===========================
chains     clock port   flops per chain     run
=========  ===========  ==================  ===========================
0 to 9     core_clk     1,768               release-03
10         core_clk     1,767               release-03
11 to 14   rx_clk0..3   425                 release-03
15         ring_clk     351                 release-03
=========  ===========  ==================  ===========================

A full load takes the longest chain, 1,768 cycles or 17.7 us at 100 MHz.
The scan shift simulation of the routed netlist passed through all 16 chains
(8,874 cycles, 113,664 bits compared, run release-03). The proof of the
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
reset ends. In release-03 the testbench's ``resets`` run, which resets each
domain alone in mid-traffic and accesses its ports in the first cycle after,
passed on the RTL and on both netlists. The four-state reset check of the
routed netlist passed too, with 2,589 core and 237 ring samples known after
reset, and so did the same check of release 1.2's RTL, made before the fold
with ``make eco-reset-x`` on the patched files. Since the fold CI runs it as
``make reset-x``.


Power
=====

The workload run draws 111.6 mW at TT (run release-03, 2,087 nJ over
18.71 us). The figure is an estimate, since the memories have a typical view
only and their power counts both the kit's per-edge clock energy and the
specification's 1.6 mW and 2.4 mW per macro. The activity comes from a run
without cell delays, so glitch power is left out.

===================  ==========
group                power, TT
===================  ==========
memories             69.5 mW
sequential cells     26.5 mW
clock tree           11.8 mW
combinational cells  3.7 mW
total                111.6 mW
===================  ==========

Over the 0.0376 mm2 of the die that is 3.0 W/mm2, most of it in the macro
rows, so the bumps and straps over the four copies need to be planned for
it.


DRC and LVS
===========

Run release-03 on this layout:

* The router left no violation and no short, and no signal net is open. No
  net is routed above M7.
* The DRC deck ran on 79 of the die's 391 windows and judged no marker.
  84,301 markers lie in 14 rules that stock blocks break too, and are not
  judged.
* LVS was clean, with no short, no open and every port label on its pin. The kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was extracted.
  The memories are black boxes, taken as their LEF pins.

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


Release 1.2
===========

Release 1.2 lets a stalled bank's scrub visits go on on its idle memory
ports, so the last visit owed at a strobe is read within 40 cycles of it,
for any traffic and any stall, against the strobe after next at 52 cycles or
later (see *Eure-MMT specification*, Scrubber). In release 1.1 the
scrubber's wrap margin rested on every candidate stall staying under 22
cycles, which nothing in the design bounded; a stale road byte that survived
a stamp wrap would read as age 0 and could make a false coincidence.
Release 1.2 supersedes release 1.1 (commit 1b76711), and the top connects it
the same way: sign-off's frozen check held its ports, pin shapes, pin order
and outline to release 1.1's layout, and the port budgets and constraints
are unchanged. Its stalls are longer under concentrated traffic, since
during a bank's visit tail its neighbours wait for it too (40 draws of the
chain: longest stall 13 cycles in release 1.1, 20 in release 1.2, run
scrub-02).
Figures that changed:

=========================================  ==============  ==============
figure                                     release-02      release-03
=========================================  ==============  ==============
func setup SS, hold FF                     +15.0, +12.6    +42.5, +12.5
shift hold FF                              +11.9 ps        +12.5 ps
``cand_*`` clock-to-output late, SS / FF   415.8 / 236.2   426.9 / 237.0
``ring_out_*`` clock-to-output late, SS    456.5 ps        449.0 ps
core_clk insertion SS, skew SS             286.8, 67.4     279.1, 58.8
memory clock lead at SS                    51.7 to 61.2    45.5 to 53.3
power on the workload (estimate)           108.8 mW        111.6 mW
IR drop at the block pins, VDD             1.33%           1.33%
logic cells, placed cells                  106,356,        114,185,
                                           121,161         127,143
longest scan chain                         1,608           1,768
=========================================  ==============  ==============


Open items
==========

Sign-off is passed, with the release bars. These items of our own stay in
the pending list with their figures.

* Start utilization. Cells and macros take 62.7% of the frozen core in the
  floorplan check (run size-06), against 56% and its window of 54 to 58%.
  The three RTL changes after the freeze and the visits of a frozen bank
  added the cells, and the outline stays as frozen. The routed layout of
  release-03 is at 70.4%.
* Cell count. Sign-off counted 114,185 logic cells in release-03, against
  the ceiling of 104,000 that the locked limits give; the visits of a frozen
  bank added 7,829 of them (run size-06). Sign-off's own size check, which
  allows 1.5 times the planned count, passed.

The scrubber's stall bound, open in release 1.1, is closed in release 1.2
by the read bound above, which an assertion checks in every bench run.

These were not checked for the top:

* No top-level tool has read the views yet, and flat timing has not been
  compared with timing through the models. The models leave out exceptions
  with ``-through`` or ``-to``, which end inside the block.
* The GDS pins have not been compared with the LEF pins. LVS found every
  port label on its pin in the GDS.
* The constraints' reference registers are picked at SS. The gap this makes
  at FF was measured only on the layout of run handoff-05 (up to 2.7 ps).
