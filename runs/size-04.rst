Size-04: synthesis settings against the size ceiling
====================================================

The two arbitration changes after the RTL freeze left the synthesized netlist
of ebf90eb at 106,980 logic cells in 14,968.3 um2 of cells, above the locked
ceiling of 104,000 cells, and at 59.9% of the frozen core in the floorplan
check against 56% (window 54 to 58%). The RTL stays as it is, so we looked for
synthesis settings that give a smaller netlist of the same function.

Until this run the synthesis kept every register of the source, constant and
equal ones included, so that sign-off's rtl check could pair each register
with the RTL, and built at the tool's default effort. Sign-off's rtl and
equiv checks follow removed, joined and copied registers, so neither setting
is needed for them. All builds below read the same RTL, constraints,
libraries and barred cells, on four threads; the synthesis tool gives the
same netlist at any thread count. Logic cells are the flow's count
(``build/synth/cell_counts.rpt``), which includes the 20 macros, so sign-off
counts 20 fewer (106,960 before and 103,879 now). Start utilization is the
floorplan check's figure, with the macros at their LEF size (6,554.2 um2) on the
frozen core (35,958.2 um2).

=========================================  ========  ======  =========  ===========
registers, effort, other                   logic     flops   cell area  start
                                           cells             um2        utilization
=========================================  ========  ======  =========  ===========
all kept, default (before)                 106,980   19,899  14,968.3   59.9%
constants dropped, equals joined, default  106,841   19,760  14,915.8   59.7%
the same, area goal                        106,883   19,760  14,900.4   59.7%
all kept, high effort                      104,552   19,899  14,793.3   59.4%
dropped and joined, high effort (now)      103,899   19,760  14,684.4   59.1%
the same, highest effort                   103,899   19,760  14,684.4   59.1%
the same, high effort and area goal        104,080   19,760  14,685.5   59.1%
the same, hand-written logic rebuilt       104,869   19,760  14,746.8   59.2%
all kept, high, hand-written rebuilt       104,383   19,899  14,770.0   59.3%
=========================================  ========  ======  =========  ===========

Letting registers go saves only 139 flops. They are 106 constant bits and 33
bits equal to others:

* In each bank the held, next and waiting candidate registers carry the road
  number, whose low four bits (67 to 70) are the bank number. Where the bank
  number has a 0, that bit is constant in most of these registers (86 bits
  over the 16 banks), and 17 bits of the waiting registers equal another bit
  of the same register.
* Six bits each of the ring status in ``u_csr.ack_status`` and
  ``u_ring.resp_status``, three bits each of two fitter differences and one
  collector group bit are constant.
* 15 scrubber age bits and one output bit of the fitter equal other
  registers and are joined with them.

High effort gives the rest, 2,942 cells and 231 um2 against the default
effort with the same registers. Every synchronizer stage and every register that the crossing
constraints name stays, by the register record. The ring status registers
that the constraints name keep their two bits that are not constant, so
the patterns still match.

The count rests on one draw of the tool and lies only 121 cells below the
ceiling by sign-off's count. The same build with the synchronizer stages marked to be kept
apart, which does not change what they do, gave 104,501 logic cells and
14,719.1 um2, and four tries from other seeds kept that draw. A small change
of the RTL or the script can therefore bring the count back above 104,000.

Two other ways were measured and not taken:

* Clock gating gated nothing, because the enables of the registers sit
  under their synchronous resets.
* With the cells that the platform bars to ease routing congestion (the
  small ``xp`` and ``x1p`` sizes) freed, the default-effort build gave
  102,289 logic cells in 12,766.5 um2 (53.7%), with 9,300 fewer inverters,
  but its estimate missed core_clk by 77 ps. At high effort it gave 100,695
  logic cells by sign-off's count in 12,701.6 um2, which is 53.6% and below
  the window. Its layout is in place-11. The cells stay barred.

The settings are in the synthesis script (commit 397f5b8), and the tool
notes list them. The start utilization stays outside its window at 59.1%:
meeting 58% needs about 380 um2 less cell area, and 56% about 1,100 um2. The
layout of the new netlist and its checks are in run place-11.

Not checked here: the settings on any RTL but ebf90eb, and layouts of the
variants other than the present and the chosen settings.
