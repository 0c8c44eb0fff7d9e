Size-08: the admission hold's cost and a cheaper encoding
=========================================================

The admission hold limited by bank (commit 6802ee4) took synthesis from
101,981 to 109,365 logic cells in the synthesis report (``make synth``, 4
threads; the build of run signoff-12 gives the same 109,365 at 8 threads),
above the locked ceiling of 104,000. The trial below ran in a copy of commit
46fc07f and is not in the design. Its patch is kept beside this record
(``runs/patches/size-08.patch``, against commit 46fc07f); it applies to the
mainline's RTL, testbench and specification.

Where the cells go
------------------

==============================  =========  ======  =================
RTL                             cells      flops   area-only build
==============================  =========  ======  =================
before the hold by bank         101,981    20,320  99,401
mainline (RTL of b9dee8e)       109,365    20,720  103,427
trial                           106,591    20,624  103,211
==============================  =========  ======  =================

The area-only build (``make size-area``) puts the hold's own logic at about
4,000 cells, and the rest of the growth is what synthesis spends on timing.
By module (``make size-report``) the hit FIFOs and the top level grow by
2,603 cells, the mappers by 783, the crossbar by 1,168 and the road banks by
1,124. Holding the FIFOs' pending banks at zero in a copy gives 104,345
cells, and reporting every backed-up plane to every bank gives 102,591, so
the bank tracking in FIFOs, mappers and crossbar costs about 4,000.

The trial
---------

* The crossbar registers each backed-up plane's 4-bit reported stamp instead
  of the 16-bit set of the four stamps that it holds, and each bank compares
  its held candidate's stamp with it.
* The FIFOs and mappers OR the one-hot banks of all hits first and take the
  neighbour bank once, with the wrap from bank 0 to bank 15 as one bit.

The locked bench (12 of 12, the same figures and logs), the extra runs (20
of 20, the same logs), the core unit bench (34 of 34 cases, and ``random``
at depth 4) and the front lane bench (3 of 3) pass on the trial. Module
equivalence checks between the two RTL versions, each through a synthesized
netlist, proved the mapper, the FIFO and road bank 0 equal, and the crossbar
equal from reset; the whole block did not finish. Each check failed on a
deliberately wrong copy.

The trial saves 2,774 cells and still misses the ceiling by 2,591, and only
216 of them in the area-only build. Its synthesis estimate before repair is
worse (worst -333.5 against -255.3 ps). It was not laid out.

Open
----

The ceiling stays missed. The trial is a start for the next layout; a
coarser bank grouping that holds in more cases could save more and was not
tried.
