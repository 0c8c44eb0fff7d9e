run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
place-01,2026-12-20,4e9d81a+working,detailed placement,-478.3,-44586.5,-4.0,,,,24651,62,crossing exceptions lost in the scan flop swap; core_clk paths alone -86.5
place-02,2026-12-20,4e9d81a+working,detailed placement,-30.0,-346.7,-4.7,0.099,,130946,24627,62,constraints read again after the swap; worst paths in bank_queue
ci-place-01,2026-12-20,4bc5cb0+working,global placement,-35.3,-661.0,-4.2,0.0991,,130908,24624,62,CI flow to 3_3_place_gp; placement checks pass (20 macros; constraints read with no warning; no unconstrained endpoint; supplies connected); ideal clocks and no repair
equiv-01,2026-12-20,4bc5cb0+working,equivalence,,,,,,130908,,,netlist of ci-place-01 against the RTL: equivalent (exit 0) in 59 s; scan_en held 0; scan_out off both sides; pulses on clocks and clears and the crossings unchecked
equiv-02,2026-12-20,4bc5cb0+working,equivalence,,,,,,,,,not equivalent (exit 1) after 814 s at ring_out_data[7]: the RTL was edited between synthesis and the reference; both now read one copy of the RTL
ci-place-02,2026-12-20,4bc5cb0+working,global placement,-151.7,-13944.0,-6.1,0.0997,,132341,24862,63,CI flow on newer RTL (113226 logic cells); placement checks pass
equiv-03,2026-12-20,4bc5cb0+working,equivalence,,,,,,132341,,,netlist of ci-place-02 against the RTL copy of its synthesis: equivalent (exit 0) in 46 s; make eqcheck 3 min 1 s from synthesis
place-03,2026-12-20,bf4b1e7,detailed placement,-80.2,-21346.0,-4.3,,,109233,21732,64,queue depth 4 (90170 logic cells); core re-derived at 217.7 x 155.5 um; worst paths bank to arbiter to watermark and collector to fitter address
scan-01,2026-12-20,a60f066,scan shift simulation,,,,,,,,,placed netlist of make place; 16 chains (11 x 1456 core_clk; 4 x 425; 357) shifted 7314 cycles at 100 MHz and all 93696 bits matched; a copy with chain 7 cut failed on every chain 7 bit
reset-x-01,2026-12-20,a60f066,four-state reset check,,,,,,,,,RTL of the commit from X; all resets then each alone; cand_valid and ring_out_valid known and cand_data 0 at 2589 core and 237 ring samples; copies without the cand_valid or ring_out_valid reset failed
reset-x-02,2026-12-20,a60f066,four-state reset check,,,,,,,,,same bench on the placed netlist of scan-01 with scan_en 0: pass at 2589 core and 237 ring samples
