==============================
Eure-MMT integration notes
==============================

``eure_mmt`` is the road-coincidence trigger of one Micromegas sector, and
the chip carries four copies. Each is one flat hard block in ASAP7, timed at
1.0625 GHz at SS (0.63 V, 100 C), with 20 SRAM macros inside. The die is
229.284 x 164.16 um and the core 224.964 x 159.84 um, 2.16 um inside each die
edge. The ports, pin order, port budgets, formats and reset behaviour are
specified in *Eure-MMT interface*.

The figures below come from the routed layout of commit 0f1376a's RTL, the
layout of run signoff-03. Its road arbiter is the one before commit b717516,
which waives the admission hold while a bank is stalled. The layout will be
rebuilt from later RTL, and every table here is then refreshed from
``make handoff`` and ``make routed-reports`` (run handoff-05 lists the steps).
Each table names the run that gave its figures.


Hand-off set
============

The abstract, the timing views, the constraints and the lane pins are
committed in ``handoff/``. ``make handoff`` writes every view into
``build/handoff/`` from the final routed database and checks them, and
``make handoff-update`` copies the committed ones into ``handoff/``. Sign-off
compares each committed copy with the one just built (check ``rebuilt``), so a
committed view cannot fall behind the layout unnoticed. The layout, netlist and parasitics stay build
products and are never committed.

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
copy. At FF the register picked at SS moves a port slack by at most 2.7 ps
against sign-off's own choice at FF.

============  =============================================
clock         reference register (clock pin), handoff-05
============  =============================================
core_clk      ``g_bank[2].u_bank.held[52]$_SDFFE_PP0P_``
rx_clk0       ``g_lane[0].g_plane[0].u_fifo.wr_gray[2]$_DFFE_PP_``
rx_clk1       ``g_lane[1].g_plane[1].u_fifo.wr_gray[0]$_DFFE_PP_``
rx_clk2       ``g_lane[2].g_plane[0].u_fifo.slot[3][7]$_DFFE_PP_``
rx_clk3       ``g_lane[3].u_rx.overflow_q[0]$_DFF_P_``
ring_clk      ``u_ring.state[0]$_SDFFE_PP0P_``
scan_clk      ``u_csr.g_lane[3].u_overflow_sync.q[3]$_DFF_P_``
============  =============================================


Port timing
===========

Slack against the budgets in *Eure-MMT interface*, section Port timing, on
the extracted layout with our 5% derates (10% on the macros), run
handoff-05. The lanes are timed against their clock pin, the other ports
against the mean clock arrival. The clock-to-output times are the models'
at the constraints' 4 fF load.

========================  =============  ===========  ===========  ===========  ===========
ports                     budget         setup SS     hold SS      setup FF     hold FF
========================  =============  ===========  ===========  ===========  ===========
``tim_*``                 input 400 ps   +304.6 ps    +58.5 ps     +403.3 ps    +22.0 ps
``cand_*``                output 425 ps  +225.1 ps    +86.9 ps     +369.2 ps    +30.1 ps
lane 0 to lane 3 (worst)  pin window     +218.9 ps    +236.8 ps    +237.2 ps    +261.0 ps
``ring_in_*``             input 5.0 ns   +4358.4 ps   +28.0 ps     +4534.3 ps   +5.8 ps
``ring_out_*``            output 5.0 ns  +4358.6 ps   +236.6 ps    +4541.1 ps   +104.8 ps
========================  =============  ===========  ===========  ===========  ===========

===============================  ===========  ===========  ===========
clock-to-output in the models    SS           TT           FF
===============================  ===========  ===========  ===========
``cand_*``, early to late        351.9 to     256.1 to     201.5 to
                                 454.7 ps     320.8 ps     245.8 ps
``ring_out_*``, late             411.4 ps     278.2 ps     204.1 ps
===============================  ===========  ===========  ===========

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
(``make routed-reports``, run handoff-05). The specification's limits are
150 ps of insertion and 50 ps of spread.

======  ====  =========  ======  ===========  ===========  =============
corner  lane  insertion  spread  setup        hold         clock pin
                           (ps)  margin       margin       slew
======  ====  =========  ======  ===========  ===========  =============
SS      0     50.2 ps    10.2    221.6 ps     238.5 ps     34.9 ps
SS      1     50.8 ps    11.4    221.7 ps     236.8 ps     33.8 ps
SS      2     50.9 ps    11.2    221.2 ps     236.8 ps     34.7 ps
SS      3     51.0 ps    13.8    218.9 ps     237.3 ps     35.4 ps
FF      0     27.9 ps    5.0     238.6 ps     262.0 ps     22.8 ps
FF      1     28.3 ps    5.7     238.8 ps     261.0 ps     22.3 ps
FF      2     28.4 ps    5.7     238.6 ps     261.1 ps     22.8 ps
FF      3     28.5 ps    6.7     237.2 ps     261.5 ps     22.9 ps
======  ====  =========  ======  ===========  ===========  =============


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
measured from the clock pin on the extracted layout (``make
routed-reports`` for the registers, the models' clock tree arcs for the
latest sink, run handoff-05):

