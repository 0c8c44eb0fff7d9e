Handoff-01: views of the first routed database
===============================================

``make handoff`` ran at commit 5e06ad7 on a copy of the final database and
GDS that the finish stage of commit 74702f5 wrote at 10:05 (``6_final.odb``,
sha256 ``dad898aa``, and ``6_final.gds``, sha256 ``12bafe1d``), with
``HANDOFF_ODB`` naming the copy. It took 1 min 24 s on four threads, with a
peak of 1.3 GB, and the check passed::

    netlist: 222 ports, 105909 instances, 16 fakeregfile_64x64, 4 fakeram_256x64
    abstract: 225.072 x 162.0 um, 222 signal pins, supply on M9, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
    gds: top cell eure_mmt, 225.072 x 162.0 um, 290 cells
    eure_mmt_ss.spef: 108595 nets
    hand-off views: pass (0 faults)

=====================================  ===========
view                                   size
=====================================  ===========
``eure_mmt.gds``                       149.9 MB
``eure_mmt.lef``                       36 kB
``eure_mmt.v``                         14.3 MB
``eure_mmt_ss.lib`` (and FF, TT)       0.72 MB each
``eure_mmt_ss.spef`` (and FF, TT)      136.2 MB each
``eure_mmt_func.sdc``, ``_shift.sdc``  6.3 kB, 2.7 kB
=====================================  ===========

Each model has 589 arcs. Clock-to-output is taken at the constraints' 4 fF
load with an ideal clock edge, and insertion is that of the latest sink of
the clock:

======  ================  ================  ==========  ===========
corner  ``cand_*`` early  ``cand_*`` late   ``ring_*``  ``core_clk``
======  ================  ================  ==========  ===========
SS      368.4 ps          430.0 ps          259.9 ps    269.7 ps
FF      213.2 ps          240.3 ps          131.2 ps    176.2 ps
TT      269.3 ps          308.1 ps          176.9 ps    209.8 ps
======  ================  ================  ==========  ===========

FF is 0.56 of SS, and every model matched its own session's arrivals at the
outputs. The sessions also reported their worst slack with our derates on
their own extraction: setup +24.2 ps and hold +24.7 ps at SS, setup +234.1 ps
and hold +7.0 ps at FF, and setup +226.3 ps and hold +13.1 ps at TT. These are
not sign-off figures.

The scripts were first tried on the placed database, before the clock tree,
with placement estimates in place of extraction. There the models differed
from the sessions' arrivals at the outputs by 5%, because the model leaves
our derates out of its output arcs but keeps them in the setup and hold arcs
of the inputs. The derates are now removed before the model is written, so
that the top derates every arc once.


Checks on bad views
-------------------

Each bad view was put into a copy of ``build/handoff/`` beside the good ones.

===============================================  =====================================================
bad view                                         result
===============================================  =====================================================
SS model cut to its first 9,000 of 18,752 lines  ``make handoff`` exits 2 with
                                                 ``FAIL eure_mmt_ss.lib: not readable: unexpected
                                                 text near character 320668``
FF SPEF cut to its first 2,000,000 lines         fails, ``43372 nets and 43371 *END lines``
empty TT model, LEF removed                      fails, ``missing or empty`` for each
SS model copied in place of the FF one           fails on the nominal 0.63 V and 100 C, on 162
                                                 clock-to-output times against the FF arrivals, on FF
                                                 not below SS and on TT not between
SS and FF libraries read into one FF session     fails on the nominal 0.63 V and 100 C, although
                                                 the cells took the FF times (240.3 ps)
===============================================  =====================================================

We also wrote an FF model in a session with both corners defined, as the
stock flow loads them, naming the fast corner for the model. Its times
matched the one-corner FF model and the check passed. The session warned,
however, that the fast library's RVT ``XNOR2`` and ``XOR2`` cells lack an
A-to-Y group of the slow ones, so those arcs were passed by at FF. That is
one more reason to keep one corner to a session.


Not checked
-----------

* No top-level tool has read the views yet, and no flat timing has been
  compared with timing through the models.
* The GDS pins were not compared with the LEF pins.
* The models leave out path exceptions with ``-through`` or ``-to``. In the
  functional constraints those end at synchronizer pins and clocks inside
  the block, but no port path was traced to confirm it.
* The clock-tree database was not used for a trial, because the routed
  database was ready first.
