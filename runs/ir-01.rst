IR-01: denser M8 and M9 straps
==============================

Sign-off measured 1.59% of static drop on VDD at the block's supply pins in
signoff-04, and again on the layout of hold-01. That is the block's share of
the specification's 2% per rail, and the chip's grid gets the rest. M8 and M9
carry no signals, so this run tried to lower the block's share there.

Where the drop lies
-------------------

The worst pins are the supply pins of the road macros, ``g_bank[12]`` at
(77.4, 16.1) um in the south row and ``g_bank[3]`` above it in the north row.
To see which layer the drop lies in, the grid analysis was repeated on the
database of signoff-04 with sign-off's layer resistances, the workload's
instance power and feeds over the M9 pins (1.59% again), each time with one
layer's resistance cut to a hundredth. The worst VDD drop then fell by:

======  ===========  ======  ===========
layer   fall         layer   fall
======  ===========  ======  ===========
M4      0.21 points  V4      0.28 points
M5      0.62 points  V5      0.09 points
M6      0.56 points  V6      0.03 points
M7      0.25 points  V7      0.04 points
M8      0.11 points  V8      0.02 points
M9      0.00 points
======  ===========  ======  ===========

Most of the drop lies in the M5 and M6 straps and at the macros' M4 pins,
below anything that M8 and M9 can change. What they can change is M8 itself
and the M7 between two M8 straps of a net, about 0.36 points together. A
wider M8 would reach only part of the M8 share, since the kit allows 2.0 um
against the present 1.6 um.

Change
------

In commit 5718371 ``flow/pdn.tcl`` places each net's M8 and M9 straps every
5.4 um instead of every 10.8 um, still 1.6 um wide. Each M8 strap then
carries about half the current, M7 reaches an M8 strap of its net after half
the distance, and M9 has twice the pin shapes (41 on VDD, 42 on VSS). The two
nets' straps stand 1.1 um apart, above the 1.0 um spacing of wide M8 and M9.
The via settings are unchanged.

The layout was built again from the floorplan by ``make finish`` on 8 threads
(the synthesized netlist is that of hold-01) and judged with ``signoff run
signoff/eure_mmt.toml --only
slack,corners,parasitics,electrical,grid,routing,power,ir,drc -j 4``. The
baseline is ``--only power,ir`` on the hold-01 layout.

Results
-------

=================================  ===================  ===================
figure                             hold-01              ir-01
=================================  ===================  ===================
VDD drop at the block pins         1.59% (11.15 mV)     1.32% (9.27 mV)
VSS drop at the block pins         1.27% (8.87 mV)      1.17% (8.18 mV)
power on the workload              106.0 mW             106.0 mW
VDD with 50 um bumps, spec load    1.39%                0.97%
VSS with 50 um bumps, spec load    1.36%                1.03%
VDD with 50 um bumps, sum          3.90%                2.80%
VSS with 50 um bumps, sum          3.49%                2.94%
hold at FF, func and shift         +12.2 ps             +11.8 ps
setup at SS, func                  +41.0 ps             +40.1 ps
hold buffers                       1,159                1,181
utilization of the core            63.4%                63.3%
global route overflow              51 tracks            57 tracks
detailed route violations          0                    0
=================================  ===================  ===================

The bump estimates come from ``make routed-reports``, with the timer's
default activities for the logic. The spec load takes the macros at the
specification's 1.6 mW and 2.4 mW alone (35.2 mW), and the sum adds their
Liberty's per-edge energy (99.1 mW). The worst pins at the block pins are the
same road macros as before. All of these are estimates, since both macros
have typical-only views and estimated power.

The change cost no routing. M8 and M9 carry no signal wire in either layout,
and the layout differs from hold-01 only as far as placement and repair moved
with the new grid. The routed reports pass for the lanes (insertion 49.9 to
50.8 ps and spread 9.9 to 14.6 ps at SS) and for core_clk (skew 66.8 ps and
insertion 305.6 ps at SS).

Sign-off's checks on the new layout::

    PASS  grid         7 of 7 items passed, 134 s
    PASS  slack        39 of 39 items passed, 940 s
    PASS  power        8 of 8 items passed, 1244 s
    PASS  ir           2 of 2 items passed, 1533 s
            note: static, with ideal supplies: VDD over its 41 pin shapes on M9; VSS over its 42 pin shapes on M9
    PASS  routing      5 of 5 items passed, 1666 s
    PASS  drc          3 of 3 items passed, 2150 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
            note: 79057 markers lie in 13 rules that stock blocks break too, and are not judged

The deck found no marker on an M8, M9 or V8 rule. Its stock markers rose from
61,120 (signoff-04) to 79,057, nearly all in V7.M8.AUX.2, which counts each V7
cut narrower than the M8 above it (23,009 to 46,988 markers), because there are
twice as many M7 and M8 crossings. That rule is broken by stock blocks as well.
The whole run took 35 min 50 s.

We keep the change. It lowers the block's share by 0.27 points on VDD and 0.10
on VSS, leaves timing and routing as they were, and adds no judged DRC marker.

Not run
-------

The hand-off views were not written again, so the abstract with the new M9
pins is unchecked. LVS, the clocks and sdc checks, the scan shift simulation
and the four-state check were not run on this layout.
