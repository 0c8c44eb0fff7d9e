CTS-05: macro clock branch taken off the core_clk pin net
=========================================================

The trial layout of run queue-01 missed the core_clk insertion limit at SS
(360.3 ps against 350, skew 64.0 ps). Its tree, read again at the clock tree
stage, gave 363.2 ps. In that tree and in the one of this RTL every register
path passes first through the core_clk pin net, which ran about 93 um from the
south pin to the middle of the die (this RTL, placement estimates)::

    core_clk input port (126, 0), wire 17.73 fF
    clkbuf_0_core_clk/A  (126, 2)     arrival 38.0 ps (trial: 36.8 ps)
    macro_clock_delay/A  (95, 92)     the macro branch, hung after the tree

The register tree was built before the macro branch was hung, so without
that wire. The post-tree script then placed the branch's first delay buffer at
the macro root, and the pin's driver (BUFx4 in the constraints) charged the
long wire ahead of every register. Moving only that buffer beside the
register root cut the wire to 0.72 fF, the root input from 38.0 to 11.9 ps
and the latest register from 323.5 to 290.9 ps.

The post-tree script now puts a tap buffer beside the register tree's root
in front of the macro root, and any macro delay buffers in front of the tap.
The lead loop is unchanged, and settled with one delay buffer instead of two.

The RTL of f957ef4 with the issue-select and visit fix, 8 threads
(``make cts``, then ``make finish routed-reports``), flow's extraction:

====================================  ===============  ===============
figure                                before           after
====================================  ===============  ===============
core_clk insertion / skew, SS         320.9 / 72.0 ps  289.5 / 60.7 ps
core_clk insertion / skew, FF         197.3 / 49.5 ps  187.2 / 43.9 ps
macro clock lead, SS                  50.7 to 61.1 ps  40.8 to 50.6 ps
setup SS, core_reg / all groups       50.39 / 50.39    103.81 / 50.21
hold FF, all groups                   12.89 ps         13.23 ps
hold buffers inserted                 1,679            1,825
placed logic cells, utilization       114,168, 64.1%   114,301, 64.1%
====================================  ===============  ===============

This RTL passed before the change as well. On the queue-01 trial placement,
the clock tree stage gave 329.4 ps instead of 363.2 (skew 63.1 ps). That
placement was not routed. The worst setup over all groups is now the scan
input into lane 0 (rx_clk0), which the change does not touch. A stronger
tree root brought 7 ps on the trial placement and lost 4 ps on this one, so
it was dropped. The gated subtrees are still the slowest branches, at 65 to
115 ps behind their gates. Sign-off was not run.
