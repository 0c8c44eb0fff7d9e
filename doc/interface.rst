===================
Eure-MMT interface
===================

``eure_mmt`` receives hits on four forwarded-clock lanes along its west edge
and sends track candidates, at most one per core cycle, on its east edge. The
timing block inputs, the register ring, the resets, the scan ports and
core_clk enter on the south edge. How the block forms its candidates is
described in *Eure-MMT specification*.


Ports
=====

Ports are scalars or packed vectors, in the order of this table in the RTL
module header. The module has one parameter, ``BANK_QUEUE_DEPTH``, the
entries of each bank queue: 8 by default (one slot per plane), and 16
accepted (two). It changes no port or register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 16 7 42

   * - port
     - dir
     - width
     - clock
     - side
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 1.0625 GHz (941.176 ps), from the chip PLL
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - west
     - 400 MHz, forwarded with lane n, data on both edges
   * - ``rst_rx0_n`` .. ``rst_rx3_n``
     - in
     - 1
     - asynchronous
     - south
     - lane reset, active low
   * - ``lane0_data`` .. ``lane3_data``
     - in
     - 20
     - rx_clkN, both edges
     - west
     - lane word (below)
   * - ``lane0_frame`` .. ``lane3_frame``
     - in
     - 1
     - rx_clkN, both edges
     - west
     - 1 with every rising-edge word, 0 with every falling-edge word
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - 100 MHz
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - south
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - south
     - packet byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - qualifies ``ring_in_data``
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - south
     - packet byte to the next node, registered
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - qualifies ``ring_out_data``, registered
   * - ``tim_strobe``
     - in
     - 1
     - core_clk
     - south
     - one-cycle pulse per bunch crossing, at least 26 cycles apart
   * - ``tim_bcr``
     - in
     - 1
     - core_clk
     - south
     - bunch counter reset, read only in a cycle with ``tim_strobe``
   * - ``tim_enable``
     - in
     - 1
     - core_clk
     - south
     - level, candidates are sent while high and discarded while low
   * - ``cand_valid``
     - out
     - 1
     - core_clk
     - east
     - candidate valid, registered
   * - ``cand_data``
     - out
     - 71
     - core_clk
     - east
     - candidate (below), registered, 0 when ``cand_valid`` is 0
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south
     - chain outputs, tied low in the RTL until the chains are stitched

The candidate port has no back-pressure. Sector logic must take a candidate
in each cycle in which ``cand_valid`` is high.


Pin order
=========

Pins are on M4 on the west and east edges and on M5 on the south edge.

* West edge, north to south: lane 0, lane 1, lane 2, lane 3, each in its
  quarter of the edge. Within lane n the order is ``laneN_data[19]`` down to
  ``laneN_data[10]``, ``rx_clkN``, ``laneN_data[9]`` down to
  ``laneN_data[0]``, then ``laneN_frame``, so each clock pin has ten bits
  north of it and eleven south. The table below gives every lane pin.
* East edge, north to south: ``cand_valid`` and ``cand_data[70]`` down to
  ``cand_data[36]`` above the constant memories, then ``cand_data[35:0]``
  below them. The table below gives the order.
* South edge, west to east, as the table below gives it. ``core_clk`` stands
  at 126.2 um, near the middle of the edge.

The east and south orders are those of the delivered abstract, with
positions in um along the edge, east pins from the south die edge and south
pins from the west die edge. ``A[n..m]`` lists bits n to m in that order.

=====  ===============  ==========================================================
edge   span (um)        pins in order
=====  ===============  ==========================================================
east   142.4 to 127.3   ``cand_valid``, ``cand_data[70..36]``
east   37.0 to 21.9     ``cand_data`` bits 13 15 11 14 0 10 12 16 17 18 19 1 20 21
                        22 23 24 25 26 27 28 29 2 30 31 32 33 34 35 3 4 5 6 7 8 9
south  0.7 to 10.7      ``scan_in[0]``, ``scan_in[10..15]``, ``scan_in[1..3]``,
                        ``rst_rx3_n``, ``scan_out[0]``, ``scan_out[10..12]``
south  126.2 to 143.7   ``core_clk``, ``rst_core_n``, ``scan_en``
south  176.1 to 203.8   ``rst_rx2_n``, ``tim_bcr``, ``tim_strobe``, ``rst_rx1_n``,
                        ``tim_enable``, ``scan_out`` bits 13 14 15 1 2 5 3 4 6 8 9 7
