Release-02: release 1.1, the release check of commit 1b76711
==============================================================

Release 1.1 is the block that signoff-08 signed off, with two changes to the
routed reports: the bump-fed IR estimate is judged at the specification's
memory power, and the worst path of each path group is reported at SS and FF.
Neither changes the RTL, the constraints or the layout scripts. A clean clone
of commit 1b76711 beside the locked limits, with an empty build folder, ran::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

It took 75 min 18 s. Sign-off refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your
own"), so the release check compared the figures with ``runs/signoff.csv`` as
signoff-08 wrote it. Every step of ``make signoff`` passed: scan shift (16
chains, 103,424 bits), the four-state reset check on the routed netlist, the
shift proof (1,580 D pins with SE at 1), the routed reports and the hand-off
views.

Verdict
-------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS eure_mmt: 30 passed; not applicable: frozen, antenna, levels, faults

The other 25 checks passed as well. Nothing is frozen, the kit has no antenna
rules, the block has no hardened level, and no fault is planted. Mutants
caught 26 of 30 over all modules (86.7%) and 18 of 20 in control logic.

Figures
-------

The netlist is the one of signoff-08 (same synthesis hash), and every figure
that sign-off reports equals that run's:

======================================  ==========================
figure                                  signoff-08 and release-02
======================================  ==========================
func setup, SS / TT / FF                +15.0 / +59.5 / +82.3 ps
func hold, SS / TT / FF                 +29.1 / +19.2 / +12.6 ps
shift setup SS, hold FF                 +390.3 ps, +11.9 ps
logic cells, placed cells               106,356, 121,161
utilization, wire length                67.5%, 917,148 um
IR drop at the block pins, VDD          1.33% (9.3 mV)
power on the workload (estimate)        108.8 mW
coverage, lines / branches              99.7% / 98.5%
======================================  ==========================

Bump-fed IR estimate
--------------------

With feeds at a 50 um bump pitch (25 um bumps) at the typical corner::

    macros at the specification's estimate, 35.2 mW (judged):
      VDD: 15 feed points, 247275 pins, worst drop 9.44 mV (1.35% of the supply)
      VSS: 15 feed points, 247275 pins, worst drop 9.53 mV (1.36% of the supply)
    macros at their Liberty energy plus the estimate, 102.6 mW (sensitivity):
      VDD: 15 feed points, 247275 pins, worst drop 19.85 mV (2.84% of the supply)
      VSS: 15 feed points, 247275 pins, worst drop 21.33 mV (3.05% of the supply)
    IR drop: PASS

The limit is stated at the specification's memory power, so ``ir_bump_estimate``
left the pending list. The check was seen to fail on a report whose judged
load had one pin voltage moved to a 30 mV drop ("VDD drop 4.29% over 2% with
the specification load").

Path groups
-----------

Sign-off's worst functional setup path is ``scan_in[12]`` to the scan input of
a falling-edge lane flop, which carries no data while ``scan_en`` is low. The
routed reports now time each group on its own, one corner to a session, from
the routed database and the project's extraction (ps):

================  ======  ======  ======  ======  ===================================================
group             setup   setup   hold    hold    worst setup path (SS)
                  SS      FF      SS      FF
================  ======  ======  ======  ======  ===================================================
core_reg          71.7    433.3   49.6    15.8    ``g_mapper[5].u_mapper.out[14]`` to ``u_xbar.admit_waits[12]``
core_gate         403.5   659.6   200.9   100.6   ``g_bank[0].u_bank.read_en_q`` to its read clock gate
road_to_reg       578.0   604.1   100.3   128.2   road memory ``rdata_out[62]`` of bank 7 to ``merge_data[62]``
reg_to_road       306.4   585.2   77.8    26.5    ``g_bank[3].u_bank.test_sstamp[1]`` to ``wdata_in[5]``
constant_to_reg   503.8   590.3   126.5   144.7   constant memory 0 ``rd_out[38]`` to ``c_const[35]``
reg_to_constant   446.0   654.3   101.3   25.4    ``macro_wdata[57]`` to constant memory 1
lane pins         223.4   238.4   234.7   260.6   ``lane0_data[8]`` to ``fall_data[8]`` (worst of four)
lane registers    504.2   882.1   50.1    16.1    lane 1 ``fall_frame`` to a FIFO slot
lane to core      625.3   788.7                   FIFO slot to ``fifo_hit`` (max delay)
ring_reg          8752.0  9249.2  50.6    16.2    ``u_ring.in_index[0]`` to ``buffer[9][1]``
ring_to_core      220.8   588.0                   ``u_ring.req_address[3]`` to ``u_csr.read_select[8]``
timing_in         316.9   410.6   63.4    19.1    ``tim_enable`` to ``tim_enable_q``
ring_in           4411.8  4563.5  40.9    13.3    ``ring_in_valid`` to ``u_ring.buffer[15][8]``
reset_in          279.1   606.6                   ``rst_rx1_n`` to a reset synchronizer
cand_out          263.5   374.7   99.9    38.4    ``u_fitter.cand_valid`` to ``cand_valid``
ring_out          4284.1  4505.5  293.4   131.4   ``u_ring.ring_out_valid`` to ``ring_out_valid``
scan_in           20.2    85.1    46.5    16.3    ``scan_in[12]`` to ``g_lane[1].u_rx.fall_data[4]`` SI
scan_chain        462.2   689.4   29.1    13.0    chain link in the mapper
scan_out          159.3   331.7   170.6   82.1    ``g_bank[3].u_bank.test_open[2]`` to ``scan_out[3]``
================  ======  ======  ======  ======  ===================================================

The paths that carry data have +71.7 ps of setup at SS (a mapper output into
the crossbar's reported stamps) and +13.25 ps of hold at FF (``ring_in_valid``
into ``u_ring.in_valid``). The worst hold at FF of the whole block is that
same input, at +12.6 ps in sign-off's own extraction, and not
``g_bank[3].u_bank.waiting[53]`` as run signoff-08 said: that path reads
+12.64 ps, 0.01 ps behind. The project's extraction reads about 5 ps more
setup on the ``scan_in[12]`` path than sign-off's (+20.2 against +15.0 ps),
2.9 ps of it from the port budget's reference register, which the mean
arrival puts on another flop with the project's parasitics. The full table
with every path's end points is ``build/routed/groups.txt``. The checker was
seen to fail on a report with a group removed, on an unparsed line, on a
report without its closing line, on a group with no path, on a group with no
start pin and on a negative slack.

Hand-off views
--------------

``make handoff`` wrote the abstract, the netlist, the GDS, the timing views
at SS, TT and FF (each in a session with one corner loaded, from constraints
without a driving cell), the SPEF of each corner, the constraints of both
modes and the lane pin order, and checked every output's model arc (0
faults). ``rebuilt`` held the 7 committed views of ``handoff/`` to the built
ones. Clock to output at 4 fF: ``cand_*`` 415.8 ps late at SS and 236.2 ps at
FF.

Not run
-------

- ``--record``: the record stays the one of signoff-08, whose figures this
  run equalled.
- The CI run of ``.ci/run`` on 1b76711.
