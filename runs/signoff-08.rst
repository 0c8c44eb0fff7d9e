Signoff-08: the closure run of 38a2a22
======================================

A clean clone of commit 38a2a22, with an empty build folder, rebuilt the block
from synthesis to GDS and judged it::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record

The run took 71 min 14 s. RTL, testbench, constraints, flow and the committed
hand-off views are all of that commit. It holds the three RTL changes after the
freeze, the synthesis settings of size-04, the SLVT core_clk tree of cts-04 and
the output port drivers of handoff-06.

Verdict
-------

::

    SIGNOFF PASS eure_mmt: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    failed: routed-reports

Lock had no locked limits beside the clone to compare, frozen has nothing
frozen, the kit has no antenna rules, the block has no hardened level, no fault
is planted, and ``--record`` renewed ``runs/signoff.csv``. The mutants check
passed with 26 of 30 over all modules and 18 of 20 in control logic (survivors
14, 15, 20, 23 and 103, 107). ``make signoff`` failed one of its own steps, the
routed reports, on the listed bump estimate of the IR drop. The scan shift,
reset and shift proof steps and ``make handoff`` passed.

Figures
-------

======================================  ==========================  ==========================
figure                                  signoff-07 (9aa0497)        signoff-08 (38a2a22)
======================================  ==========================  ==========================
verdict                                 SIGNOFF OPEN (mutants)      SIGNOFF PASS
func setup, SS / TT / FF                +50.4 / +94.7 / +115.8 ps   +15.0 / +59.5 / +82.3 ps
func hold, SS / TT / FF                 +31.8 / +19.6 / +12.3 ps    +29.1 / +19.2 / +12.6 ps
shift setup SS, hold FF                 +353.9 ps, +12.3 ps         +390.3 ps, +11.9 ps
mutants, all / control                  24 of 30, 18 of 20          26 of 30, 18 of 20
coverage, lines / branches              99.7% / 98.5%               99.7% / 98.5%
logic cells (sign-off's count)          106,960                     106,356
placed cells, utilization               120,608, 67.4%              121,161, 67.5%
wire length                             911,335 um                  917,148 um
core_clk insertion / skew at SS         324.4 / 71.5 ps             286.8 / 67.4 ps
IR drop at the block pins, VDD / VSS    1.33% / 1.17%               1.33% / 1.17%
power on the workload (estimate)        108.7 mW                    108.8 mW
hand-off check                          failed on cand_data[53]     passed, 0 faults
======================================  ==========================  ==========================

The worst functional setup path at SS is a scan input in functional mode,
``scan_in[12]`` to the scan input of ``g_lane[1].u_rx.fall_data[4]``, which
falls half an rx_clk period after its reference register. The worst
functional hold at FF runs from ``g_bank[3].u_bank.waiting[53]`` to the scan
input of ``waiting[55]``. The routed reports passed for the lanes (insertion
50.0 to 50.4 ps at SS, spread at most 12.0 ps), core_clk, layout (SLVT 16.2% of
logic cells) and failed only on the bump estimate (2.84% VDD, 3.05% VSS with
the macros' Liberty energy). The DRC deck ran on 79 of 391 windows and judged
no marker, with 82,102 markers in 17 rules that stock blocks break too. The
rtl check rests 9 of 62,204 compare points on random cycles.

Not run: the release check (``signoff run --release``) on this build.
