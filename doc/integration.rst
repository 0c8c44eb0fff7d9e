==============================
Eure-MMT integration notes
==============================

``eure_mmt`` is the road-coincidence trigger of one Micromegas sector, and
the chip carries four copies. Each is one flat hard block in ASAP7, timed at
1.0625 GHz at SS (0.63 V, 100 C), with 20 SRAM macros inside. The outline is
frozen with the RTL (commit b717516): the die is 229.284 x 164.16 um and the
core 224.964 x 159.84 um, 2.16 um inside each die edge, which is 56.0% of the
synthesized cells and macros at 1.41:1. That is larger than the plan's
188 x 134 um core, because the design synthesizes to 1.9 times the planned
cell count. The ports,
pin order, port budgets, formats and reset behaviour are specified in
*Eure-MMT interface*.


Hand-off views
==============

``make handoff`` writes the views from the final routed database into
``build/handoff/`` and then checks them. The database is ``HANDOFF_ODB``, by
default the ``6_final.odb`` of ``make finish``, and the GDS is taken from the
same folder:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - view
   * - ``eure_mmt.gds``
     - merged layout, copied. The kit has no layout for
       ``fakeregfile_64x64`` and ``fakeram_256x64``, so their cells are
       empty and the top's merge and DRC must allow the same.
   * - ``eure_mmt.lef``
     - abstract with the signal pins on M4 (west and east) and M5 (south),
       VDD and VSS on the M9 straps, and M1 to M9 blocked over the whole
       block
   * - ``eure_mmt.v``
     - routed netlist with the macros as instances, without tap, filler and
       decap cells
   * - ``eure_mmt_ss.lib``, ``_ff.lib``, ``_tt.lib``
     - timing model at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.7 V,
       25 C)
   * - ``eure_mmt_ss.spef``, ``_ff.spef``, ``_tt.spef``
     - parasitics extracted with the kit's rules, for flat timing across the
       boundary
   * - ``eure_mmt_func.sdc``, ``eure_mmt_shift.sdc``
     - constraints of each mode, as in ``constraints/``

Each corner's model and SPEF are written in a layout session of its own,
with that corner's libraries alone, so that no view can take another
corner's times. The sessions read a copy of the functional constraints
without ``set_driving_cell``, because the model would count our port driver
into every arc and the top adds its own. The models are written without our
OCV derates, since the top derates the block's arcs as it does its own cells.
Inside the model the macros therefore get the top's 5% and not their own 10%.

The models hold the functional mode. There ``scan_en`` is held low, so it has
no arc, while the scan inputs and outputs are timed against their chain's
clock with 40% of its period outside. Shift timing at the top needs the
netlist and SPEF. The models carry no power data either, so the block's power at TT
comes from the netlist and SPEF with the kit's TT libraries. The kit's
extraction rules have one process corner, so the three SPEF files hold the
same wiring and differ only in the extractor's rounding from run to run.

The target fails when a view is missing, empty or malformed. The check reads
every view: the netlist's ports and 20 macros, the abstract's size against
the die and each pin's edge, layer and lane order, the GDS top cell, each
SPEF's ports and nets, and each model's nominal conditions, ports and arcs.
Each model's clock-to-output must match the arrivals that its own session
reports, and FF must be well below SS with TT between. Run handoff-04 gives
the figures of the layout of the frozen RTL:

==========  =========================  ==========================  ================
corner      cand_* clock-to-output     ring_out_* clock-to-output  core_clk
            at 4 fF, early to late     at 4 fF, late               insertion
==========  =========================  ==========================  ================
SS          360.2 to 439.1 ps          462.6 ps                    258.7 ps
FF          209.3 to 245.6 ps          225.7 ps                    171.8 ps
TT          264.0 to 314.7 ps          310.2 ps                    203.1 ps
==========  =========================  ==========================  ================

The ring outputs carry the hold buffers that shift mode needs (see *Eure-MMT
specification*), which is why their clock-to-output is longer than in the
first routed database (259.9 ps at SS in run handoff-01).

Macro views are typical only. Both memories have a typical Liberty and no
other corner, and sign-off derates them by 10%. Each timing, power and IR
figure that involves a macro is therefore an estimate, in our views as in the
top's. For simulation we use the project's models of both memories, since the
kit's register-file model has the wrong ports.


Placement and pins
==================

The lanes enter on the west edge, north to south in lane order, lane 0
northmost, and each lane's clock pin sits in the middle of its 21 bits.
Neither the link block nor this block deskews single bits, so the top must
route each lane's bits and clock from the link block as one group of
matched length. The
candidate pins are on the east edge, in its lower 48 um. Ring, timing block,
resets, scan and core_clk are on the south edge, with core_clk at its
middle.

The block routes signals on M1 to M7 and keeps M8 and M9 for its supply
mesh. Top-level signal wires must not cross it on M8 or M9.


Clocks to provide
=================

=============  ==========  ================================================
clock          frequency   source and requirement
=============  ==========  ================================================
``core_clk``   1.0625 GHz  chip PLL. Our views include our insertion (at
                           most 350 ps), and the top balances the timing
                           block and sector logic against it.
rx_clk0 to 3   400 MHz     forwarded with each lane, centre-aligned, data
                           stable 300 ps either side of every edge at the
                           pins. Asynchronous to all other clocks.
``ring_clk``   100 MHz     register ring, asynchronous
scan_clk       100 MHz     shift mode only, on all six clock ports
=============  ==========  ================================================

In shift mode ``scan_in`` and ``scan_out`` have 4.0 ns of the 10 ns period
on the outside. Our scan_clk insertion is not balanced against the top's, so
the top must hold ``scan_in`` until our mean clock arrival, with a lockup
latch or a falling-edge launch on its side. Outside shift mode
``scan_out`` toggles and carries no meaning.


Supply and IR drop
==================

VDD and VSS are LEF pins on the block's M8 and M9 mesh straps. The chip's
grid must land on the M9 straps along their length, either by continuing
them or by placing its bump vias on them.

The 2% static drop per rail (14 mV at the typical 0.7 V) is shared between
the levels, because their drops add. Fed at its M9 pins, the block drops
1.32% (9.3 mV) on VDD and 1.17% (8.2 mV) on VSS at sign-off (run ir-01), so
the chip's grid from the bumps down to those pins may use 0.68% (4.7 mV) on
VDD and 0.83% (5.8 mV) on VSS. Each net's M9 straps are 5.4 um apart. We also
report the block's drop with feeds at a 50 um bump pitch, as an estimate for
planning, in *Eure-MMT specification*.

The macros alone draw about 140 mW at the conservative estimate (the kit's
per-edge clock energy and the 1.6 and 2.4 mW per macro added together). Over
0.025 mm2 that is about 5.5 W/mm2, well above a logic region, so the bumps
and straps over the four copies need to be planned for it. The block's
total power from the workload run is in the run records, and it is an
estimate as well.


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
