CTS-03: lane capture flops fenced at their pins
===============================================

In cts-02 the lane capture report failed on lane 0. The placer had spread the
lane's 42 capture flops from x = 2.3 to 55.5 um along the north macro row, so
the capture buffer at their centre drove about 50 um of wire, and the clock
pin slew at SS came out at 67.0 ps against the limit of 60. Lanes 1 to 3 had
stayed within a few microns of the west edge by chance, because nothing in
the flow held them there.

Fix
---

The floorplan script (``flow/pins.tcl``) now gives each lane an exclusive
region and a group of the same name (``lane0_capture`` to ``lane3_capture``)
once the lane pins are placed:

- The members are the flops named ``g_lane[N].u_rx.rise_data*``,
  ``rise_frame``, ``fall_data*`` and ``fall_frame``. The script stops unless
  it finds exactly 42 per lane.
- The region starts at the west core edge and is 60 sites (3.24 um) wide. It
  runs from half a pin pitch below the lane's lowest pin to half a pitch above
  its highest, rounded out to whole rows, so about 24 um.
- The 42 flops (16.5 um2 of SDFHx3 and SDFLx3) fill about a fifth of each
  region, which leaves the legalizer room around the end caps.

Global and detailed placement keep the flops inside. At the clock tree stage
``insert_buffer`` put each capture buffer into its lane's group, at the centre
of the flops, and the write buffer just east of the region (x = 5.4 um). The
floorplan check now also holds the centre of every capture flop to 5 um from
its lane's pins. It fails on an earlier placement whose lane 0 flops reached
10.3 um, and passes on this one at 4.5 to 4.7 um.

Placement (place-10)
--------------------

``make place`` on 8 threads took 1 min 48 s, floorplan included::

    worst slack max -4.2
    tns max -4.2
    worst slack min -5.1
    tns min -51.3
    Design area 22068 um^2 63% utilization.

The one setup miss is at SS with ideal clocks, from
``g_mapper[5].u_mapper.out[15]`` to ``u_xbar.owner[38]`` in the middle of
the core, and has nothing to do with the lanes. It is gone after the repair
of the clock tree stage. Capture flops in the DEF (lower left corners, and
upper right edges of the cells):

====  ==============  ================
lane  x (um)          y (um)
====  ==============  ================
0     2.32 to 5.40    132.03 to 150.93
1     2.32 to 5.24    89.37 to 111.51
2     2.81 to 5.18    51.84 to 72.36
3     2.86 to 5.40    13.23 to 33.21
====  ==============  ================

Clock trees (cts-03)
--------------------

``make cts`` on 8 threads took 2 min 30 s. The lane capture report passes,
with all four lanes now alike::

    corner   lane  insertion   spread    setup     hold   slew  (ps)
    slow        0       49.3      9.0    218.5    244.6   34.5
    slow        1       49.1      8.4    218.2    243.7   35.0
    slow        2       48.5      8.1    217.8    245.1   33.7
    slow        3       49.4      9.4    218.0    245.4   34.6
    fast        0       28.0      3.8    237.6    263.8   21.6
    lane capture: PASS

The core_clk report passes too::

    slow: 16751 registers 251.8 to 261.3 ps (mean 256.2), 36 macro clock pins 231.3 to 238.4 ps, lead 17.8 to 24.8 ps
    slow: skew over all sinks 30.0 ps, insertion 282.1 ps, clock pin slew 37.5 ps
    fast: skew over all sinks 26.7 ps, insertion 178.6 ps, clock pin slew 24.8 ps

==============================  ==========  ==========
figure at SS                    cts-02      cts-03
==============================  ==========  ==========
lane 0 capture insertion        64.7 ps     49.3 ps
lane 0 capture spread           18.3 ps     9.0 ps
lane 0 clock pin slew           67.0 ps     34.5 ps
lane 0 capture flops, x span    2.3..55.5   2.3..3.9
lanes 1 to 3 insertion          46.6..48.0  48.5..49.4
core_clk insertion              303.2 ps    282.1 ps
core_clk skew                   53.7 ps     30.0 ps
macro clock lead                43.1..50.2  17.8..24.8
worst setup after repair        +18.8 ps    +10.5 ps
worst hold after repair         +5.2 ps     +5.4 ps
hold buffers                    900         1,216
==============================  ==========  ==========

The macro clock lead came out at less than half of the 50 ps asked for. The
post-tree script put no delay buffer ahead of the register tree
(``after 0 delay buffers; registers at 255.8 ps``), so it saw the lead as
close enough when it measured it, yet the final report is some 25 ps short.
The register tree is 22 ps faster than in cts-02 while the macro tree is not,
and hold repair then needed 316 more buffers. The report has no limit on the
lead, so this does not fail, but the cause is not yet known.

Not run: routing, extraction, shift mode and sign-off. All figures come from
placement estimates and the macros' typical views.
