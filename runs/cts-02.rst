CTS-02: clock trees on place-09
===============================

``make cts`` ran on the place-09 database in the main flow folder (8 threads,
2 min 19 s). After the post-tree repair no setup or hold path fails at SS or FF
with placement estimates of the wires (worst setup +18.8 ps, worst hold
+5.2 ps; 900 hold buffers inserted).

The core_clk report passes::

    slow: 16751 registers 275.4 to 281.6 ps (mean 278.2), 36 macro clock pins 227.9 to 235.1 ps, lead 43.1 to 50.2 ps
    slow: skew over all sinks 53.7 ps, insertion 303.2 ps, clock pin slew 41.4 ps
    fast: skew over all sinks 39.2 ps, insertion 180.5 ps, clock pin slew 28.9 ps

The lane capture report fails on lane 0::

    corner   lane  insertion   spread    setup     hold   slew  (ps)
    slow        0       64.7     18.3    239.7    209.8   67.0
    slow        1       47.0      6.3    228.4    236.0   33.6
    slow        2       48.0      4.2    232.9    234.5   34.8
    slow        3       46.6      7.5    226.7    236.4   32.8
    fast        0       41.6      7.6    251.8    244.7   56.2
    FAIL slow lane 0: clock pin slew 67.0 ps over 60

Cause: the placer spread lane 0's 42 capture flops from x = 2.3 to 55.5 um,
along the north macro row, while lane 1's lie within x = 2.3 to 4.8 um of the
west edge. The capture buffer at their centre then drives 50 um of wire. The
fix is to hold the capture flops in the west band near their pins during
placement (a region per lane), and then to build the tree again. The 60 ps
limit is sign-off's at the typical corner, and the script holds the slow
corner's figure to it, which is stricter.

Not run: routing, extraction, shift mode, sign-off.