south  205.9 to 215.0   ``rst_rx0_n``, ``ring_clk``, ``ring_in_data`` bits 2 0 5 4 3 6
                        1, ``rst_ring_n``, ``ring_in_data[7]``, ``ring_in_valid``,
                        ``ring_out_data`` bits 0 7 1 3 4 6 2 5, ``ring_out_valid``
south  226.2 to 228.4   ``scan_in[4..9]``, at the south-east corner
=====  ===============  ==========================================================

Lane pins are 0.084 by 0.024 um rectangles on M4, centred at x = 0.042 um, on a 1.08 um pitch
(1.056 or 1.104 um after snapping to the track grid). The table gives the
centre of each pin in um from the south die edge, as placed in the routed
layout of run handoff-05. ``handoff/eure_mmt_lane_pins.csv`` holds the same
pins for the top's pin script and is written by ``make handoff`` from the
routed DEF.

=====  ====================  ==========  ==========  ==========  ==========
place  port                  lane 0 y    lane 1 y    lane 2 y    lane 3 y
=====  ====================  ==========  ==========  ==========  ==========
1      ``laneN_data[19]``    153.372     113.388     73.452      33.468
2      ``laneN_data[18]``    152.268     112.332     72.348      32.412
3      ``laneN_data[17]``    151.212     111.228     71.292      31.308
4      ``laneN_data[16]``    150.108     110.172     70.188      30.252
5      ``laneN_data[15]``    149.052     109.068     69.132      29.148
6      ``laneN_data[14]``    147.948     108.012     68.028      28.092
7      ``laneN_data[13]``    146.892     106.908     66.972      26.988
8      ``laneN_data[12]``    145.788     105.852     65.868      25.932
9      ``laneN_data[11]``    144.732     104.748     64.812      24.828
10     ``laneN_data[10]``    143.628     103.692     63.708      23.772
11     ``rx_clkN``           142.572     102.588     62.652      22.668
12     ``laneN_data[9]``     141.468     101.532     61.548      21.612
13     ``laneN_data[8]``     140.412     100.428     60.492      20.508
14     ``laneN_data[7]``     139.308     99.372      59.388      19.452
15     ``laneN_data[6]``     138.252     98.268      58.332      18.348
16     ``laneN_data[5]``     137.148     97.212      57.228      17.292
17     ``laneN_data[4]``     136.092     96.108      56.172      16.188
18     ``laneN_data[3]``     134.988     95.052      55.068      15.132
19     ``laneN_data[2]``     133.932     93.948      54.012      14.028
20     ``laneN_data[1]``     132.828     92.892      52.908      12.972
21     ``laneN_data[0]``     131.772     91.788      51.852      11.868
22     ``laneN_frame``       130.668     90.732      50.748      10.812
=====  ====================  ==========  ==========  ==========  ==========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 10 are in
core_clk, 11 to 14 in rx_clk0 to rx_clk3, and 15 in ring_clk.


Port timing
===========

Budgets count from the mean clock arrival at the port registers, except the
lanes, whose data is timed against its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - ports
     - mode
     - clock
     - budget
   * - ``laneN_data``, ``laneN_frame``
     - func
     - rx_clkN, both edges
     - input delay 300 ps minimum, 950 ps maximum, from each edge at the
       clock pin (stable 300 ps either side of every edge, 1,250 ps unit
       interval)
   * - ``tim_*``
     - func
     - core_clk
     - input delay 0 to 400 ps
   * - ``cand_*``
     - func
     - core_clk
     - output delay 0 to 425 ps
   * - ``ring_in_*``
     - func
     - ring_clk
     - input delay 0 to 5.0 ns
   * - ``ring_out_*``
     - func
     - ring_clk
     - output delay 0 to 5.0 ns
   * - ``scan_in``
     - shift
     - scan_clk
     - input delay 0 to 4.0 ns
   * - ``scan_out``
     - shift
     - scan_clk
     - output delay 0 to 4.0 ns

Inputs are taken as driven by ``BUFx4_ASAP7_75t_R`` and outputs drive
4 fF. The resets are asynchronous. ``scan_en`` is a constant in each
mode.


Lanes
=====

Each lane carries two planes, plane 2n on the rising-edge word and plane
2n+1 on the falling-edge word. A word is 20 data bits and the frame bit:

=========  =======  ======================================
bits       field    meaning
=========  =======  ======================================
[19]       valid    1 for a hit, 0 for an idle word
[18:6]     strip    strip number, 0 to 8191
[5:0]      stamp    crossing number of the hit, 6 bits
=========  =======  ======================================

