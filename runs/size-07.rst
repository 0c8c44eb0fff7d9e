Size-07: where release 1.2's cells go, and the area of release 1.3
==================================================================

Release 1.2 had 114,185 logic cells by sign-off's count against the locked
ceiling of 104,000, and its cells and macros took 62.7% of the core in the
floorplan check against the specification's 56% (window 54 to 58%). We
counted where the cells go before changing anything, then took three steps,
each measured by synthesis of the whole block on four threads (the tool gives
the same netlist at any thread count). Logic cells below are sign-off's
count, buffers, ties and macros aside. Start utilization is the floorplan
check's figure, cells and macros (6,554.2 um2 at their LEF size) over the
frozen core (35,958.2 um2).

Where the cells go
------------------

``make size-report`` on release 1.2's RTL (the folded mainline at d451444)
now also counts inside the road banks, by pipeline structure. Each register
counts with the inverter on its inverted output, and every other logic cell
with the registers that it feeds, split evenly where it feeds several.

=====================================  ========  ======  ========  ======
inside the 16 road banks               release 1.2       release 1.3
-------------------------------------  ----------------  ----------------
structure                              cells     flops   cells     flops
=====================================  ========  ======  ========  ======
read slots                             10,214    2,448   9,137     2,448
read capture (merge stage)             6,624     2,176   7,448     2,176
held aged flags                        1,247     128     814       128
test stage                             10,768    1,744   9,638     1,744
write port registers                   6,108     816     3,509     432
write history                          4,807     1,632   1,918     816
visit path                             1,688     768     1,678     768
held, next and waiting candidates      13,254    3,657   12,710    3,657
settle cycle                           2,171     176     2,201     176
row clear flags                        3,982     48      4,039     48
watermark                              2,049     208     2,020     208
event counts                           728       192     811       192
issue select                           5,837     0       6,366     0
window tests (old and merged word)     2,171     0       2,354     0
scrubber                               1,425     288     1,362     288
outputs only                           924       0       945       0
total                                  73,997    14,281  66,950    13,081
=====================================  ========  ======  ========  ======

The flat netlist of release 1.2 is 38.9% flops by area (21,346
``DFFHQNx1``), 15.2% ``AO32x1`` (20,867, the select in front of nearly every
flop, which holds its enable and synchronous reset) and 6.5% ``INVx1``
(23,637, mostly on the flops' inverted outputs, since every flop with a scan
twin has only QN). A register bit costs about three cells. The logic of the
datapaths themselves is the smaller part, so the area comes back only by
fewer register bits or cheaper ones.

What synthesis spends on timing
-------------------------------

``make size-area`` builds the same RTL for area alone, without the
constraints, as a diagnostic. On release 1.2's RTL it gave 109,890 logic
cells in 15,569.6 um2 with 361 SLVT cells, against 114,185, 15,985.9 um2 and
8,502 SLVT cells with the mission's clock. Timing costs about 4,300 cells and
416 um2 (1.2 points of utilization), which bounds what RTL timing fixes could
win. The admission hold's stamp after the candidate's, whose 2,477 cells
size-05 left untraced, was built once without that term on the same
settings as step 1 below: 108,869 logic cells, but with the estimate 69.7 ps
short of core_clk on a queue-to-read-address path, where the build with the
term missed it by 2.6 ps. A build that misses its clock spends less
everywhere, so the two counts do not compare, and the term's own cost is not
separated here.

Three steps
-----------

======================================================  ========  ======  ===========  ======  =============
build                                                   logic     flops   cell area    start   estimate of
                                                        cells             um2          util.   core_clk
======================================================  ========  ======  ===========  ======  =============
release 1.2                                             114,185   21,520  15,985.9     62.7%   met
release 1.2, area alone (diagnostic)                    109,890   21,508  15,569.6     61.5%   not timed
1. small cell sizes freed                               110,929   21,520  13,844.2     56.7%   -2.6 ps
2. and the write port's offsets from the test stage     107,283   21,136  13,500.4     55.8%   -34.3 ps
3. and two writes forwarded at capture (release 1.3)    103,726   20,320  13,087.0     54.6%   -50.8 ps
======================================================  ========  ======  ===========  ======  =============

1. The platform bars the ``xp`` and ``x1p`` sizes to ease routing. With
   them, the select in front of a flop becomes an ``OAI22xp33`` on the
   flop's QN (23,169 of them, against 644 ``AO32x1`` left), and the
   inverters fall from 24,567 to 14,372. The step gives 2,141.7 um2 (6.0
   points) and 3,256 cells.
   Its layout on release 1.2's RTL routed with no router violation and timed
   at +55.2 ps setup at SS and +12.1 ps hold at FF in sign-off's slack check.
2. The write port's 32 offset registers held the test stage's offsets in
   every write but a visit path write. The macro now takes the offsets from
   the test stage, and the visit path write masks the offset nibbles off.
   Estimate 24 flops a bank, about 1,100 cells and 170 um2; measured 384
   flops, 3,646 cells and 343.8 um2.
3. The read capture forwards the history's write and the test stage's, and
   the merge cycle the test stage's only, so the history keeps one write.
   Estimate 51 flops a bank, about 2,000 cells and 340 um2; measured 816
   flops, 3,557 cells and 413.5 um2.

Each RTL step went to a reviewer of its own before its RTL (*Eure-MMT design
review*, Review of the write port's offsets and Review of the forwarding at
capture). Both measured more than their estimates. Their builds missed the
synthesis estimate of core_clk by 34 and 51 ps, on paths from the mappers
into the queues, and a build that misses its clock spends less elsewhere, so
part of the gain is the draw's. The layout repairs those paths: see run
release-04 for the routed timing.

Units
-----

================================================  ========  ======  ========  ======
unit                                              release 1.2       release 1.3
------------------------------------------------  ----------------  ----------------
\                                                 cells     flops   cells     flops
================================================  ========  ======  ========  ======
lane receivers, FIFOs, ring node and control      11,981    3,315   10,778    3,315
mappers                                           1,646     400     1,605     400
crossbar and 16 queues                            21,734    2,415   23,727    2,415
16 road banks with scrubbers                      73,996    14,281  66,950    13,081
collector and arbiter                             10,273    663     10,092    663
fitter                                            1,860     461     1,950     461
sum of the units (borders kept)                   121,490   21,535  115,102   20,335
flat netlist                                      114,185   21,520  103,726   20,320
================================================  ========  ======  ========  ======

The unit counts come from the second synthesis with the units' borders kept,
which costs 7,305 cells in release 1.2 and 11,376 in release 1.3. Sign-off
counts the ``HB1xp67`` delay cells that synthesis now uses (47 in release
1.3's netlist) with the buffers, as this table does. The flow's own count,
``cell_counts.rpt``, keeps them with the logic (103,773 without the macros),
and so do the commit messages of the three steps. The
crossbar and queues grow by 1,993 cells with no change of their RTL, which
is the spread of the tool from one draw to the next.

Not done here: the queues' eight-way selection before every entry bit, the
crossbar, the arbiter's nine compares and the held aged flags of the merge
stage (128 flops) were counted but not changed. The bank table's report was
seen failing on a netlist with one register renamed out of every structure
(``register ... is in no structure of the road bank``).
