Size-01: synthesized logic cells by unit
========================================

The specification planned about 52,000 synthesized logic cells, and the frozen
RTL synthesizes to 96,681 (signoff-04). The flat netlist gives no split by
unit, because synthesis flattens the design and the cells that it makes up
carry no module in their names. Only the registers keep theirs.

``make size-report`` was added for the split. It synthesizes the design a
second time, with the same libraries, constraints and options as ``make
synth``, but with the borders of the units' modules kept, and counts each cell
in the unit whose module holds it. The flow's netlist is not rebuilt. The
report ran at commit 9e53406, whose RTL is that of b717516, on two threads in
32 s (44 s of CPU). The flat netlist that it counts is the same file, byte for
byte, as the one of signoff-04, and the report gives the same total as
sign-off (buffers, tie cells and macros aside)::

    unit                                                cells    flops
    lane receivers, FIFOs, ring node and control        11745     3294
    mappers                                              1616      400
    crossbar and 16 queues                              21534     2415
    16 road banks with scrubbers                        59912    11376
    collector and arbiter                                5976      633
    fitter                                               1955      468
    total                                              102738    18586
    flat netlist                                        96681    18586

Choice of borders
-----------------

Five arrangements were tried before this one, with the results outside the
repository. Three of them kept the hit FIFOs, ring node and control unit:

- Every module kept, with logic optimised across the borders: 97,898 logic
  cells, but 10,437 cells stayed in the top level and the arbiter came to 33,
  so the units could not be told apart.
- Every module kept with plain borders: 103,983 logic cells.
- The units alone kept with plain borders, FIFOs, ring node and control
  included: 103,933 logic cells.

In all three the crossing constraints matched nothing inside those modules,
and their exceptions were dropped. In the first and the third, synthesis then
missed core_clk by 141 and 125 ps, with the latest path in a lane FIFO,
against 6 ps in the flat run. The two other trials left these modules flat in
the top level, as the report now does, and kept fewer units (103,538 and
102,453 logic cells). The report counts the flat modules with the lane
receivers. Its run misses the
clock by 4 ps on the same path as the flat run (``u_csr.ack_status[0]`` to
``u_ring.resp_status[0]``), and the constraints give the same single warning
as in the flat run. The tool notes (section Size report) give the details.

The kept borders cost 6,057 logic cells, 5,470 of them inverters (26,113
against 20,643). The flop counts are equal in both netlists, unit by unit,
because every register keeps its name.

Against the estimate
--------------------

=============================================  ==========  ===========
unit                                           estimate    size-01
=============================================  ==========  ===========
lane receivers, FIFOs, ring node and control   9,000       11,745
mappers                                        1,500       1,616
crossbar and 16 queues (depth 8, then 4)       18,000      21,534
16 road banks with scrubbers                   16,500      59,912
collector and arbiter                          3,500       5,976
fitter                                         3,000       1,955
sum of the units                               51,500      102,738
flat netlist                                               96,681
=============================================  ==========  ===========

The banks take 43,400 of the 51,200 cells above the estimate. A bank is about
3,740 cells with 711 flops, against about 1,030 cells estimated. By the
register record of bank 0, 651 of its flops are the read slots (151), the
merge stage (135), the test stage (109), the two-write forwarding history
(102) and the held and waiting candidates (154). The module report gives
``road_bank`` 50,834 cells of its own, issue selection 5,593, the window tests
2,098 and the scrubbers 1,387. A queue is 917 cells for 142 flops, and the
crossbar itself 6,863 cells with 143 flops.

The specification's Size section now holds this table and the reasons, and
the ``logic_cells`` row left the pending list. Sign-off's size check still
reads the locked figure of 104,000 cells.

Not checked
-----------

- The unit figures come from a netlist with kept borders, not from the one
  that layout uses, and the FIFOs cannot be told from the ring node and
  control in it. Only the total and the flops are exact for the flow's
  netlist.
- No equivalence check or layout was run on the report's netlist, which
  nothing else reads.
- The per-unit figures move by a few percent with the choice of kept
  modules. Between the first of the two later trials and the report, which
  also keep the queues, the lane receivers and the bank's inner modules
  apart, the crossbar and queues moved from 23,222 to 21,534 cells.
