Size-06: the cost of the functional ECO
=======================================

``make size-report`` in the ECO's copy (``make eco-src``, patch of commit
2f939ef), on 6 threads, against the frozen design's sign-off count of
release-02:

=============================================  ==========  ========  ==========  ========
unit                                           frozen      flops     ECO         flops
=============================================  ==========  ========  ==========  ========
lane receivers, FIFOs, ring node and control                          11,981      3,315
mappers                                                               1,646       400
crossbar and 16 queues                                                21,734      2,415
16 road banks with scrubbers                                          73,996      14,281
collector and arbiter                                                 10,273      663
fitter                                                                1,860       461
flat netlist (sign-off's count)                106,356     19,760    114,185     21,520
=============================================  ==========  ========  ==========  ========

The frozen design has no unit table at its present synthesis settings, so
its column holds only the flat count. Against size-04, whose RTL lacks only
the admission hold's stamp-after term, the road banks grow from 64,533 to
73,996 cells and from 12,521 to 14,281 flops. The change adds 7,829 logic
cells and 1,760 flops (110 a bank) to the flat netlist: the visit path's
read, capture and age stages with the captured stamps, the write port
registers that the visit path and the test stage share, the done flags of
the read slots and the merge stage, and the held aged flags.

The flow's synthesis of the copy gives 114,205 cells in its own count,
15,985.9 um2 of cells against 14,894.8, and SLVT on 8,502 cells.
``make check-floorplan`` in the copy puts the start utilization at 62.7%
of the frozen core, against 59.6% for the frozen design and the
specification's 56% (window 54 to 58%). Both misses stay in the pending list.
