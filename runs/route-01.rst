Route-01: first detailed route, fill and GDS
============================================

``make route`` and ``make finish`` ran at commit 74702f5 on the clock tree
database of that commit, which repeats cts-03 exactly (same figures to the
tenth of a picosecond). Global route with repair, detailed route, filler cells,
metal fill, the final report and the GDS merge took 2 min 19 s on 8 threads.

Global routing again left 35 gcell edges over the adjusted capacity, every one
with free tracks, after the router's passes had stopped improving at 48 (a run
with 100 passes in place of 30 stopped at the same 48 after 7, so that setting
was dropped). They are single tracks scattered over the crossbar band
(x 45 to 56 um and 99 um, y 71 to 88 um) and the south-east macro corner, with
capacities of 5 to 7 tracks a gcell. Detailed routing cleared every violation
by its 10th pass::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 10th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 773263 um.
    Total number of vias = 1160733.

=======  ==========  ======
layer    wire (um)   share
=======  ==========  ======
M2       117,039     15.1%
M3       204,398     26.4%
M4       167,857     21.7%
M5       118,522     15.3%
M6       120,796     15.6%
M7        44,650      5.8%
=======  ==========  ======

Nothing is routed on M1, M8 or M9. The antenna check found no violation (the
kit has no antenna rules). Utilization after routing is 64%. The merged GDS is
150 MB; the kit has no layout for the two memories, so their cells are empty.
The first full sign-off run (signoff-01) ran on this layout.
