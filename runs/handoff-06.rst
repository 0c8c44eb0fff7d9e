Handoff-06: output port drivers kept at their pins
==================================================

In signoff-07 ``make handoff`` failed on one candidate output. We rebuilt
commit 773b978, whose RTL and flow are those of 9aa0497, from an empty build
folder (``make finish NUM_CORES=4``, 5 min 39 s) and wrote the views with
``make handoff`` on four threads (2 min 3 s). Every figure equalled
signoff-07's, and the check failed on the same arcs::

    FAIL eure_mmt_ss.lib: 2 clock-to-output times differ from the session's arrivals, such as ['cand_data[53] 469.0 against 478.9 ps', 'cand_data[53] 489.8 against 501.7 ps']
    FAIL eure_mmt_tt.lib: 2 clock-to-output times differ from the session's arrivals, such as ['cand_data[53] 334.0 against 340.9 ps', 'cand_data[53] 348.3 against 355.9 ps']


Cause
-----

The late path of ``cand_data[53]`` at SS, as the SS view session times it
without our derates::

    Fanout   Cap    Slew   Delay    Time   Description
         2  6.29   91.33  123.74  378.98 v u_fitter.cand_data[53]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         1  2.93   64.72   52.59  435.50 ^ _115575_/Y (INVx1_ASAP7_75t_R)
         1  7.45   62.54   62.25  498.77 ^ output1138/Y (BUFx2_ASAP7_75t_R)
                   62.98    2.96  501.73 ^ cand_data[53] (out)

The port buffer drives 7.45 fF, of which 4 fF is the constraints' load and
3.45 fF its own wire to the pin, because ``output1138`` stands 26.8 um from
the pin. The model gives each output arc as a table over the whole load on
the port's net, and the block's own wire after the port's last cell appears
only as the pin's capacitance (3.4535 fF for ``cand_data[53]``). The check
reads the table at the 4 fF that the top puts on the port, as a top's timer
does when it leaves a driving pin's capacitance out, and then the model
falls short by what the wire adds. Read at 4 fF plus the pin's capacitance,
the SS model of this layout agreed with the session within 1.0 ps on every
output. Over the 81 outputs that the check compared, the shortfall follows
that wire and nothing else:

===============================  ================  ===============================
outputs                          wire after the    model minus session, SS late
                                 last cell
===============================  ================  ===============================
``cand_data[53]``                3.45 fF           -11.9 ps
``cand_data[48]``                2.80 fF           -8.6 ps
``cand_data[54]``                2.88 fF           -7.8 ps
``cand_valid``                   2.15 fF           -7.3 ps
the other 68 candidate outputs   0.16 to 0.38 fF   -0.2 to -1.0 ps
``ring_out_*``                   0.25 to 0.39 fF   -1.8 to -3.0 ps
===============================  ================  ===============================

The register's slew and its scan load are not the cause.
``cand_data[41]``, whose register also feeds a scan input and switches with
a 99 ps slew, agrees within 0.5 ps, since its buffer stands at its pin.

After detailed placement all 96 port buffers stood within 5 um of their
pins. The timing repair in the clock tree step then moved the buffers of
``cand_data[48]``, ``[53]``, ``[54]`` and ``cand_valid`` 18 to 27 um back
towards their registers, and those of ``scan_out[2]``, ``[4]``, ``[7]`` and
``[10]`` 7 to 12 um. ``scan_out[1]`` is driven by an inverter, which the
placement step did not move, and it stood 87 um from its pin. No later step
moved a port driver.

The check compared only the candidate and ring outputs. Timed the same way,
``scan_out[1]`` read 492.0 ps in the SS model against 525.1 ps in the
session, 33.1 ps (6.3%) under.


Fix
---

* ``flow/handoff_timing.tcl`` reports the arrival at every output, so the
  check now compares all 97 outputs.
* ``flow/port_buffers.tcl`` runs a second time in the routed ECO
  (``flow/eco.tcl``), for buffers and inverters alike, on the drivers that
  stand more than 5 um from their pins. The wires of their nets are removed,
  and the ECO's detailed route draws them again. Placement, clock tree and
  routing up to the ECO are those of 773b978.

Three other ways were tried first, each rebuilt at least from placement on:

* The port buffers marked dont_touch at placement. The repair moved and
  resized them all the same (12 drivers 5 to 30 um from their pins, some
  BUFx2 made BUFx3), and the extended check failed on ``scan_out[5]``
  (``478.6 against 491.4 ps`` at SS, 2.6%).
* The drivers moved again after the tree's repair, with inverters moved at
  placement too. Every arc agreed within 4.6 ps, but the one inverter moved
  at placement changed the tree's repair throughout the block (91,942 cells
  resized against 87,162), the SS view session's worst setup fell from 37.0
  to 25.1 ps and the worst candidate port slack from +199.1 to +155.6 ps.
* The drivers moved again after the tree's repair, with inverters left for
  that move (commit 6dd8415). Every arc agreed within 5.0 ps, and the tree's
  repair was unchanged, but the later repairs were not. Sign-off
  (``--only timing``) read func setup at SS of +46.2 ps on
  ``u_xbar.admit_waits[13]``, a crossbar path that no port touches, and
  hold at FF of +12.2 ps in both modes.

