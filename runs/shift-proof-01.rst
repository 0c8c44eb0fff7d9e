Shift-proof-01: proof of the shift-mode hold exceptions
=======================================================

Sign-off leaves the truth of a false path inside one clock to the project. In
shift mode scan_clk enters all six clock ports, so every exception of
``constraints/shift.sdc`` lies inside one clock, and the exceptions item of
the whole sign-off run on the placed database noted::

    note: not proved here, and so in need of the project's proof or assertion:
    the multicycle paths, or false paths inside one clock, at
    constraints/shift.sdc:50, constraints/shift.sdc:53, constraints/shift.sdc:54,
    constraints/shift.sdc:55

The four lines take the hold check off the first synchronizer stages, the
FIFO output words, the flops of ``csr_core`` and the flops of ``ring_node``.
Their written reason is that ``scan_en`` is 1 while shifting, so each of these
flops loads SI and its D pin captures nothing. We made that reason checkable
on the layout with ``make shift-proof`` (commit 5b5f707). The layout tool
reads the slow-corner Liberty, the layout and ``shift.sdc``, records every
false and multicycle path as the timer receives it, and fails unless each pin
that one covers is the D pin of an ``SDF*`` cell whose SE pin the timer's
constant propagation gives as 1.

Results
-------

We ran it on the CI placement (``make ci-place``, ``build/ci_place/eure_mmt.def``)
and on the routed layout that ``make place`` and ``make finish`` built from the
same sources (``build/route/eure_mmt.def``, and its netlist
``build/route/eure_mmt.v``). The RTL and the layout scripts are those of
cf2469b. Both layouts cover the same 1,559 pins::

    shift.sdc:50      139 D pins proved (SDFH 139), 0 faults: set_false_path -hold -to $sync_inputs
    shift.sdc:53      152 D pins proved (SDFH 152), 0 faults: set_false_path -hold -from [get_cells *u_fifo.slot*] -to [get_pins *.fifo_hit*/D]
    shift.sdc:54      911 D pins proved (SDFH 911), 0 faults: set_false_path -hold -from [get_cells {*.req_command* *.req_address* *.req_wdata*}] -to [get_pins *u_csr.*/D]
    shift.sdc:55      357 D pins proved (SDFH 357), 0 faults: set_false_path -hold -from [get_cells {*.ack_status* *.ack_rdata*}] -to [get_pins *u_ring.*/D]
    shift proof: pass, 4 exceptions, 1559 D pins with SE at 1

================  =========================  ==========================
exception         before                     after (placed and routed)
================  =========================  ==========================
``shift.sdc:50``  unproved (sign-off note)   139 D pins, SE at 1
``shift.sdc:53``  unproved (sign-off note)   152 D pins, SE at 1
``shift.sdc:54``  unproved (sign-off note)   911 D pins, SE at 1
``shift.sdc:55``  unproved (sign-off note)   357 D pins, SE at 1
================  =========================  ==========================

All 1,559 pins are on ``SDFH`` cells (1,538 ``SDFHx1`` RVT on the routed
layout, the rest LVT, SLVT or larger drive). The check takes about 2 s on the
placed DEF and 5 s on the routed one. The patterns of lines 54 and 55 name
every flop of ``csr_core`` and of ``ring_node``, not only those behind the
held request and response. The check holds all of them to the rule, so it
covers more than the paths that the exceptions remove.

Failures seen on purpose
------------------------

==========================================  ======  ===================================
input                                       result  faults
==========================================  ======  ===================================
line 49 widened to ``*_reset*.u_stage2/D``  fail    11, one per reset synchronizer
SE of ``u_csr.u_req_sync.meta`` tied low    fail    2, the same pin under lines 50, 54
``*.fifo_hit*/D`` misspelt                  fail    3, reading warnings and no pin
``scan_en`` case analysis removed           fail    1,559, SE is X on every pin
==========================================  ======  ===================================

The widened copy (``build/shift_proof/bad/shift_widened.sdc``, CI placement)
named the second stages of the reset synchronizers, which keep their
asynchronous flops outside the chains::

    shift_widened.sdc:50    139 D pins proved (SDFH 139), 11 faults: set_false_path -hold -to $sync_inputs
      shift_widened.sdc:50: g_lane[0].u_lane_reset.u_stage2/D is on DFFASRHQNx1_ASAP7_75t_R, not the D pin of a scan flop
    shift proof: FAIL, 11 faults

The netlist copy (``build/shift_proof/bad/eure_mmt_se_low.v``) had
``.SE(net1135)`` of ``u_csr.u_req_sync.meta`` replaced by ``.SE(1'b0)``::

    shift.sdc:50      138 D pins proved (SDFH 138), 1 faults: set_false_path -hold -to $sync_inputs
      shift.sdc:50: u_csr.u_req_sync.meta$_DFF_P_/D: SE is 0, not 1
    shift.sdc:54      910 D pins proved (SDFH 910), 1 faults: set_false_path -hold -from [get_cells {*.req_command* *.req_address* *.req_wdata*}] -to [get_pins *u_csr.*/D]
      shift.sdc:54: u_csr.u_req_sync.meta$_DFF_P_/D: SE is 0, not 1
    shift proof: FAIL, 2 faults

The first trial in OpenROAD in place of the layout tool read no exception,
because its ``with_output_to_variable`` runs the body in a scope of its own
and drops its errors. The check failed with "no false or multicycle path was read". The script now
reads the constraints through global variables, and gives the same counts in
both tools.

Not checked
-----------

* The -from lists of lines 53 to 55. Only the covered endpoints matter to the
  argument, and every one is checked, whether or not a path from the -from
  cells reaches it.
* Capture. With ``scan_en`` at 0 these D pins do capture on scan_clk, over
  trees that are not balanced against each other, and no mode times those
  hold paths. The proof covers shift alone.
* The cell's function. The check trusts that an ``SDF*`` cell selects SI
  when SE is 1. The kit's Liberty gives ``SDFHx1`` the next state
  ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for ``QN``, which with SE at 1 is
  ``!SI`` and does not depend on D.
