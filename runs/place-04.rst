Place-04 to place-08: closing setup at placement by RTL changes
================================================================

The placement of commit 3f4219d missed the setup aim of -47 ps (5% of the
941.176 ps period) at the slow corner::

    worst slack max -117.0
    tns max -16446.9
    worst slack min -3.9

Sixteen groups of core_clk endpoints failed. The worst ran from a held
candidate of bank 15 through the collector's group pick, its pass-through of
an empty group and the root's oldest-first pick, then into the fitter's
macro address and stage A registers. The others were the release and
watermark loop between the banks and the arbiter, the queue's age matrix and
entry writes behind the crossbar's admission, the aged-drop count, the
issue select feeding the read slots, and the register read in the control
block. We made five placement runs, each on new RTL. The flow settings of
the placement stage were not changed (clock tree settings were added to
``flow/config.mk`` between place-06 and place-07).

Causes and fixes
----------------

- **Collector to fitter.** The root picked among group heads and the banks'
  own keys in the same cycle as the banks' take, and the fitter's address
  registers followed directly. The collector now keeps every taken candidate
  in its group register and the root reads only those registers. The order
  of two released candidates in one group is compared from registers one
  edge ahead, which is exact because a key stands still from its load until
  release. This adds one cycle to the latency (``latency_cycles`` 20 to 21).
- **Queue writes.** Entry data and the age matrix waited on the admission
  decision. A free slot is now loaded every cycle and its matrix bits set as
  if it were written, since nothing reads a free slot. Only ``valid`` still
  follows admission.
- **Aged drops.** The count of dropped planes is taken from a registered
  plane mask, so the counter sees a drop one edge later.
- **Register read.** The address is decoded into a one-hot select when the
  request is captured, and the read is a flat AND-OR of the sources.
- **Window setting.** The open window positions are registered with the test
  stage, which took the control register's fan-out off the fire decision.
- **Issue select.** Row, stamp and plane matches are compared between entries
  rather than against the selected head, so they run beside the head choice.
- **Straggler wait.** Each bank holds its candidate's accept cycle plus the
  wait beside the candidate, and the arbiter compares watermarks with it
  without a subtraction.
- **Watermark.** The decisions of the held register select last in the
  watermark mux. A waiting candidate moves only when the held register
  empties (it can never match an unreleased held road), and an arbiter drop
  is left out of the watermark. A candidate that moves into the held
  register only because of a drop therefore counts as untested for one more
  cycle, which can delay a release by a cycle and never allows an early one.

Results
-------

============  ========  =========  ========  ===========  ===================================
run           WNS (ps)  TNS (ps)   hold      logic cells  worst endpoint
============  ========  =========  ========  ===========  ===================================
3f4219d       -117.0    -16446.9   -3.9                   ``u_fitter.a_offsets``
place-04      -109.1    -264.7     -7.3      92,263       ``g_bank[5].u_bank.held_released``
place-05      -55.3     -414.6     -3.8      94,212       ``g_bank[11].u_bank.wm``
place-06      -19.8     -54.5      -4.7      93,881       ``g_bank[7].u_bank.wm``
place-07      +3.5      0.0        -10.9     93,974       ``scan_out[10]``
place-08      +1.8      0.0        -10.9     94,451       ``u_collect.group_q``
============  ========  =========  ========  ===========  ===================================

Place-08 differs from place-07 only in how the collector stores its order
bits (six pair bits per group in place of a four-by-four array), with the
same function. Worst slack of the endpoint groups that failed at 3f4219d (a
group absent from the 200 worst core_clk endpoints of place-08 is better than
+96.5 ps):

===================================  =========  =========
endpoint group                       3f4219d    place-08
===================================  =========  =========
``u_fitter.a_offsets``               -117.0     > +96.5
``u_fitter.a_head``                  -113.4     > +96.5
``u_fitter.macro_addr``              -111.9     > +96.5
``g_bank[*].u_bank.aged_drops``      -109.1     > +96.5
``u_queue.pair_older``               -102.8     +63.9
``u_csr.ack_rdata``                  -94.0      > +96.5
``u_queue.entry``                    -88.9      +96.0
``u_collect.group_q``                -86.0      +1.8
``g_bank[*].u_bank.wm``              -83.4      > +96.5
``g_bank[*].u_bank.held_released``   -83.2      +59.9
``u_collect.group_next``             -74.0      > +96.5
``g_bank[*].u_bank.slot0``           -73.3      +42.3
``u_fitter.macro_ce``                -64.7      > +96.5
``u_fitter.access_valid``            -60.0      > +96.5
``g_bank[*].u_bank.slot1``           -53.5      +56.7
``g_bank[*].u_bank.held``            -41.7      > +96.5
===================================  =========  =========

Place-08 synthesized to 94,451 logic cells and 18,818 flops. Of these, 480
flops hold the straggler cycles in the banks (18,338 flops at place-04).
The placed design has 109,758 instances. Its
worst setup path runs from a key in the collector's group register through
the root's oldest-first pick to the load enable of the same register
(+1.8 ps)::

    u_collect.group_q[3]/QN                     71.4
    load_slew14330/Y (BUFx3_ASAP7_75t_R)       693.6
    u_collect.group_q[2]/D                     849.2
    slack                                        1.8

The testbench gives the same results as at 3f4219d except for one more cycle
of latency:

=========================  =========  ========
figure                     3f4219d    place-08
=========================  =========  ========
``hits_per_ns``            3.2000     3.2000
``hits_lost``              0          0
``latency_cycles``         20         21
``loaded_latency_cycles``  31         32
``cand_per_cycle``         0.923      0.923
=========================  =========  ========

The two listed misses are unchanged (``cand_per_cycle`` below 1.0 in the
burst run, two weaker same-road candidates in ``admit_neighbours``). The
unit testbenches pass, and the core bench also passes at queue depth 4 and
with the RTL assertions compiled in, as do the nine testbench runs. The
isolated case of the collector bench now expects the candidate on the output
two cycles after it is held instead of one.

Not checked
-----------

- Hold at placement is -10.9 ps at the fast corner (-3.9 ps at 3f4219d), at
  road macro inputs driven by the test stage registers. Clocks are ideal
  here, and the macro clock taps and hold repair come later.
- The root's pick in the collector has little setup margin left. Comparing
  the group keys a cycle ahead, as is done inside each group, is the next
  step if it fails after the clock tree.
- Clock tree, routing, extracted timing and the shift mode were not run.
- Equivalence of the netlist against the RTL, the scan shift simulation and
  the four-state reset check were not repeated.
- The output order of the collector is oldest first among the candidates in
  its group registers. A candidate released into an empty group reaches the
  root one cycle later, so a younger candidate already in a group register
  can leave before it. No testbench run checks the order across groups.
