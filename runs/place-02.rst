First placements: exceptions lost in the scan swap
===================================================

The first two runs took the full RTL at ``BANK_QUEUE_DEPTH`` = 8 from synthesis
through detailed placement, with the functional constraints, the 5% derates
(10% on the two macros) and both corners loaded. Synthesis gave 111,007 logic
cells for place-01 and 110,707 for place-02, after an edit to the control
registers in between, with 20,012 registers and 14.8% SLVT. The core was sized
from the first of them (see ``flow/config.mk``). Both read every file of
``rtl/``, package first, because the design description did not yet list
``issue_select.sv``, ``road_scrubber.sv`` and ``window_test.sv``.

Place-01
--------

The slow corner missed by 478 ps. The worst 200 endpoints were all crossings
that the constraints bound by ``set_max_delay``, timed instead as paths between
unrelated clocks on a common edge::

    Startpoint: u_csr.ack_status[0]$_SDFFE_PP1P_ (... clocked by core_clk)
    Endpoint: u_ring.resp_status[0]$_SDFFE_PP0P_ (... clocked by ring_clk)
                 0.0 80000.0 80000.0   clock core_clk (rise edge)
                 0.0 80000.0 80000.0   clock ring_clk (rise edge)
                            -478.3   slack (VIOLATED)

    g_lane[0].g_plane[0].u_fifo.rd_ready -> ... u_ready_sync.meta   -184.3
    u_ring.req_wdata[42] -> u_csr.wdata[42]                          -93.6

The floorplan's constraint file had 1,140 lines against 1,804 after synthesis.
The scan swap builds each flop anew under its old name, and an exception that
named the old instance by ``-from`` or ``-to`` loses it, so the constraints
written after the floorplan no longer held the request, response and ready
flag bounds.

Fix
---

``flow/scan_swap.tcl`` reads the synthesized constraints again once the flops
are swapped, so that the exceptions take in the new instances.

========================  ==========  ==========
Figure (SS, placed)       place-01    place-02
========================  ==========  ==========
WNS                       -478.3 ps   -30.0 ps
TNS                       -44,587 ps  -347 ps
failing endpoints         over 200    26
worst core_clk path       -86.5 ps    -30.0 ps
========================  ==========  ==========

Place-02
--------

Every failing endpoint is a ``bank_queue`` entry register, mostly in bank 0,
reached from the reservation state of ``road_xbar``::

    Startpoint: u_xbar.owner[46]$_SDFFE_PP0P_
    Endpoint: u_xbar.g_bank[0].u_queue.entry[119]$_SDFFE_PP0P_
    ... 26 cells, an XOR chain and an enable of fanout 21 ...
                             -30.0   slack (VIOLATED)

The lane, ring and crossing groups meet with 180 ps or more, the fast corner
meets setup everywhere, and no slew, capacitance or fanout limit is broken at
either corner. Hold is not judged before the clock tree (ideal clocks give
-4.7 ps at FF, all at macro inputs).

The placement check passes: placed utilization 62.0%, road channels 47 to 50%
full, 16 chains (11 of 1,644 or 1,645 flops in core_clk, 425 in each lane
clock, 198 in ring_clk), and a ``scan_en`` tree of at most 51 loads a net.
It was also run on three damaged copies of this layout, a lane pin moved to
the south edge, bank 3 flipped to MY and one scan input moved to another
chain, and failed each time.

Not checked here: hold after the clock tree, routing and the lane capture
windows.