The final layout was built from an empty build folder at commit e97a0f2
(``make finish NUM_CORES=4``, 5 min 35 s). The ECO moved 9 drivers, the
buffers of ``cand_data[48]``, ``[53]``, ``[54]``, ``cand_valid`` and four
scan outputs and the inverter of ``scan_out[1]``, and its detailed route
ended with no violation. All 97 port drivers stand within 4.5 um of their
pins, and ``make handoff`` (1 min 40 s) passes::

    netlist: 222 ports, 120628 instances, 16 fakeregfile_64x64, 4 fakeram_256x64
    clock-to-output at 4 fF and clock insertion (ps):
    corner     arcs  cand late  cand early  ring late  core_clk        rx_clk
    ss          621      531.0       375.0      468.8     274.0   98.1  110.8
    ff          621      285.8       216.1      234.6     177.9   59.1   67.0
    tt          621      374.5       274.1      318.1     211.6   72.8   82.0
    hand-off views: pass (0 faults)

Model minus session arrival, in ps and in percent of the arrival. The
figures before are from 773b978, where ``scan_out[1]`` was timed at SS only.

==================  =====  ======  =================  ================
output              arc    corner  before             after
==================  =====  ======  =================  ================
``cand_data[53]``   late   SS      -11.9 ps (-2.37%)  -0.3 ps (-0.05%)
``cand_data[53]``   early  SS      -9.9 ps (-2.06%)   -0.5 ps (-0.10%)
``cand_data[53]``   late   TT      -7.6 ps (-2.13%)   0.0 ps (-0.01%)
``cand_data[53]``   early  TT      -6.9 ps (-2.01%)   -0.4 ps (-0.13%)
``cand_data[53]``   early  FF      -5.1 ps (-1.94%)   -0.2 ps (-0.09%)
``cand_data[48]``   early  SS      -8.8 ps (-1.81%)   -0.5 ps (-0.10%)
``cand_data[54]``   late   SS      -7.8 ps (-1.58%)   -0.2 ps (-0.03%)
``cand_valid``      late   SS      -7.3 ps (-1.47%)   -0.2 ps (-0.05%)
``scan_out[1]``     early  SS      -33.1 ps (-6.31%)  -0.9 ps (-0.17%)
``scan_out[1]``     late   SS      -28.1 ps (-5.01%)  -0.3 ps (-0.05%)
``ring_out_valid``  early  SS      -3.9 ps (-0.96%)   -3.9 ps (-0.96%)
``ring_out_valid``  early  TT      -2.5 ps (-0.88%)   -2.5 ps (-0.88%)
``ring_out_valid``  early  FF      -1.7 ps (-0.80%)   -1.7 ps (-0.80%)
==================  =====  ======  =================  ================

After the fix every candidate arc agrees within 1.1 ps and every scan
output within 3.1 ps. The ring outputs keep the largest difference, as
before, because their last cell is the weak hold buffer that the ECO puts
after the port buffer for shift mode. It stands next to the pin, and the
difference is within the check's tolerance.


Timing
------

``signoff run signoff/eure_mmt.toml --only timing -j 2`` ran on the layout
of 773b978 and on the final one. The run on 773b978 was ended once its
slack, electrical, parasitics and corners checks had passed, so its clocks,
sdc, constrained and exceptions checks did not finish. Worst slack, with
the endpoint of the worst setup path unchanged at every corner:

=====  =====  ======  ==========  ==========
mode   check  corner  773b978     e97a0f2
=====  =====  ======  ==========  ==========
func   setup  SS      +50.4 ps    +50.4 ps
func   setup  TT      +94.7 ps    +94.7 ps
func   setup  FF      +115.8 ps   +115.8 ps
func   hold   SS      +31.8 ps    +31.8 ps
func   hold   FF      +12.3 ps    +12.3 ps
shift  setup  SS      +353.9 ps   +353.9 ps
shift  hold   FF      +12.3 ps    +12.3 ps
=====  =====  ======  ==========  ==========

These equal signoff-07's figures. On the final layout the slack,
electrical, parasitics and corners checks passed (39 of 39 slack items).
The clocks, sdc, constrained and exceptions checks had not finished when
this record was written. ``signoff run --only routing,placement`` passed
both checks (placement 4 of 4 items, routing 5 of 5, with no open or short
after the ECO's reroute).


Cost at the ports
-----------------

The wire that followed a moved buffer now lies before it, where the
register's inverter drives it. The models' candidate clock-to-output at
4 fF grew from 499.9 to 531.0 ps at SS, 354.9 to 374.5 ps at TT and 276.2
to 285.8 ps at FF. In ``make handoff``'s port report the worst candidate
setup slack went from +199.1 to +183.5 ps at SS and from +350.0 to
+347.3 ps at FF. The candidate hold slack went from +94.6 to +94.5 ps at
SS and from +36.7 to +38.9 ps at FF.


Not checked
-----------

* Of sign-off, only ``--only timing`` and ``--only routing,placement`` ran,
  with the four timing checks above unfinished. The full run, DRC, LVS, IR drop, power,
  the gate-level runs, equivalence and ``make routed-reports`` were not run
  on the new layout, whose ECO rerouted the nets of the 9 moved drivers.
* The committed views in ``handoff/`` are still those of signoff-07.
  ``make handoff-update`` was not run, so sign-off's ``rebuilt`` check will
  fail against this layout until they are renewed.
* The scan shift simulation of the routed netlist passed (16 chains, 8,134
  cycles, 104,192 bits). The reset check and the shift proof were not run
  again.
