CTS-01: first clock trees on the placed design
===============================================

The clock tree stage ran once on a copy of the placed database of
``make place`` (the 07:43 placement of 4ad341f with the working tree's RTL),
in its own work folder::

    make cts FLOW_DIR=build/cts_trial/flow CTS_DIR=build/cts_trial/reports NUM_CORES=6

It ends with the lane capture report and the core_clk report, and both pass.
The stage took 90 s (the two tree builds 12 s and 6 s, timing repair 50 s),
and 183 s with the reports. All figures come from placement estimates with
clock wires on M5, so they are estimates until the design is routed and
extracted. The macros have typical views only.

How the trees are built
-----------------------

- The 36 macro clock gates come off core_clk before the tree is built. Each is
  sized up from ICGx1 to ICGx8DC first: an ICGx1 took about 190 ps at SS into
  the 25 fF of a macro clock pin, with a 380 ps slew.
- Each lane gets one buffer next to its pins that drives its 42 capture flops,
  and a second one for the 385 other lane registers. The tree builder is given
  only the second net, so that the capture level stays one buffer deep.
- The register tree of core_clk (16,271 sinks, 424 buffers, 5 levels) is built
  with ``-max_skew 20``.
- The gates then get a small tree of their own (21 buffers). It spans the die
  like the register tree and is about as slow, so the macro root stays on the
  core_clk pin net and two buffers were put in front of the register tree's
  root to give the lead.
- The constraints are read again with the tree built, and timing is repaired
  at both corners with a hold margin of 5 ps.

Our first tries hung each gate on its own register tree net instead. The tree
has only five levels, about 45 ps apart, so the leads came out between -12 and
+60 ps, and the long wires to the few early nets delayed whole branches. A
gate tree with a single tap gave 42 to 50 ps on every pin.

Results
-------

core_clk over all sinks, arrival taken midway between early and late, except
insertion, which is the late arrival (``flow/core_clock.py``):

=====================================  ===============  ===============
figure                                 SS               FF
=====================================  ===============  ===============
registers (16,271)                     268.4 to 274.5   158.5 to 168.6
macro clock pins (36)                  220.7 to 229.1   125.7 to 133.8
macro lead on the register mean        41.9 to 50.2     29.7 to 37.9
skew over all sinks (limit 80)         53.8             42.9
insertion (limit 350)                  295.5            181.2
largest clock pin slew                 37.9             27.4
=====================================  ===============  ===============

Lanes (``flow/lane_capture.py``), in ps:

======  ====  =========  ======  =============  ============  =====
corner  lane  insertion  spread  setup margin   hold margin   slew
======  ====  =========  ======  =============  ============  =====
SS      0     47.5       13.3    213.3          243.6         34.0
SS      1     47.8       14.5    211.4          243.1         34.7
SS      2     48.4       16.2    215.9          242.4         35.4
SS      3     47.0       15.3    212.1          243.7         33.8
FF      0     27.1       6.3     235.5          264.0         21.6
FF      1     27.4       6.8     235.2          263.5         23.2
FF      2     27.8       8.8     235.5          263.2         23.2
FF      3     26.9       8.4     235.2          263.9         21.8
======  ====  =========  ======  =============  ============  =====

The lane write sides have 153 to 198 ps of insertion below their own trees.

Timing before and after the tree:

==============  =====================  ============================
figure          placement (ideal)      after the tree and repair
==============  =====================  ============================
setup WNS, SS   -109.1 ps              +22.3 ps
setup TNS       -264.7 ps              0 at SS and FF
hold WNS        -7.3 ps                +19.9 ps (SS), +6.4 ps (FF)
hold TNS        -50.2 ps               0 at SS and FF
cells           102,499                103,020 (5,421 taps aside)
SLVT share      9.9%                   9.2%
design area     21,822 um2 (64%)       22,017 um2 (65%)
==============  =====================  ============================

No endpoint fails at either corner. Setup at FF is led by the lane frame
bits at +235.2 ps. Repair added 990 hold buffers, inserted 1,047 and removed
2,249 setup buffers, resized 60,112 cells (52,019 of them to another Vt) and
rebuilt 981 cones of logic.

Worst paths::

    SS setup  +22.3  u_fitter.c_slope_diff[4] -> u_fitter.cand_data[25]
    SS setup  +27.6  g_bank[7].u_bank.wm[5] -> g_bank[8].u_bank.held_released
    SS setup  +27.7  g_mapper[1].u_mapper.out[13] -> u_xbar.g_bank[9].u_queue.valid[3]
    FF hold    +6.4  g_bank[7].u_bank.history_row[0][0] -> g_bank[7].u_bank.history_row[1][1]
    FF hold    +6.8  ring_in_data[3] -> u_ring.in_data[3]

Both report scripts were also run on bad inputs, and each failed with exit 1:
a missing report, a report with one line changed (``library setup tme``), a
fast report under the slow name, a lane report with one data arrival moved
100 ps late (spread 103.7 ps), and a core_clk report with one macro pin at
150 ps (skew 119.5 ps).

Open points
-----------

- Our skew figure takes each sink midway between its early and late arrival.
  OpenSTA's latency report takes the earliest early against the latest late
  arrival, with the 5% derates on both sides, and reads 90.2 ps at SS
  (205.3 ps at a macro clock pin against 295.5 ps at a register). The
  specification does not say which of the two its 80 ps means.
- The lead is 42 to 50 ps at SS but only 30 to 38 ps at FF, since it is a
  time of the tree and shrinks with it. Hold at the macro inputs at FF is met
  by hold buffers (hold WNS +6.4 ps over the whole design).
- The two buffers in front of the register tree raise its insertion by about
  38 ps, which the port budgets follow.
- The gate enables now meet an early gate clock. The path-based skew report
  shows 153 ps at SS between ``write_en_q`` and its gate, which setup meets.

Not checked
-----------

- Routing and extraction. The layout tool prices clock trunks by the layers
  they will be routed on, not by ``set_wire_rc -clock``, so the M5 setting
  counts for the rest of the clock wires only.
- The clock pin slew at the typical corner, which is not loaded in the flow.
  The SS figures (at most 47.4 ps at the macro pins as the builder reports
  it, 37.9 ps at the registers) are taken as a bound on it.
- Shift mode, the sign-off command, the scan shift simulation with the tree
  and the equivalence check after the resized gates and the rebuilt cones.