A pair is the rising-edge word at edge R and the falling-edge word half a
period later. In a good pair the rising-edge frame bit is 1 and the
falling-edge frame bit is 0. A pair that breaks this is dropped whole and
counts 1 in ``FRAME_ERRORS`` of the lane. Otherwise each word with valid = 1
is written into its plane's hit FIFO, and a word with valid = 0 writes
nothing. A word that finds its FIFO full is dropped and counts 1 in
``FIFO_OVERFLOWS`` of the lane. With every word valid the four lanes offer
3.2 G hits/s.

A hit is accepted when its stamp is the current or the previous crossing
number of the block (see the specification's crossing numbers). Any other
hit is dropped and counted in ``STAMP_DROPS`` of its plane.

Each valid word of a good pair ends in exactly one of ``FIFO_OVERFLOWS``,
``DRAIN_DROPS``, ``STAMP_DROPS`` and ``HITS_ACCEPTED``, except words that a
reset discards without a count (see `Resets`_). Each accepted hit gives two
updates (one for strips 0 to 7). In a run without core reset each update
ends in either ``UPDATES_WRITTEN`` or ``AGED_DROPS``.


Timing block
============

``tim_strobe`` marks each bunch crossing with a one-cycle pulse. Strobes
must be at least 26 core cycles apart (25 ns bunch spacing), because the
scrubber's pacing relies on it. ``tim_bcr`` is read only together with a
strobe. ``tim_enable`` is a level. All three are registered once on entry,
and strobes are ignored until ``STATUS[0]`` (core ready) is 1.


Candidates
==========

``cand_valid`` is the 72nd bit of the candidate.

===========  ====================  ================================================
bits         field                 meaning
===========  ====================  ================================================
[70:61]      road                  road number, 0 to 1023
[60:55]      crossing              the candidate's 6-bit stamp (head hit's stamp)
[54:47]      plane mask            bit p set for plane p in the winning position
[46:43]      strength              planes in the mask, 5 to 8
[42:27]      position              unsigned, 1/16 strip
[26:13]      slope                 signed
[12:0]       second coordinate     unsigned, 1/16 strip
===========  ====================  ================================================

At most one candidate leaves per cycle. While ``tim_enable`` is low no
candidate leaves, and each one that would have left counts in
``CANDIDATES_DISCARDED`` instead.


Road constants
==============

Each road has one 64-bit constant word, held in constant memory road[1:0]
at address road[9:2]. The core clears all words to zero after core reset.

=========  ======================  ===============================================
bits       field                   meaning
=========  ======================  ===============================================
[15:0]     ``base_pos``            road base position, unsigned, 1/16 strip
[31:16]    ``base_second``         second-coordinate base, bits [12:0] used,
                                   1/16 strip
[39:32]    ``inv_lever_all``       inverse lever arm, all four precision planes
[47:40]    ``inv_lever_inner3``    inverse lever arm, plane 0 or plane 1 missing
[55:48]    ``inv_lever_outer3``    inverse lever arm, plane 6 or plane 7 missing
[63:56]    reserved                read back as written, not used by the fit
=========  ======================  ===============================================


Ring
====

The ring moves 12-byte packets with ``ring_in_valid`` high on 12 consecutive
ring cycles. A gap drops a partial packet, and a 13th consecutive valid byte
starts a new packet.

=========  =========================  =========================================
byte       request                    response
=========  =========================  =========================================
B0         [7] = 0, [6:0] hop count   0x80
B1         command                    status
B2, B3     address, high byte first   address of the request
B4 to B11  data, high byte first      read data, the request's data for a
                                      write, or zero with any status other
                                      than 0x00
=========  =========================  =========================================

A request with a hop count other than 0 is forwarded with the count less
one. A response is forwarded unchanged. A packet whose B0[7] is 1 is
forwarded unchanged. A request with hop count 0 is for
this node. It is consumed, executed in the core, and answered by one
response packet.

The response is sent only between forwarded packets. It starts at the first
packet boundary on ``ring_out`` after the core has answered, once no
forwarded bytes are waiting. Passing packets that arrive while it is sent
are queued and follow it whole and in order. A byte on ``ring_in`` in ring
cycle n is on ``ring_out`` in cycle n+2 when nothing is queued, and by cycle
n+14 otherwise. A partial packet still has
an idle cycle after its last byte when it leaves from the queue.

=======  =================  ===============================================
command  name               address and data
=======  =================  ===============================================
0x01     register write     register address, data in B8 to B11 (B4 to B7
                            ignored)
0x02     register read      register address, data returned in B8 to B11,
                            B4 to B7 zero
0x03     constant write     road 0 to 1023, word in B4 to B11
0x04     constant read      road 0 to 1023, word returned in B4 to B11
=======  =================  ===============================================

