Scan-01: scan shift and four-state reset checks
================================================

Sign-off does not trace the scan chains or look for unknown outputs after
reset, so we added two checks of our own and ran them on the placement of
commit a60f066 (``make place``, layout written at 07:30) and on the RTL of the
same commit.

* ``make scan-sim`` writes the placed netlist from ``build/place/eure_mmt.def``
  without tap and filler cells, reads the chain order from
  ``build/place/scan_chains.txt``, and traces every chain through the netlist
  from ``scan_in[n]`` to ``scan_out[n]``: each ``SI`` must come from the
  ``QN`` of the previous flop (through buffers or inverters, which are
  counted), each ``SE`` from ``scan_en`` and each clock from its domain's
  port. Every chain inverts once per flop, so the expected output is the input
  delayed by the chain length and inverted when the total count of inversions
  is odd. The simulator then runs the netlist in four states with the kit's
  cell models and our macro models, ``scan_en`` = 1, all resets inactive and
  one 10 ns clock on all six clock ports. It shifts a walking one, a walking
  zero and random bits (5,856 bits a chain, four times the longest chain)
  into all 16 chains at once, launched on the falling edge, and compares every
  ``scan_out`` 1 ns before each rising edge.
* ``make reset-x`` exports ``rtl/`` and ``design.json`` of ``HEAD`` with
  ``git archive`` into ``build/reset_x/rtl/src`` and runs ``tb/reset_x_tb.sv``
  in four states from X. The clocks run at their real periods (941.176 ps,
  2.5 ns with unrelated lane phases, 10 ns). Every reset is asserted from the
  start, held for at least 18 ring cycles, and released lane by lane, then
  ring, then core. After 900 core cycles the core reset is asserted alone for
  12 cycles, then the ring reset for 6 ring cycles, then each lane reset for
  6 lane cycles. Lanes are idle with correct frame bits, ``tim_strobe`` pulses
  every 28 cycles and ``tim_enable`` is 1. From 8 cycles into the first reset
  on, ``cand_valid`` and ``ring_out_valid`` must be known at every falling
  edge of their clocks, and ``cand_data`` must be 0 while ``cand_valid`` is
  0. ``make reset-x-netlist`` runs the same bench on the placed netlist.

Results
-------

==================================  =======  =====================================
run                                 result   figures
==================================  =======  =====================================
scan-sim, placement of a60f066      pass     16 chains, 7,314 cycles, 93,696 bits
scan-sim, chain 7 cut               fail     4,388 of 93,696 bits wrong
scan-sim, place-03 placement        pass     16 chains, 7,149 cycles, 91,584 bits
reset-x, RTL of a60f066             pass     2,589 core and 237 ring samples
reset-x, ``cand_valid`` reset cut   fail     X from core cycle 8
reset-x, ``ring_out_valid`` cut     fail     X at 80 ns (ring cycle 8)
reset-x-netlist, a60f066            pass     2,589 core and 237 ring samples
==================================  =======  =====================================

The chains of the placement of a60f066:

============  ===========  ===============  ==============
chains        clock        flops            inverting
============  ===========  ===============  ==============
0 to 10       core_clk     1,456 each       no
11 to 14      rx_clk0..3   425 each         yes
15            ring_clk     357              yes
============  ===========  ===============  ==============

All 18,073 scan flops of the netlist (84 of them ``SDFL``) are in a chain. The
scan paths pass 2,405 repeaters on the ``QN`` nets that they share with the logic,
1,812 of them inverters (from 4 in chain 14 to 246 in chain 1). The count is
even in every chain, so only the flops set the polarity, but an odd count
after a later repair would flip a chain, which is why the check counts them
from the netlist. The 22 reset synchronizer flops are outside the chains, as
planned. The place-03
placement (17,705 scan flops) had core chains of 1,422 and 1,423.

Each simulation took 2 to 3 s; ``make scan-sim`` takes 9 s with the netlist
and the trace. A probe of the RTL run showed ``core_ready`` rising at core
cycle 471 and again at 1,383 after the core reset alone, so both the clearing
and the ready state were checked.

Failures seen on purpose
------------------------

For the cut chain, ``SI`` of chain 7 position 500 was reconnected to the
``QN`` of position 498 in a netlist copy (``build/scan_sim/cut``). The chain
is one flop shorter and its polarity flips, so every bit of chain 7 is wrong::

    SCAN MISMATCH chain 7 cycle 1456 bit 0 expected 0 got 1
    SCAN FAIL errors 4388 of 93696 bits
    scan shift FAIL: SCAN MISMATCH chain 7 cycle 1456 bit 0 expected 0 got 1;
    netlist: chain 7 position 500: SI comes from u_collect.group_q[153]$_SDFFE_PP0P_.QN,
    not u_collect.group_q[157]$_SDFFE_PP0P_.QN

For the reset check, a copy of ``track_fitter.sv`` without the reset of
``cand_valid`` (``RESET_X_REPLACE=build/reset_x/bad/track_fitter.sv``)
failed at the first sample::

    reset X FAIL: simulator exit 1: ERROR: .../tb/reset_x_tb.sv:104: RESETX core
    cycle 8: cand_valid x cand_data 000000000000000000

A copy of ``ring_node.sv`` without the reset of ``ring_out_valid`` failed
likewise at 80 ns. A missing layout, a missing or garbled chain file, an
unknown commit and a 1 s time-out (``SIM_TIMEOUT=1``) each stopped with one
line and a non-zero exit.

The first run of the reset bench asserted the resets after 1 ns, as a
functional bench might. The RTL's own assertions in ``road_arbiter`` and
``track_fitter`` then failed at the first core edge, because their
``disable iff (!rst_n)`` saw an unknown reset. The bench now asserts every
reset from time 0, as at power-up.

Not checked
-----------

* Capture mode and any ATPG pattern. Only shift is simulated.
* Timing. The runs are zero-delay with the timing checks off. Shift setup and
  hold are left to sign-off's shift mode. The netlist has no clock tree yet,
  and every chain flop is clocked straight from its port, so no zero-delay
  race can hide a fault. A routed netlist needs SDF for this check.
* The kit's models exist in RVT only, so the LVT and SLVT cell names of the
  netlist copies were mapped onto them.
* The reset bench keeps the lanes and the ring idle. Unknown values that need
  traffic to reach an output are not looked for. ``ring_out_data`` is not
  required to be 0, and was never unknown.
* The chains are far longer than the specification's estimate of about 780
  flops for a core chain, so a full load takes 1,456 cycles (14.6 us at
  100 MHz) instead of about 8 us.
