CTS-04: SLVT buffers in the core_clk tree
=========================================

Run place-11 routed the size-04 netlist on four threads, and the latest
core_clk sink arrived 349.97 ps after the clock pin at SS, against the
specification's 350 ps. After the tree the same netlist read 339.6 ps, where
the netlist before size-04 read 319.2, so the margin depends on the netlist
and is gone.

The tree builder took its buffers from LVT cells only. We gave it the same
four sizes in SLVT (``CTS_BUF_LIST`` in the flow settings) and left the buffers
that the hooks place by hand (lane capture levels, the macro clock taps and
the root) in LVT. SLVT stays far under its limit of 32% of instances.

The run built the RTL of aeebd5e with the output port driver fix from an
empty stage folder (``make finish NUM_CORES=8``, then ``make routed-reports``):

====================================  ===================  ==================
figure at SS                          place-11 (LVT tree)  cts-04 (SLVT tree)
====================================  ===================  ==================
core_clk insertion                    349.97 ps            286.8 ps
core_clk skew over all sinks          not read             67.4 ps
register arrivals                     not read             254.7 to 266.9 ps
macro clock pin lead                  not read             51.7 to 61.2 ps
SLVT share of instances               not read             16.2%
====================================  ===================  ==================

At FF the tree reads 172.3 ps of insertion and 46.0 ps of skew. The lanes are
unchanged by the change (insertion 50.0 to 50.4 ps at SS, spread 9.4 to 12.0
ps), and the layout report passes with a placed utilization of 67.5%. The two
runs differ in thread count and RTL as well, so the table shows the margin
regained, not the effect of the buffers alone. The bump estimate of the IR
drop fails as listed, at 2.84% and 3.05% with the macros' Liberty energy, and
1.35% and 1.36% at the specification's macro power alone.