======  ===============================================================
status  meaning
======  ===============================================================
0x00    done
0x01    core not ready (core in reset or clearing its memories)
0x02    bad command or address, or a write to a read-only register
======  ===============================================================

The ring master keeps at most one transaction on the ring. It sends a
request only after the response to the previous one has arrived.


Registers
=========

Registers are 32 bits wide. Bits not listed read 0. All are in the core
domain and cleared by core reset, except the lane counters, which belong to
their lane and are cleared by its lane reset. Counters that stop hold their
largest value.

.. list-table::
   :header-rows: 1
   :widths: 12 24 7 13 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x45554D31
     - constant
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [1:0] window W - 1, [13:8] bcr latency L
   * - 0x002
     - ``STATUS``
     - RO
     - 
     - [0] core ready, [1] ``tim_enable`` as registered
   * - 0x003
     - ``CROSSING``
     - RO
     - 0
     - [5:0] ``ref6``, [15:8] ``age_ref``
   * - 0x010 + n
     - ``FRAME_ERRORS`` lane n
     - RO
     - 0
     - 8 bits, stops at 255
   * - 0x014 + n
     - ``FIFO_OVERFLOWS`` lane n
     - RO
     - 0
     - 8 bits, stops at 255
   * - 0x018 + p
     - ``STAMP_DROPS`` plane p
     - RO
     - 0
     - 16 bits, stops at 65,535
   * - 0x020
     - ``HITS_ACCEPTED``
     - RO
     - 0
     - 32 bits, wraps, hits accepted into the queues
   * - 0x021
     - ``UPDATES_WRITTEN``
     - RO
     - 0
     - 32 bits, wraps, update bytes written to road memory
   * - 0x022
     - ``AGED_DROPS``
     - RO
     - 0
     - 16 bits, stops, updates dropped for age at issue
   * - 0x023
     - ``CANDIDATES_SENT``
     - RO
     - 0
     - 32 bits, wraps
   * - 0x024
     - ``CANDIDATES_DISCARDED``
     - RO
     - 0
     - 16 bits, stops, taken while ``tim_enable`` was low
   * - 0x025
     - ``DRAIN_DROPS``
     - RO
     - 0
     - 16 bits, stops, hits discarded while the core cleared
   * - 0x026
     - ``CANDIDATES_DROPPED``
     - RO
     - 0
     - 16 bits, stops, held, next and waiting candidates dropped by the arbiter

Any other address returns status 0x02. ``STATUS[0]`` always reads 1, because
the ring answers status 0x01 while the core is not ready. The lane counters
reach the core through synchronizers and lag the lane by a few cycles. A
candidate replaced in its bank by a stronger one of the same road is not
counted.


Where requests meet
===================

Same-row updates on consecutive edges
  Groups take effect in issue order. A group issued at the edge after
  another group to the same row sees that group's bytes in its window test,
  as if the first write had landed before its read. The outcome does not
  depend on the order in which the macro's read and write clocks arrive.

One plane written twice in one row
  A byte holds the plane's hit that was accepted last, whatever its stamp.
  An entry does not join a group ahead of an older entry of the same row and
  plane.

Scrub against update on one row
  A scrub visit and update groups to the same row take effect in issue
  order. A visit issued after an update sees that update's bytes, and an
  update issued after a visit sees the bytes the visit emptied. A byte is
  emptied only once it has reached age 6, so a visit cannot remove a byte
  that still takes part. A visit made while the bank is frozen passes the updates
  frozen in its pipeline. Since it empties only aged bytes and updates write
  only their own planes, rows and candidates come out as if in issue order.

Strobe against hits in flight
  All units use one value of the crossing counts within a cycle. An
  update whose stamp has aged to 3 or more by issue is dropped and counted,
  and empty bytes never take part, so no candidate is formed from bytes that
  the scrubber emptied.

Several planes on one busy bank
  Every plane has its own slots in each bank queue, one at the default
  depth of 8. A plane's hit enters only when each of its banks has a slot
  of that plane that is free or whose entry issues in that cycle, with both
  updates in one cycle, so a plane waits only for its own earlier updates in
  that bank to issue and never for another plane. A
  waiting hit stays at the head of its FIFO, and hits are lost only when that
  FIFO overflows (counted in ``FIFO_OVERFLOWS``).

Two candidates in one bank
  A stronger candidate of the same road replaces an unreleased held one (the
  newer one wins a tie). A candidate of another road, or any candidate while
  the held one is released, waits in the bank until the held one has been
  taken or dropped. No candidate is lost in a bank.

