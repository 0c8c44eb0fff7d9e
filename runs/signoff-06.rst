Signoff-06: the layout of the next candidate register, before closure
=====================================================================

``make signoff`` on the build of commit a794491 (next candidate register,
denser M8 and M9 straps, hold repair margin 13 ps), in a build folder of its
own, with the sign-off command run as ``signoff run -j 4 -D build=build4``. It
was a trial ahead of the closure run and decided nothing alone. The testbench
changed while it ran (the failing order of ``stall_neighbours`` was put back at
2716372), so its function checks read a later testbench than its netlists.

::

    SIGNOFF FAIL eure_mmt (not signed off): 27 passed; failed: gatesim, record; open: mutants

* ``gatesim`` failed on ``admit_stalled_bank`` from every start, the weaker
  candidate of road 657 that arbiter-01 traces. The netlist predates the fix.
* ``record`` failed because the figures moved from signoff-04 (the RTL grew),
  and the run was not made with ``--record``.
* The project's own scripts passed: scan shift (104,064 bits through 16
  chains), reset check, shift proof (1,576 pins). ``make routed-reports``
  failed only on the listed bump estimate (2.69% and 2.94%).

=============================  ==============  ==============
figure                         signoff-04      signoff-06
=============================  ==============  ==============
setup func SS / FF             +37.5 / +115.4  +32.3 / +112.9 ps
hold func SS / FF              +20.7 / +6.1    +29.1 / +12.8 ps
hold shift FF                  +4.5            +12.8 ps
logic cells                    96,681          105,941
placed cells                   109,408         118,649
utilization                    63.3%           66.6%
IR at the block pins           1.59%           1.33%
power on the workload          106.0 mW        108.3 mW
DRC (judged)                   no marker       no marker
=============================  ==============  ==============

Everything else that sign-off checks passed, LVS, equivalence, crossings,
timing checks of every kind and DRC included.
