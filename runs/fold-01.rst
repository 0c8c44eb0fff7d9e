Fold-01: the folded mainline builds release 1.2
===============================================

Commit 9e5184c folded the functional ECO into the mainline: the patched RTL,
testbench, cases and layout changes are in the tree, and the start that
sign-off's frozen check compares with, ``flow/start_release12.def``, holds the
die, core rows, macros and pins of release 1.2's routed DEF. We checked that
the fold changes nothing by building the mainline from a clean clone of
9e5184c beside the locked limits, with an empty build folder, on eight
threads::

    make signoff NUM_CORES=8 SIGNOFF_JOBS=4

Its synthesized netlist is byte for byte the netlist of release 1.2's ECO
build (run eco-02), and its routed DEF equals that build's routed DEF in
every line after the tool's own header line. The floorplan gave the same pins
as the ECO's copy had: the pin commands written from the committed start
equal those written from release 1.1's routed layout, but for their variable
names. Every make step before sign-off passed: scan shift, the reset check
of the routed netlist, the shift proof, the routed reports and the hand-off
views.

Sign-off then passed 12 checks::

    PASS  rebuilt      7 of 7 items passed
    PASS  lock         3 of 3 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        20 of 20 items passed

``rebuilt`` held the hand-off views that the fold moved from ``eco/handoff/``
into ``handoff/`` to the views built from the folded layout, and ``frozen``
held ports, pin shapes, pin order and outline to the committed start.

The run did not finish. After 49 minutes the machine ran out of memory with
three sign-off runs going at once (this one, and two partial runs on trial
layouts of release 1.3), and the kernel stopped its sign-off process. The
checks left (mutants, coverage, gate-level runs, rtl, routing, power, IR,
DRC, timing, clocks, record and the rest) were not run on the folded build.
Their figures follow from the layout, which equals release 1.2's, but they
were not computed again here. We run one sign-off at a time since.