Adjacent candidates
  Of two candidates held at the same time in adjacent roads whose stored
  stamps lie less than W apart, only the stronger leaves, and on equal
  strength the one in the lower road. Road 1023 and road 0 are not adjacent.
  Each pair is judged separately, so of three held in roads r-1, r and r+1
  with strengths 5, 6 and 7 only road r+1 leaves. A candidate that was
  released before its neighbour was held is not judged again, so both leave.
  The release rule allows this only when the neighbour's hits were accepted
  more than 4 cycles later, or when the neighbouring bank was stalled.

Candidates waiting to leave
  The collector sends one candidate per cycle, oldest key first within a
  collector group of four banks. The order across groups is free. A
  candidate is not dropped after its release.

Ring constant access against a fitter read
  The fitter's reads have priority on a constant memory, and a ring access
  takes the memory's port in a cycle without a fitter read of that memory.
  A fit uses either the old or the new word whole, never a mix. Which one a
  candidate already in the fitter gets is free. A candidate that reaches the
  fitter after the write's response has left the node gets the new word.

Register write against traffic
  A ``CONTROL`` write takes effect in the core cycle after the access.
  Every window test, candidate placement and arbiter compare uses the
  setting of its own cycle, so a track whose hits are in the block at the
  write may be judged under either. The testbench changes ``CONTROL`` only
  while no hit is in flight.

Counter read against events
  A read returns the counter's value at one cycle of the access. Whether an
  event in the same cycle is included is free.

A request arriving while one is pending
  A request for this node that arrives while an earlier one is still waiting
  for its response is dropped without a response. The ring master's
  one-transaction rule keeps this from happening in normal use.

A packet arriving during a response
  Passing packets that arrive while this node sends its response are queued
  and follow the response whole and in order. None is lost.


Resets
======

Each reset can be asserted alone, at any time, while the other domains run.
A reset must stay low for at least four cycles of its clock with the
clock running. No port accepts a transfer while the logic behind it is in
reset:

====================================  ======================  ===================================
ports                                 refused while           behaviour
====================================  ======================  ===================================
``laneN_data``, ``laneN_frame``       ``rst_rxN_n`` is low    ignored, nothing written or counted
``tim_*``                             the core is not ready   ignored
``cand_*``                            ``rst_core_n`` is low   0 from the first rising edge of core_clk after the reset falls
``ring_in_*``                         ``rst_ring_n`` is low   ignored, nothing forwarded
``ring_out_*``                        ``rst_ring_n`` is low   0 from the first rising edge of ring_clk after the reset falls
====================================  ======================  ===================================

Lane reset alone
  Lane n's capture, its pair register, its two FIFOs (both pointers) and its
  ``FRAME_ERRORS`` and ``FIFO_OVERFLOWS`` counters are reset. Hits still in
  its FIFOs are lost without a count. Updates already in the queues are
  processed normally. Other lanes, the core and the ring do not notice.

Core reset alone
  All core state is cleared, ``CONTROL`` and the core counters included, and
  held or queued hits and candidates are lost. Once the reset is released,
  all road bytes are emptied and all constant words cleared, and then the
  core is ready (``STATUS[0]``). The lanes keep running. Their FIFOs are
  read and discarded until the core is ready, and hits discarded after the
  release count in ``DRAIN_DROPS`` (those discarded during the reset do
  not). Ring requests are answered with status 0x01 until the core is
  ready, and a request already waiting when the core resets is answered the
  same way. A request whose access had ended in the core is answered either
  0x00 with its result or 0x01 with zero data. Whatever such a request had done in the core is cleared by the
  reset. A ring request is not repeated by a core reset.

Ring reset alone
  The packet being received or sent is cut off, and the next node drops the
  partial packet. A request that the core had already started is completed
  there and its response is lost. Passing bytes queued behind a response
  (at most one packet) are dropped too. Nothing else changes, and no request
  is started or repeated by the ring reset. A request sent after the ring
  reset while the core still runs an access started before it is started
  once that access has ended, and is answered with its own result.

First access after a reset ends (the reset pin rising):

``rst_rxN_n``
  Words of the first two rising edges of rx_clkN after the release are
  discarded without a count. From the tenth rising edge on, the lane writes
  normally. Words in between are either written or discarded without a
  count.
``rst_core_n``
  The core is ready within 300 core cycles. Until then a ring request in any
  cycle, the first included, gets status 0x01, hits are discarded as above,
  strobes are ignored and no candidate leaves.
``rst_ring_n``
  A packet whose first byte arrives at the first or second rising edge of
  ring_clk after the release is dropped whole without a response. A packet
  that starts at the fourth edge or later is handled normally, and one that
  starts at the third edge is either.
