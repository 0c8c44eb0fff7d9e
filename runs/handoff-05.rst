Handoff-05: committed views, constraints for the top and lane pins
==================================================================

``make handoff`` and ``make routed-reports`` ran with the scripts of commit
ec1d505 on the routed layout in the build, whose synthesis read the RTL of
commit 0f1376a (the layout of signoff-03 and reports-03; its road arbiter
predates b717516). ``make handoff`` named the final database by its relative
path (``HANDOFF_ODB=build/flow/results/asap7/eure_mmt/base/6_final.odb``),
because the build's stage stamps name the folder that the build was copied
from, and with the default path make would have rebuilt the layout from
placement on. ``make routed-reports`` has no rule back to the layout and ran
with its defaults and four threads.

``make handoff`` now also writes the constraints of each mode as the top
reads them, the lane pin file from the routed DEF and the port slack at SS
and FF, and copies the abstract, the three models, the two constraint files
and the pin file into ``handoff/``. ``[[rebuilt]]`` in the sign-off
configuration holds those copies to the build. The first run took 2 min 9 s
on four threads with a peak of 1.4 GB, and a second, after the port report
was added, 36 s. ``make routed-reports`` took 1 min 9 s.

::

    netlist: 222 ports, 108098 instances, 16 fakeregfile_64x64, 4 fakeram_256x64
    abstract: 229.284 x 164.16 um, 222 signal pins, supply on M9, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    eure_mmt_lane_pins.csv: 88 lane pins, 88 as in the abstract
    eure_mmt_func.sdc: reference registers for core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
    eure_mmt_shift.sdc: reference registers for scan_clk
    hand-off views: pass (0 faults)
    lane capture: PASS
    core_clk: PASS
    IR drop: FAIL

The models, SPEF and clock figures equal those of handoff-02 and reports-03
on the same layout (``cand_*`` late 454.7 ps at SS, 245.8 ps at FF; lanes
50.2 to 51.0 ps of insertion and 10.2 to 13.8 ps of spread at SS). The drop
with feeds at a 50 um bump pitch is still 3.83% on VDD and 3.55% on VSS, the
listed miss.

Constraints for the top
-----------------------

``handoff.mk`` copied ``constraints/*.sdc`` unchanged. Those files source the
sign-off tool's procedure for the mean clock arrival, which the top does not
have, and which gives a plain ``-clock`` budget unless a built-tree flag is
set. The new session reads each mode at SS, asks the procedure for its
reference register, and writes the copy with the ``source`` line replaced by
a procedure over a table of those registers. Every other line, comments
included, is kept in order. The port slack session then reads the committed
functional copy:

=================  ===================  ===================
port slack         SS, copy / own       FF, copy / own
=================  ===================  ===================
``tim_*`` setup    +304.6 / +304.6 ps   +403.3 / +405.2 ps
``tim_*`` hold     +58.5 / +58.5 ps     +22.0 / +20.7 ps
``cand_*`` setup   +225.1 / +225.1 ps   +369.2 / +367.9 ps
``cand_*`` hold    +86.9 / +86.9 ps     +30.1 / +32.0 ps
``ring_out`` hold  +236.6 / +236.6 ps   +104.8 / +107.5 ps
=================  ===================  ===================

The own column read ``constraints/func.sdc`` with the procedure, which picks
its register at each corner, so the copy differs only at FF, by up to 2.7 ps.
The lane margins equal those of ``make routed-reports`` at both corners.

The interface document gave ``laneN_frame`` as the northmost pin of each
lane. The routed DEF has it southmost, below ``laneN_data[0]``, as the pin
script places it. The document now has the order and positions from the
DEF.

Checks
------

Each check was run once on a bad input:

* The committed FF model with one ``cand_valid`` value made 5% higher, and a
  LEF pin moved by 1 um: ``rebuilt`` failed on both files
  (``cell_rise/values (240.618000 against 229.16)``, and the LEF differs).
  Restored, it passed 7 of 7.
* A DEF without ``lane2_data[7]``: ``pin order: FAIL lane pins found per
  lane: [22, 22, 21, 22]``.
* A pin file with ``lane1_data[3]`` one place off: ``1 pins differ from the
  abstract``.
* A functional copy without one exception line and without the core_clk
  reference: ``missing or out of order`` for that line, and ``no reference
  register for ['core_clk']``.

``signoff run signoff/eure_mmt.toml --only rebuilt -j 4`` then passed with
the committed views: 7 of 7 items.

Not checked
-----------

* No top-level tool has read the views. The functional copy of the
  constraints was read only by the layout tool's timer on this block.
* The shift copy was written and checked as text, but not timed.
* The scan shift simulation, the reset check and sign-off's own checks were
  not run again. Power, DRC, LVS and the scan figures in the integration
  notes come from signoff-03 and reports-03 on the same layout.
* The layout was not rebuilt, so the views are of the RTL before b717516.
