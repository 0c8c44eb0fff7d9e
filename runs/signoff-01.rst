Signoff-01: first full sign-off on the routed layout
====================================================

``signoff run signoff/eure_mmt.toml -j 4`` ran on the layout of route-01
(commit 74702f5) and took 43 min 36 s. The verdict was SIGNOFF FAIL: 14 checks
passed, 9 failed and 7 stayed open on the pending list.

Failures and their causes
-------------------------

* ``slack``: shift-mode hold only. Ten scan inputs missed hold at the first flop
  of their chain by up to 62 ps at SS, and up to ten ring outputs missed output
  hold by up to 34 ps at FF. The functional mode met setup (+33.1 ps at SS) and
  hold (+7.0 ps at FF). The flow repaired the functional mode alone, the scan
  inputs were held by case analysis there, and shift mode times every port
  against the mean arrival of scan_clk, which the deep core_clk tree sets, so
  outputs launched from the short ring_clk tree arrive early against it.
* ``electrical``: the 16 scan inputs reached their first flop with no buffer,
  because layout does not buffer an input that case analysis holds.
* ``exceptions``: 9 of 26 exceptions had no reason right above or after them,
  since their comment stood above the group.
* ``ir``: VDD dropped 3.13% (21.9 mV) at ``g_bank[9]`` and VSS 2.55% at
  ``g_bank[12]`` in the south memory row, against 2%. The core itself dropped
  4 to 5 mV. Each memory, 8.4 um wide, met one VDD strap on M5 and one on M7,
  so its current ran along M6 to the nearest M7 strap.
* ``routing``, ``antenna``, ``lvs``, ``drc`` and ``parasitics`` failed only on
  pending rows under which nothing failed any more.

::

    FAIL  slack        33 of 39 items passed
            fail hold/shift/SS: -0.061801 ns (at least 0), scan_in[1] to g_bank[15].u_bank.merge_data[10]$_SDFFE_PP0P_/SI; 10 of 40068 endpoints miss
            fail output_hold/shift/FF: -0.033873 ns (at least 0), u_ring.ring_out_data[2]$_SDFF_PP0_/QN to ring_out_data[2]; 10 of 97 endpoints miss
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.1281 % (at most 2), 21.9 mV at g_bank[9].u_bank.u_memory.u_macro (115.5, 16.08)
            fail drop/VSS: 2.5514 % (at most 2), 17.9 mV at g_bank[12].u_bank.u_memory.u_macro (77.42, 16.08)
    OPEN  clocks       24 of 25 items passed
            fail port_skew/func/SS/rx_clk1: 0.14421 ns (at most 0.125), g_lane[1].u_rx.rise_data[7]$_DFF_P_/CLK at 0.03897, mean 0.1832

Open items
----------

* ``bench``: the burst run (0.923 candidates a cycle) and the admission run
  failed, as listed, so ``coverage``, ``mutants`` and ``gatesim`` could not
  judge and ``goals`` had no burst figure.
* ``clocks``: the capture flops of rx_clk1 came 144 ps before the mean of its
  registers at SS (limit 125 ps, 5% of the lane period). The lane's error and
  overflow counters lay at the east edge beside their synchronizers, so the lane
  tree reached them about 200 ps late.
* ``record``: no run had been recorded yet.

Figures
-------

=================================  =============
figure                             signoff-01
=================================  =============
setup slack, func, SS / TT / FF    +33.1 / +231.0 / +237.7 ps
hold slack, func, SS / TT / FF     +24.6 / +14.2 / +7.0 ps
hold slack, shift, SS              -61.8 ps
placed cells                       105,889
utilization                        64.4%
wire length                        773,264 um
router violations                  0
DRC                                0 judged, 41,939 markers in 15 rules that stock blocks break too (79 of 391 windows)
power (workload)                   106.0 mW, of which memories 69.5 mW (estimate)
IR drop at the block pins          3.13% VDD, 2.55% VSS
=================================  =============

Fixes that followed: the scan inputs are timed in the functional mode like the
scan outputs, an ECO on the routed database repairs shift-mode hold, each
exception carries its reason on its own line, the M7 to M9 straps were made
twice as dense, and the lane counters are kept beside their lane.