=============================================  ===========  ===========
figure                                         SS           FF
=============================================  ===========  ===========
core_clk at the registers, earliest to latest  262.4 to     152.1 to
                                               282.9 ps     168.0 ps
core_clk at the registers, mean                271.8 ps     159.8 ps
core_clk at the memory clock pins              206.0 to     118.0 to
                                               217.6 ps     127.0 ps
core_clk skew over all sinks                   76.9 ps      50.0 ps
core_clk latest sink in the model              250.9 ps     165.6 ps
lane clocks at the capture flops               50.2 to      27.9 to
                                               51.0 ps      28.5 ps
lane clocks, latest sink in the model          80.4 to      48.6 to
                                               115.3 ps     68.5 ps
=============================================  ===========  ===========

The memory clock pins are tapped ahead of the registers on purpose (54.2 to
65.8 ps at SS), so that the memories' 50 ps input hold is met with few
buffers.

In shift mode ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns period
outside. Our scan_clk insertion is not balanced against the top's, so the
top must hold ``scan_in`` until our mean clock arrival (254 ps at SS in
signoff-03), with a lockup latch or a falling-edge launch on its side.


Hold margin in the block
========================

Flat timing of a block inside a top has read hold 4 to 6 ps worse than the
block alone, so the top relies on the hold margin left in the block.

The block is repaired to 13 ps at FF in both modes and keeps at least 10 ps
at sign-off (see *Eure-MMT specification*, Hold margin).

======  =========================  =========================
mode    worst hold slack, FF       run
======  =========================  =========================
func    +11.8 ps                   ir-01
shift   +11.8 ps                   ir-01
======  =========================  =========================


Supply and IR drop
==================

VDD and VSS are LEF pins on the block's M9 straps (M8 and M9 form the block's
mesh). The chip's grid must land on the M9 straps along their length, either
by continuing them or by placing its bump vias on them. The block routes
signals on M1 to M7, and top-level signal wires must not cross it on M8 or
M9.

The 2% static drop per rail (14 mV at the typical 0.7 V) is shared between
the levels, because their drops add. Fed at its M9 pins, the block drops
1.32% (9.3 mV) on VDD and 1.17% (8.2 mV) on VSS at sign-off (run ir-01), so
the chip's grid from the bumps down to those pins may use 0.68% (4.7 mV) on
VDD and 0.83% (5.8 mV) on VSS. Each net's M9 straps are 5.4 um apart. We also
report the block's drop with feeds at a 50 um bump pitch, as an estimate for
planning, in *Eure-MMT specification*.

======  ===================  ===================  =========
rail    block (at M9 pins)   top (bumps to pins)  run
======  ===================  ===================  =========
VDD     1.32% (9.3 mV)       0.68% (4.7 mV)       ir-01
VSS     1.17% (8.2 mV)       0.83% (5.8 mV)       ir-01
======  ===================  ===================  =========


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
0 to 10    core_clk     1,500 or 1,501      reports-03
11 to 14   rx_clk0..3   425                 reports-03
15         ring_clk     357                 reports-03
=========  ===========  ==================  ===========================

The scan shift simulation of the routed netlist passed through all 16 chains
(96,576 bits, run reports-03, on this layout). Outside shift mode
``scan_out`` toggles and carries no meaning, and ``scan_en`` must be held
low.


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
reset ends.


Power
=====

The workload run draws 105.9 mW at TT, of which the memories take 69.5 mW
(signoff-03, this layout). The figure is an estimate, since the memories
have a typical view only and their power counts both the kit's per-edge
clock energy and the specification's 1.6 mW and 2.4 mW per macro. Over the
0.0376 mm2 of the die that is 2.8 W/mm2, most of it in the macro rows, so
the bumps and straps over the four copies need to be planned for it.


DRC and LVS
===========

Signoff-03 on this layout: the router left no violation, the DRC deck ran
258 rules and judged no marker (60,424 markers lie in rules that stock
blocks break too), and LVS was clean (no short, no open among 110,846 nets).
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


Open items
==========

* The layout is of the RTL before commit b717516. It is to be rebuilt from
  the changed RTL, and every table above refreshed then.
* The hold margin and IR tables above wait for the runs that change the hold
  repair margin and the M8 and M9 grid.
* The drop with feeds at a 50 um bump pitch (3.83% on VDD) is over 2%.
* Sign-off is not passed. The mutants check is open (see the README's
  status), and the block is not signed off.
* No top-level tool has read the views yet, and flat timing has not been
  compared with timing through the models. The models leave out exceptions
  with ``-through`` or ``-to``, which end inside the block.
* The GDS pins have not been compared with the LEF pins.
* The constraints' reference registers are picked at SS. A top that times
  the block flat at FF gets port slacks up to 2.7 ps away from sign-off's.
