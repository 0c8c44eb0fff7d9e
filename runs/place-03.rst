Place-03: queue depth 4 and the re-derived core
================================================

The first synthesis at ``BANK_QUEUE_DEPTH`` = 8 gave 110,707 logic cells
(place-02), above the 104,000-cell ceiling of the limits and about twice the
planned 52,000. A scratch synthesis at depth 4 gave 87,216. The specification
lets the depth lie anywhere from 4 to 16 and asks for the one nearest 52,000
cells, so we took 4. The workload run of the testbench passes at depth 4 with
3.2 hits/ns and no hit lost.

Synthesis of commit bf4b1e7 (which also carries the key-ordered watermark)
gave:

=====================  =========
figure                 value
=====================  =========
logic cells            90,170
flops                  17,727
clock gates            36
cell area              12,648 um2
macro area             6,421 um2
SLVT share             11.95%
=====================  =========

The core was sized again from these figures: (12,648 + 6,421) / 0.56 =
34,052 um2 at 1.4:1, rounded to 576 rows and 4,032 sites, which is
217.728 x 155.52 um and 56.3% (``flow/config.mk``). The floorplan check
passes: road channels, pin sides and lane order, macro orientation, 16 chains
(11 core_clk chains of 1,422 or 1,423 flops, 425 in each lane clock, 357 in
ring_clk).

Timing
------

Placed timing at the slow corner missed the aim of about -47 ps::

    worst slack max -80.2
    tns max -21346.0
    worst slack min -4.3

The failing endpoints fall into two groups:

=====================================  =========  ========
endpoint                               count      worst
=====================================  =========  ========
``g_bank[*].u_bank.wm``                30         -80.2 ps
``u_fitter.macro_addr``                32         -78.0 ps
``g_bank[*].u_bank.held``              105        -70.3 ps
``u_fitter`` ce, we, a_head, offsets   16         -63.5 ps
=====================================  =========  ========

The worst path starts at a held candidate of bank 9, runs through the
arbiter's neighbour compare and into bank 10's stall and watermark logic in
the same cycle. The second group is the collector's last oldest-first pick
feeding the fitter's macro address registers directly. Both are RTL fixes:
a register between the collector's pick and the fitter's address, and a
watermark that does not wait on this cycle's arbiter outputs.

Not run: clock tree, routing and anything after placement.
