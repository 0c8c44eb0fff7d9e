Reports-01: own reports on the first routed database
====================================================

``make routed-reports`` ran on the final database of the first full route
(``6_final.odb`` and ``6_final.sdc``, written at 10:05 and copied unchanged
into ``build/snapshot`` before the run). Extraction by the kit's rules took
5 s for 108,595 nets, and the four layout sessions and checks took about a
minute on 4 threads. Timing the same database with the flow's own
``6_final.spef`` instead gave the same figures to the tenth of a picosecond.
The SPEF leaves 121 drivers unannotated, every one without a load (105 full
adder outputs and 16 tie cells).

The lane capture and core_clk reports pass at SS and FF, and no endpoint fails
setup or hold at either corner (worst setup +24.2 ps at SS, worst hold
+7.7 ps at FF). The SLVT share passes. The IR drop estimate fails.

Results
-------

=====================================  ============  ================  ==============
figure                                 limit         cts-03 (placed)   reports-01
=====================================  ============  ================  ==============
lane insertion at SS                   150 ps        48.5 to 49.4      46.3 to 46.8
lane insertion at FF                   150 ps        27.5 to 28.2      26.4 to 26.7
lane spread at SS                      50 ps         8.1 to 9.4        8.4 to 11.4
lane spread at FF                      50 ps         3.7 to 4.5        3.7 to 4.3
pin window setup margin at SS          0 ps          217.8 to 218.5    216.8 to 217.3
pin window hold margin at SS           0 ps          243.7 to 245.4    245.0 to 245.5
lane clock pin slew at SS              60 ps         33.7 to 35.0      32.5 to 33.0
core_clk skew, all sinks, SS and FF    80 ps         30.0 and 26.7     36.7 and 31.7
core_clk insertion, SS and FF          350 ps        282.1 and 178.6   278.9 and 178.5
memory clock lead at SS                about 50 ps   17.8 to 24.8      18.2 to 26.6
instances, fill and decap aside                      110,592           111,379
cell and macro area                                  22,319 um2        22,399 um2
utilization of the core                              64.1%             64.4%
SLVT share of logic cells              32%           9.5%              5.8%
IR drop with 50 um bumps, VDD          2%            7.80%             7.80%
IR drop with 50 um bumps, VSS          2%            6.38%             6.37%
=====================================  ============  ================  ==============

The cts-03 column comes from the same scripts on the clock tree database with
placement estimates, which repeat the cts-03 record exactly. The lowest lane
setup and hold margins at FF are 237.6 and 264.3 ps.

Signal wire by layer, centre lines of the supply nets aside::

    layer     wire (um)   share      vias   pins
    M2         117613.3   15.2%    413461      0
    M3         204449.1   26.4%    481301      0
    M4         168067.1   21.7%    156718    160
    M5         118848.0   15.3%     67218     62
    M6         120801.5   15.6%     28965      0
    M7          44651.0    5.8%     13070      0

Nothing routes on M1, M8 or M9. The top layer itself is judged by sign-off's
routing check, so the script lists the layers without a verdict.

IR drop
-------

The estimate feeds each net from 25 um bumps on a 50 um grid centred on the
die (15 sites, 5 by 3) at the typical corner, 0.7 V. The design draws 205 mW
with the timer's default activities, 99.6 mW of it in the macros (their
Liberty power plus the 1.6 mW and 2.4 mW that sign-off adds)::

    VDD: 15 feed points, 227641 pins, worst drop 54.59 mV (7.80% of the supply)
    VSS: 15 feed points, 227641 pins, worst drop 44.62 mV (6.37% of the supply)

The worst pins are the supply pins of the road memories in the south row
(``g_bank[9]`` at 115.5, 16.1 um, then ``g_bank[6]`` in the north row). With
the analysis's own sources in place of the bumps (``-source_type FULL``, every
node of the top layer), it still drops 43.5 mV (6.22%) on VDD, worst at the
same macros, and 32.4 mV (4.63%) on VSS. ``BUMPS`` and ``STRAPS`` gave the same
figure on the clock tree database, so the setting may have made no difference.
Most of the drop then seems to lie in the block's own grid between M9 and the
macros' M4 pins rather than in the spacing of the bumps, and sign-off's own IR
check at the block pins, with its limit of 2%, is likely to fail as well. The
estimate stands in signoff/pending. No fix was tried here.

Failing inputs
--------------

Every check was run once on a bad input and failed:

==========================  =================================  =================================================
script                      input                              message
==========================  =================================  =================================================
``lane_capture.py``         one flop's setup path removed      lane 0 has 41 max paths, expected 42
``lane_capture.py``         a stray line inside a path         unparsed line
``lane_capture.py``         a report that does not exist       No such file or directory
``core_clock.py``           report cut after 50,000 lines      no closing line, so the report is incomplete
``core_clock.py``           a stray ``sink`` line              unparsed line
``layout_check.py``         clock tree database (no wires)     no signal wire in the database, so it is not routed
``layout_check.py``         pin lines removed                  no signal pins section
``layout_check.py``         a mangled master line              unparsed line
``ir_check.py``             VSS line removed                   no section for VSS
``ir_check.py``             one voltage mangled in the table   unparsed line
``extract.tcl``             clock tree database (no wires)     107,809 open nets, and make stops
``make routed-reports``     no routed database                 routed reports: no database .../6_final.odb
==========================  =================================  =================================================

Not checked
-----------

- Shift mode. The reports time the functional constraints only.
- The 60 ps clock pin slew limit holds at the typical corner. The SS figure is
  taken as proof, and no typical timing was run.
- The power rests on default activities rather than the workload's, and on
  the macros' typical views and estimates, so the IR figures are estimates.
- ``make cts`` itself was not rerun after its report scripts changed. The
  stand-in run above passed the same variables that its rule passes.
