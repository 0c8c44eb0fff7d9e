Size-02: synthesized logic cells by unit with the next candidate register
=========================================================================

``make size-report`` on 2 threads at commit 81a48e6, the RTL with the next
candidate register in every bank, in 31 s. The flat netlist has 105,941 logic
cells and 19,867 flops. The flow's synthesis of the same RTL on 8 threads gave
105,961, so the count moves by a few cells with the thread count.

================================================  ==========  ===========  ========
unit                                              size-01     size-02      change
================================================  ==========  ===========  ========
lane receivers, FIFOs, ring node and control      11,745      11,938       +193
mappers                                           1,616       1,585        -31
crossbar and 16 queues                            21,534      21,449       -85
16 road banks with scrubbers                      59,912      65,721       +5,809
collector and arbiter                             5,976       7,679        +1,703
fitter                                            1,955       1,942        -13
flat netlist                                      96,681      105,941      +9,260
================================================  ==========  ===========  ========

The change sits in the banks (78 flops and about 360 cells each) and in the
arbiter's four compares per pair of banks. The other units move by a few
percent, as they did between trials of size-01, because the report's second
synthesis keeps borders that the flat netlist does not have.

The flat count is above the locked ceiling of 104,000 cells, which is twice the
first estimate. That miss is listed as ``cells_ceiling``. Sign-off's size check
allows 1.5 times the locked figure and was not run here.
