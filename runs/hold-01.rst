Hold-01: hold margin for integration
====================================

Signoff-04 left +6.1 ps of hold at FF in the functional mode and +4.5 ps in
shift. Flat timing of a block inside its top reads hold 4 to 6 ps worse than
the block alone, so the block now keeps at least 10 ps at FF in both modes
(see *Eure-MMT specification*, "Hold margin"). The constraints stay as they
are. The margin goes into the flow's settings.

Cause
-----

Every hold repair of the flow aimed at 5 ps, and sign-off read less than the
flow did. In signoff-04 the repair after global route ended at +6.8 ps on
estimated wires, and sign-off read +6.1 ps in the functional mode at FF. The
ECO ended shift mode at +6.6 ps on extracted wires, and sign-off read +4.5 ps,
at ``scan_in[8]`` into ``g_bank[10].u_bank.held[23]``. Functional hold was
never repaired on the extracted wires, because the ECO read the shift
constraints straight after its slew repair.

Fix
---

In commit 3b5baf2:

- ``HOLD_SLACK_MARGIN`` is 13 ps, for the repair after the tree
  (``flow/cts_post.tcl``) and after global route.
- ``ECO_HOLD_MARGIN`` is 13 ps, and the ECO repairs functional hold on the
  extracted wires before the shift constraints replace the functional ones.

13 ps is the 10 ps to keep plus the largest gap seen between the flow and
sign-off (2.1 ps in signoff-04), rounded up.

The layout was built from synthesis by ``make finish`` on 8 threads in about
6 minutes. Its synthesized netlist is the one of signoff-04. The ECO's log::

    worst slack min 11.0
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ...
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    ...
    worst slack min 13.1

Sign-off ran as ``signoff run signoff/eure_mmt.toml --only
slack,corners,parasitics,electrical -j 4`` in 14 min 12 s::

    PASS  electrical   13 of 13 items passed, 846 s
    PASS  parasitics   3 of 3 items passed, 848 s
    PASS  slack        39 of 39 items passed, 852 s
    PASS  corners      11 of 11 items passed, 852 s
    figures: period_ns=0.94118 setup_slack_ns=0.040993 hold_slack_ns=0.012243

Sign-off read 0.9 ps less than the flow's last figure in both modes. The worst
hold path at FF is the same in both modes, the scan input of
``u_fitter.c_mean_prec[7]`` from ``u_fitter.c_const[14]``.

Results
-------

====================================  ===========================  ===========================
figure                                signoff-04                   hold-01
====================================  ===========================  ===========================
hold, func, SS / TT / FF              +20.7 / +11.4 / +6.1 ps      +32.0 / +19.9 / +12.2 ps
hold, shift, SS / TT / FF             +20.7 / +12.2 / +4.5 ps      +32.0 / +19.9 / +12.2 ps
setup, func, SS / TT / FF             +37.5 / +91.7 / +115.4 ps    +41.0 / +91.4 / +114.9 ps
setup, shift, SS / FF                 +369.9 / +510.2 ps           +371.6 / +511.6 ps
hold buffers after the tree           175                          503
hold buffers after global route       763                          634
hold buffers in the ECO               21 (shift)                   1 (func) and 21 (shift)
hold buffers in the routed netlist    959                          1,159
instances, fill and decap aside       109,408                      109,609
utilization of the core               63.3%                        63.4%
global route overflow                 59 tracks                    51 tracks
detailed route violations             0                            0
====================================  ===========================  ===========================

The signoff-04 figures of utilization and instances come from reports-04, on
the same layout. The routed reports of the new layout pass for the lanes
(insertion 50.1 to 50.8 ps and spread 9.8 to 10.8 ps at SS) and for core_clk
(skew 69.0 ps and insertion 307.0 ps at SS, macro clock lead 55.1 to 62.2 ps).
SLVT is 11.2% of the logic cells.

Not run
-------

Only the four timing checks above ran on this layout. The clocks, sdc, drc,
lvs, power and ir checks, the scan shift simulation and the four-state check
were not run on it. Flat timing inside a top was not run either, so the 4 to
6 ps gap is taken from other blocks, not measured on this one.
