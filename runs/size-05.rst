Size-05: the admission hold's stamp-after term in synthesis
===========================================================

Commit 00a6cd6 added the stamp after the candidate's to each bank's
admission hold. The flow's synthesis (8 threads, settings of size-04) then
counted about 3,000 more logic cells than size-04, for a term that adds a
16-bit OR and a gate to each bank. We synthesized each form of the term with
``make synth`` and read ``build/synth/cell_counts.rpt``. The counts are the
flow's, which include the 20 macros.

=====================================  ========  ===========  =========  ======
RTL                                    logic     cell area    SLVT       flops
                                       cells     um2          cells
=====================================  ========  ===========  =========  ======
ebf90eb, without the term (size-04)    103,899   14,684.4     7,153      19,760
00a6cd6, summed index                  106,971   14,933.6     12,065     19,760
204914c, per-stamp loop                103,852   14,653.8     7,613      19,760
aeebd5e, rotations of the set          106,376   14,894.8     12,204     19,760
=====================================  ========  ===========  =========  ======

The SLVT count rose with the cells, so synthesis spent them on timing, but we
did not find which paths drew them. The loop of 204914c gave the smallest
count, yet the mutants check reported that the workload run missed a
candidate on the RTL as its reader takes it, with no mutant on, while the
testbench's own build passed. That form was replaced before its netlist was
checked for equivalence, and its count is not taken. The rotations of
aeebd5e read the same in every tool and are the committed form.
