Signoff-02: second full sign-off, after the shift-mode and supply fixes
=======================================================================

``signoff run signoff/eure_mmt.toml -j 4`` ran for 56 min 31 s on the layout
built by ``make place``, ``make cts`` and ``make finish`` at commit ff1bc36.
That commit carries the release rule that closes the burst rate, the scan
inputs timed in the functional mode, the ECO for shift-mode hold, the macro
clock lead, the denser M7 to M9 straps and the lane counters kept beside their
lane. The verdict was SIGNOFF FAIL: 17 checks passed.

What the fixes of signoff-01 gained
-----------------------------------

========================================  ====================  ====================
item                                      signoff-01            signoff-02
========================================  ====================  ====================
setup, func, SS                           +33.1 ps              +35.5 ps
hold, func, FF                            +7.0 ps               +7.0 ps
hold, shift, SS / FF                      -61.8 / -47.0 ps      +22.6 / +7.0 ps
output hold, shift                        -33.9 ps (FF)         met
IR drop at the block pins, VDD            3.13%                 1.59% (11.2 mV)
port skew of rx_clk1 at SS                144 ps                met (limit 125 ps)
scan inputs without a buffer              16                    0
exceptions without a reason               9                     0
burst run, candidates a cycle             0.923                 1.000
========================================  ====================  ====================

The ECO found ten shift-mode hold ends down to -65.6 ps on the routed
database, added 18 hold buffers and routed them with no violation. The memory
clock pins lead the register tree by 45.9 to 54.3 ps at SS (reports-02).

Failures left
-------------

* ``electrical``: 9 pins over the 320 ps slew limit at SS, in both modes, all on
  one net of the scan enable tree (an INVx1 driving eight INVx4, 364 ps). The
  net is held constant by case analysis in both modes, so layout's repair never
  looked at it. The ECO now lifts that case analysis for one repair pass.
* ``sdc``: the scan inputs, now timed in the functional mode, had no port
  budget in the sign-off configuration. They now take 40% of their chain's
  clock, as the scan outputs do.
* ``routing``, ``antenna``, ``drc``, ``lvs``, ``parasitics`` and ``clocks``
  failed only on pending rows under which nothing failed, which were removed.

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst rebuffer15033/A 0.3637 ns (at most 0.32)
    FAIL  sdc          24 of 25 items passed
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[1] and 8 more: no [[timing.port]] gives input_ns
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed

Open items
----------

The admission run fails on ``admit_neighbours_redraw`` (the listed miss), so
``coverage`` and ``mutants`` did not judge, and ``gatesim`` failed that run
alone on both netlists while every other run passed. No run was recorded.

Other figures: 109,972 placed cells, utilization 65.6%, 816,567 um of wire and
no router violation, 106.6 mW on the workload of which the memories take
69.5 mW (estimate), DRC with no judged marker and 60,619 markers in 15 rules
that stock blocks break too (79 of 391 windows).
