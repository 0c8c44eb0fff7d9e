run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
place-01,2026-12-20,4e9d81a+working,detailed placement,-478.3,-44586.5,-4.0,,,,24651,62,crossing exceptions lost in the scan flop swap; core_clk paths alone -86.5
place-02,2026-12-20,4e9d81a+working,detailed placement,-30.0,-346.7,-4.7,0.099,,130946,24627,62,constraints read again after the swap; worst paths in bank_queue
ci-place-01,2026-12-20,4bc5cb0+working,global placement,-35.3,-661.0,-4.2,0.0991,,130908,24624,62,CI flow to 3_3_place_gp; placement checks pass (20 macros; constraints read with no warning; no unconstrained endpoint; supplies connected); ideal clocks and no repair
equiv-01,2026-12-20,4bc5cb0+working,equivalence,,,,,,130908,,,netlist of ci-place-01 against the RTL: equivalent (exit 0) in 59 s; scan_en held 0; scan_out off both sides; pulses on clocks and clears and the crossings unchecked
equiv-02,2026-12-20,4bc5cb0+working,equivalence,,,,,,,,,not equivalent (exit 1) after 814 s at ring_out_data[7]: the RTL was edited between synthesis and the reference; both now read one copy of the RTL
ci-place-02,2026-12-20,4bc5cb0+working,global placement,-151.7,-13944.0,-6.1,0.0997,,132341,24862,63,CI flow on newer RTL (113226 logic cells); placement checks pass
equiv-03,2026-12-20,4bc5cb0+working,equivalence,,,,,,132341,,,netlist of ci-place-02 against the RTL copy of its synthesis: equivalent (exit 0) in 46 s; the equivalence target 3 min 1 s from synthesis
place-03,2026-12-20,bf4b1e7,detailed placement,-80.2,-21346.0,-4.3,,,109233,21732,64,queue depth 4 (90170 logic cells); core re-derived at 217.7 x 155.5 um; worst paths bank to arbiter to watermark and collector to fitter address
scan-01,2026-12-20,a60f066,scan shift simulation,,,,,,,,,placed netlist of make place; 16 chains (11 x 1456 core_clk; 4 x 425; 357) shifted 7314 cycles at 100 MHz and all 93696 bits matched; a copy with chain 7 cut failed on every chain 7 bit
reset-x-01,2026-12-20,a60f066,four-state reset check,,,,,,,,,RTL of the commit from X; all resets then each alone; cand_valid and ring_out_valid known and cand_data 0 at 2589 core and 237 ring samples; copies without the cand_valid or ring_out_valid reset failed
reset-x-02,2026-12-20,a60f066,four-state reset check,,,,,,,,,same bench on the placed netlist of scan-01 with scan_en 0: pass at 2589 core and 237 ring samples
place-04,2026-12-20,3f4219d+working,detailed placement,-109.1,-264.7,-7.3,,,,21822,64,92263 logic cells; collector output from its group registers (one cycle more); queue slots and age matrix set without admission; register read by a one-hot select; worst path watermark through the arbiter release
place-05,2026-12-20,3f4219d+working,detailed placement,-55.3,-414.6,-3.8,,,,22143,65,94212 logic cells; coalescing compares entries pairwise; banks hold the key cycle plus the straggler wait; worst path held road through the stall decision to the watermark
place-06,2026-12-20,3f4219d+working,detailed placement,-19.8,-54.5,-4.7,,,108828,22039,65,93881 logic cells; watermark chooses among the held-register decisions last; worst path arbiter drop to the watermark
place-07,2026-12-20,3f4219d+working,detailed placement,3.5,0.0,-10.9,,,108542,22000,65,93974 logic cells; arbiter drop left out of the watermark; worst setup scan_out[10] and +18.4 inside the core; hold -10.9 at a road macro input (fast corner with ideal clocks)
place-08,2026-12-20,3f4219d+working,detailed placement,1.8,0.0,-10.9,,,109758,22102,65,94451 logic cells; collector order bits held as a six-bit pair vector (same function as place-07); worst setup collector group register through the root pick; hold -10.9 at a road macro input (fast corner with ideal clocks)
cts-01,2026-12-20,4ad341f+working,clock tree,22.3,0.0,6.4,,,108441,22017,65,trial copy of the placement; core_clk at SS skew 53.8 and insertion 295.5 over all sinks with the macro clock pins 42 to 50 ahead; lanes 47 to 48 insertion and 13 to 16 spread at SS; 990 hold buffers; no failing endpoint at SS or FF; both clock reports pass
place-09,2026-12-20,51e4a3b,detailed placement,32.0,0.0,-11.2,,,109831,22080,63,core sized again from the 94451-cell synthesis (220.8 x 157.7 um at 56.7%); setup met at SS and FF with ideal clocks; hold before the tree -11.2 at FF on road-memory inputs
cts-02,2026-12-20,b7a806e,clock tree,18.8,0.0,5.2,,,,,,make cts on place-09; core_clk at SS skew 53.7 and insertion 303.2 over all sinks (macro clock pins 43 to 50 ahead); lanes 1 to 3 insertion 46.6 to 48.0 and spread 4 to 8 at SS; lane 0 insertion 64.7 and clock pin slew 67.0 at SS (limit 60) because its capture flops spread to x = 55.5 um; 900 hold buffers
place-10,2026-12-20,3e5bb1e+working,detailed placement,-4.2,-4.2,-5.1,,,109527,22068,63,each lane's 42 capture flops held in an exclusive region at the west edge beside its pins (60 sites wide); capture flops 2.3 to 5.4 um from the west die edge; one setup miss at SS with ideal clocks (g_mapper[5] to u_xbar.owner[38]); hold before the tree -5.1 at FF
cts-03,2026-12-20,3e5bb1e+working,clock tree,10.5,0.0,5.4,,,,,,make cts on place-10; lanes 0 to 3 insertion 48.5 to 49.4 and clock pin slew 33.7 to 35.0 at SS so the lane capture report passes; core_clk at SS skew 30.0 and insertion 282.1 with the macro clock pins only 17.8 to 24.8 ahead (lead of 50 asked); 1216 hold buffers
grt-01,2026-12-20,9527e7a,global route,7.5,0.0,,35,,,,64.5,stock global route step on cts-03's database (46 s with 8 threads); first routes overflowed 17202 tracks and the router's passes brought it to 48; after setup and hold repair (972 hold buffers) 35 gcell edges exceed the adjusted capacity by 35 tracks and all have free tracks; tightest area 103% at (43.3 83.2) um; setup WNS +7.5 ps at global-route estimates
reports-01,2026-12-20,6c8650f,routed reports,24.2,0.0,7.7,,,111379,22399,64.4,make routed-reports on the first final routed database with extraction by the kit's rules; lanes 46.3 to 46.8 insertion and 8.4 to 11.4 spread at SS and core_clk skew 36.7 and insertion 278.9 at SS pass; SLVT 5.8%; IR drop with 50 um bumps 7.80% on VDD and 6.37% on VSS against 2% (6.22% on VDD fed at every top strap)
handoff-01,2026-12-20,5e06ad7,hand-off views,,,,,,,,,make handoff on the final database of 74702f5 (4 threads 1 min 24 s); 11 views pass the check; cand_* clock-to-output late 430.0 ps at SS 240.3 at FF 308.1 at TT; core_clk insertion 269.7 ps at SS; a truncated Liberty and SPEF and an SS model in place of the FF one fail it
route-01,2026-12-20,74702f5,GDS,,,,35,0,,22399,64,make route and make finish on the clock tree database of 74702f5 (2 min 19 s on 8 threads); 35 gcell edges over the adjusted capacity after global route and all with free tracks; detailed route clean after 10 passes; 773263 um of wire on M2 to M7; no antenna violation
signoff-01,2026-12-20,74702f5,full sign-off,33.1,0.0,-61.8,,0,105889,22240,64.4,signoff run -j 4 in 43 min 36 s; FAIL: shift-mode hold (scan inputs -61.8 ps at SS and ring outputs -33.9 ps at FF); unbuffered scan inputs; 9 exceptions without a reason; IR drop 3.13% VDD and 2.55% VSS at the south memories; rx_clk1 port skew 144 ps (limit 125); functional setup +33.1 at SS and hold +7.0 at FF
shift-proof-01,2026-12-20,5b5f707,shift exception proof,,,,,,,,,make shift-proof on the CI placement and on the routed layout of the cf2469b sources: shift.sdc lines 50 53 54 and 55 proved with 139 152 911 and 357 D pins of SDFH cells with SE at 1 (2 s placed and 5 s routed); a copy widened to the reset synchronizers failed with 11 faults and a netlist with one SE tied low with 2
signoff-02,2026-12-20,ff1bc36,full sign-off,35.5,0.0,7.0,,0,109972,22685,65.6,signoff run -j 4 in 56 min 31 s; FAIL: 9 slew pins on the scan enable tree (364 ps against 320 at SS) and no sign-off port budget for the scan inputs; slack met in both modes at SS TT FF (shift hold +7.0 at FF); IR 1.59%; rx_clk1 port skew met; burst 1.000; admission run still the listed miss
reports-02,2026-12-20,ff1bc36,routed reports,,,,,,109972,,65.6,make routed-reports on the layout of signoff-02; lanes 49.5 to 50.3 insertion and 13.7 to 18.3 spread at SS; core_clk skew 63.7 and insertion 298.0 at SS with the memory clock pins 45.9 to 54.3 ahead; SLVT 8.1%; IR with 50 um bumps 4.02% VDD and 3.16% VSS against 2%; scan shift (98304 bits) and reset check pass on the routed netlist
reports-03,2026-12-20,0f1376a,routed reports,,,,,,108078,22668,63.0,make routed-reports on the layout of the frozen RTL and outline; lanes 50.2 to 51.0 insertion and 10.2 to 13.8 spread at SS; core_clk skew 76.9 and insertion 303.8 at SS with the memory clock pins 54.2 to 65.8 ahead; SLVT 10.8%; IR with 50 um bumps 3.83% VDD and 3.55% VSS against 2%; scan shift (96576 bits); reset check and shift proof (1559 pins) pass on the routed netlist
handoff-02,2026-12-20,0f1376a,hand-off views,,,,,,,,,make handoff on the layout of the frozen RTL (1 min 31 s); 11 views pass the check with 621 arcs; cand_* clock-to-output late 454.7 ps at SS 245.8 at FF 320.8 at TT; ring_out_* 411.4 at SS with the shift-mode hold buffers
signoff-03,2026-12-20,0f1376a,full sign-off,41.2,0.0,5.9,,0,108078,22501,63.0,signoff run -j 4 --record in 63 min 7 s on the frozen outline; 26 checks pass; gatesim and record fail only on stale pending rows; mutants open at 17 of 30 (control 17 of 20); every bench run passes; coverage 99.5% lines and 98.3% branches; IR 1.59%
mutants-01,2026-12-20,cfec3c2,mutants,,,,,,,,,signoff run --only design bench coverage mutants -j 8; 23 of 30 mutants caught over all modules (17 at d64fb1d; 22 at 251ebb2) and 17 of 20 in control logic; new checks of every bank in the window and admission runs and of the ring reset edges queued partial packets and constant address bits; bench 16.4 s of CPU over nine runs; mutants check 502 s
reports-04,2026-12-20,b717516,routed reports,,,,,,109408,22772,63.3,make routed-reports on the layout of the frozen RTL b717516; lanes 50.1 to 50.9 insertion and 8.6 to 12.5 spread at SS; core_clk skew 68.2 and insertion 309.3 at SS with the memory clock pins 54.5 to 61.3 ahead; SLVT 10.4%; IR with 50 um bumps 3.90% VDD and 3.49% VSS against 2%; scan shift (96576 bits); reset check and shift proof (1559 pins) pass on the routed netlist
handoff-04,2026-12-20,b717516,hand-off views,,,,,,,,,make handoff on the layout of the frozen RTL b717516; 11 views pass the check with 621 arcs; cand_* clock-to-output late 439.1 ps at SS 245.6 at FF 314.7 at TT; ring_out_* 462.6 at SS
signoff-04,2026-12-20,b717516,full sign-off,37.5,0.0,6.1,,0,109408,22606,63.3,signoff run -j 4 --record in 66 min 37 s on the layout of the frozen RTL; 26 checks pass; gatesim and record fail only on pending rows removed during the run; mutants open; the testbench changed during the run so its function results are taken from signoff-05f; IR 1.59%
signoff-05f,2026-12-20,34b99a5,function checks,,,,,,,,,signoff run --only design bench coverage mutants gatesim goals -j 8 on the layout of signoff-04 and the final testbench; bench 17 of 17; coverage 99.5% lines and 98.3% branches; gatesim 18 of 18; mutants 23 of 30 (control 17 of 20); goals not measured without placement
handoff-05,2026-12-20,ec1d505,hand-off views,,,,,,108078,,63.0,make handoff and make routed-reports on the layout of signoff-03 (2 min 9 s and 1 min 9 s on 4 threads); 12 views pass the check; LEF three models two constraint files and lane pins committed in handoff/ and held by [[rebuilt]] (7 of 7; a changed FF model and LEF fail it); constraints for the top without the sign-off helper; cand_* setup +225.1 and hold +86.9 ps at SS and +369.2 and +30.1 at FF; lanes 50.2 to 51.0 insertion and 10.2 to 13.8 spread at SS
size-01,2026-12-20,9e53406,size report,,,,,,96681,13678,,make size-report on 2 threads in 32 s: flat netlist 96681 logic cells and 18586 flops as signoff-04; second synthesis with the units kept 102738 (lanes FIFOs ring and control 11745; mappers 1616; crossbar and queues 21534; banks 59912 with 11376 flops; collector and arbiter 5976; fitter 1955); the borders add 6057 cells of which 5470 inverters
draws-01,2026-12-20,8149fc1,testbench draws,,,,,,,,,signoff run --only design bench -j 4; 9 of 11 bench runs pass; wrap_stalled_bank (road 576) and admit_stalled_bank (roads 58 and 314 in bank 10) give 3 weaker candidates released from stalled banks and are listed; seeds 2 to 13 of wrap and admission: 1 of 24 draws fails (wrap seed 8 road 576); 11 runs 15.4 s; coverage and mutants not measured while the two runs fail
mutants-02,2026-12-20,6c4368d,mutants,,,,,,,,,signoff run --only design bench mutants -j 4 in 768 s; same draw; 23 of 30 caught over all modules and 18 of 20 in control logic; survivors 8 13 14 19 21 28 30 unchanged; 14 and 19 pass all nine runs when selected; draft cases for 28 and 30 not kept (one failed on the clean RTL with the stalled-bank release weakness)
scrub-01,2026-12-20,d0562aa,testbench scrub deadline,,,,,,,,,deadline assertion in the scrubber (every visit owed at a strobe read before the strobe after next); fires on a copy whose collector pauses 40 of 64 cycles; scrub_chain (15-bank chain of stalls with strobes 26 cycles apart) stalls bank 8 for 41 cycles and fails the assertion with one candidate register (de72212) and 11 cycles with the next register (d0562aa); 40 draws: longest 44 and 16; signoff run --only design bench 11 of 11 runs pass after the merge
hold-01,2026-12-20,3b5baf2,timing sign-off,41.0,0.0,12.2,51,,109609,22788,63.4,make finish from synthesis with HOLD_SLACK_MARGIN and ECO_HOLD_MARGIN at 13 ps and functional hold repaired in the ECO; signoff --only slack corners parasitics electrical pass in 14 min; hold +12.2 at FF in func and shift against +6.1 and +4.5 in signoff-04; 1159 hold buffers against 959; utilization 63.4%
ir-01,2026-12-20,5718371,partial sign-off,40.1,0.0,11.8,57,0,109398,22748,63.3,each net's M8 and M9 straps every 5.4 um instead of 10.8; make finish from the floorplan; signoff --only slack corners parasitics electrical grid routing power ir drc pass in 35 min 50 s; IR at the block pins 1.32% VDD and 1.17% VSS against 1.59% and 1.27% on the hold-01 layout; 50 um bump estimate 2.80% and 2.94% with the macro sum and 0.97% and 1.03% at the specification's macro estimate; no judged DRC marker in 79 windows (79057 stock markers; V7.M8.AUX.2 doubled)
size-02,2026-12-20,81a48e6,size report,,,,,,105941,14749,,make size-report on 2 threads in 31 s with the next candidate register: flat netlist 105941 logic cells and 19867 flops (105961 in the flow's synthesis on 8 threads); banks 65721 with 12624 flops; collector and arbiter 7679; above the locked ceiling of 104000
mutants-03,2026-12-20,0446606,mutants,,,,,,,,,signoff run --only design bench mutants -j 5 in 581 s; draw of the RTL with the next candidate register; 26 of 30 caught over all modules (23 at 81a48e6) and 19 of 20 in control logic (16); new cases window_pairs (catches 11 and 104) stall_neighbours in a new run (30) scrub_busy_bank (8) and burst_full_register (106) which passes with the next register; survivors 14 15 20 23 and 107; 12 runs 21.8 s; stall_neighbours after admit_row_square gave an unexpected twin in road 657 and is listed
arbiter-01,2026-12-20,49776e8,bench,,,,,,,,,admit_stalled_bank (stall_neighbours after admit_row_square) failed at 2716372 with road 657 leaving beside its equal road 656 (released under the stalled-bank waiver while road 657 waited unseen); passes once the arbiter judges waiting candidates; 12 of 12 runs pass with tb/run_bench.sh
size-03,2026-12-20,ebf90eb,size report,,,,,,106960,14968,,make size-report on 2 threads: flat netlist 106960 logic cells and 19899 flops (106980 in the flow's synthesis on 8 threads); collector and arbiter 10304 with the waiting candidate compare; above the locked ceiling of 104000
mutants-04,2026-12-20,ebf90eb,mutants,,,,,,,,,signoff --only design bench coverage mutants -j 4 on the draw of the waiting candidate compare: bench 20 of 20; coverage 3 of 3; mutants 24 of 30 (need 26) and 18 of 20 in control logic; survivors 1 11 14 15 20 23
signoff-06,2026-12-20,a794491,full sign-off (trial),32.3,0.0,12.8,,0,118649,17236,66.6,make signoff on the next-register layout with signoff run -j 4 -D build=build4; 27 checks pass; gatesim fails on admit_stalled_bank (arbiter-01; the testbench changed during the run); record fails on figures moved since signoff-04; mutants open; IR 1.33% at the pins; 108.3 mW
signoff-07,2026-12-20,9aa0497,closure sign-off,50.4,0.0,12.3,,0,120608,17529,67.4,make signoff from a clean clone with an empty build folder and --record in 72 min 30 s; SIGNOFF OPEN with 27 checks passed and mutants open (24 of 30; 18 of 20); bench 12 runs 20 items; gatesim 24 of 24; rebuilt 7 of 7; IR 1.33% at the pins; 108.7 mW; own scripts pass but the listed bump estimate and one hand-off model arc
release-01,2026-12-20,9aa0497,release check,50.4,0.0,12.3,,0,120608,17529,67.4,signoff run --release -j 4 on the closure build of signoff-07 in 62 min 14 s; SIGNOFF FAIL with 28 checks passed and mutants failed (24 of 30; nothing may be open at a release); record 20 of 20
mutants-05,2026-12-20,55b80b4,mutants,,,,,,,,,signoff run --only design bench coverage mutants -j 3 in about 21 min on the draw of 9aa0497: bench 20 of 20; coverage 99.688% lines and 98.542% branches; mutants 25 of 30 (need 26) and 18 of 20 in control logic; new case stall_late_plane in the stall_neighbours run catches 1 (four weaker candidates of bank 10); survivors 11 14 15 20 23
mutants-06,2026-12-20,ded640a,mutants,,,,,,,,,signoff run --only design bench coverage mutants -j 4 on the admission hold change: bench 20 of 20 with window_bound_backlog passing; coverage 3 of 3; mutants 25 of 30 (need 26) and 18 of 20 in control logic; the draw is that of 9aa0497; survivors 11 14 15 20 23
mutants-07,2026-12-20,7dae9fa,mutants,,,,,,,,,signoff run --only design bench coverage mutants -j 3 in about 18 min on the draw of 9aa0497: bench 20 of 20; coverage 99.688% lines and 98.542% branches; mutants 26 of 30 and 18 of 20 in control logic; new case window_bound_wait in the window run catches 11 (five weaker held fronts of bank 8); the check failed only on its pending row (removed); survivors 14 15 20 23; the same command with the row removed: mutants PASS 2 of 2
size-04,2026-12-20,397f5b8,size report,,,,,,103879,14684,59.1,synthesis settings on the RTL of ebf90eb on 4 threads: constant registers dropped and equal ones joined (139 flops) and high effort give 103879 logic cells and 19760 flops in 14684.4 um2 against 106960 and 14968.3; each setting alone 106821 and 104532; unit report banks 64533 and collector and arbiter 10043; the count moves by several hundred cells with small script changes; start utilization 59.1% stays outside 54 to 58%
place-11,2026-12-20,397f5b8,routed layout and partial sign-off,43.4,0.0,11.9,57,0,118182,17246,66.2,make finish on 4 threads with the size-04 netlist; against the present settings on 4 threads placement WNS +1.6 against -54.1 and global route +25.1 against +26.1; signoff --only design size rtl equiv structure crossings gatesim and the timing checks -j 2: SIGNOFF PARTIAL with 15 of 15 passed; scan shift 103424 bits reset checks and shift proof pass; CI equivalence EQUIVALENT in 93 s; core_clk insertion 349.97 ps at SS against 350 (signoff-07 324.4) and 339.6 against 319.2 after the tree
handoff-06,2026-12-20,e97a0f2,hand-off views,50.4,0.0,12.3,,,,,,make finish from an empty build folder (4 threads 5 min 35 s) and make handoff (1 min 40 s); the routed ECO moves the 9 output port drivers that stood 7 to 87 um from their pins back to them; the check compares all 97 outputs and every arc agrees within 3.9 ps (ring_out_valid at SS); cand_data[53] from 11.9 ps and scan_out[1] from 33.1 ps under to 0.3 and 0.9; cand_* clock-to-output late 531.0 ps at SS; signoff --only timing equal to signoff-07 in both modes; scan shift passes
mutants-08,2026-12-20,3f6de36,mutants,,,,,,,,,signoff run --only design bench coverage mutants -j 3 in about 21 min on the draw of aeebd5e: bench 20 of 20; coverage 99.686% lines and 98.542% branches; mutants 26 of 30 (25 before) and 18 of 20 in control logic; new case window_bound_newer in the window run holds the older candidate in every bank at every stored stamp and catches 24 (road 427 of bank 11 at stored stamp 13); survivors 14 15 20 23; window run 8.2 s and 12 runs 27.3 s
size-05,2026-12-20,aeebd5e,synthesis,,,,,,106376,14895,59.6,make synth on 8 threads for each form of the admission hold's stamp-after term: 103899 without it (ebf90eb) 106971 with a summed index (00a6cd6) 103852 with a per-stamp loop that the mutants check's reader took differently (204914c; not taken) and 106376 with rotations (aeebd5e); SLVT cells 7153 12065 7613 12204; the cause of the growth not traced
signoff-08,2026-12-20,38a2a22,closure sign-off,15.0,0.0,11.9,,0,121161,17547,67.5,make signoff from a clean clone with an empty build folder and --record in 71 min 14 s; SIGNOFF PASS with 28 checks passed; mutants 26 of 30 and 18 of 20; bench 12 runs 20 items; gatesim 24 of 24; rebuilt 7 of 7; IR 1.33% at the pins; 108.8 mW; make signoff failed only its routed reports on the listed bump estimate
release-02,2026-12-21,1b76711,release check,15.0,0.0,11.9,,0,121161,17547,67.5,make signoff with --release from a clean clone beside the locked limits and an empty build folder in 75 min 18 s; SIGNOFF PASS with 30 checks passed (lock and record included; record against signoff-08); every make step passed; bump-fed IR judged at the specification's memory power 1.35% VDD 1.36% VSS (2.84% and 3.05% with the Liberty energy as a sensitivity); path groups: data paths setup 71.7 ps at SS (core_reg) and hold 13.25 ps at FF (ring_in); scan_in setup 20.2 ps at SS in the project's extraction
eco-01,2026-12-21,c450926,ECO sign-off,42.5,0.0,9.1,,0,127142,18584,70.4,make eco-signoff ECO_ARGS=--record in the working tree in 70 min 46 s: SIGNOFF OPEN eure_mmt_eco with 28 checks passed and mutants open (25 of 30 on the ECO's draw); frozen 4 of 4 (ports pins pin order outline); every make step passed; shift hold at FF +9.1 ps under the 10 ps integration margin; 114185 logic cells; 111.6 mW
mutants-10,2026-12-21,37aeaea,mutants,,,,,,,,,signoff run signoff/eure_mmt_eco.toml --only mutants -j 7 in the ECO copy in 10 min 5 s: 26 of 30 caught over all modules (survivor 14 now caught by the burst run case collect_order) and 18 of 20 in control logic; survivors 8 15 20 22 and 105 111; only the pending row failed and was removed
release-03,2026-12-21,bb0a53b,release check of the ECO,42.5,0.0,12.5,,0,127143,18584,70.4,make eco-signoff ECO_ARGS=--release from a clean clone beside the locked limits with the ECO copy beside it and an empty build folder in 102 min 36 s; SIGNOFF PASS eure_mmt_eco with 31 checks passed (lock rebuilt frozen record included; record against eco-01); every make step passed; shift hold at FF +12.5 ps; mutants 26 of 30 and 18 of 20; 114185 logic cells; 111.6 mW; path groups: data paths setup 23.74 ps at SS (core_reg) and hold 15.28 ps at FF (ring_in)
eco-02,2026-12-21,5cf7de4,ECO record,42.5,0.0,12.5,,0,127143,18584,70.4,make eco-signoff ECO_ARGS=--record with an empty build folder in 106 min 44 s; SIGNOFF PASS eure_mmt_eco with 29 checks passed (lock and record not applicable); figures equal release-03; ECO record rows renewed: hold 0.009059 to 0.012532 ns and wire length 928847 to 928850 um
fold-01,2026-12-21,9e5184c,fold check,,,,,,,,,make signoff NUM_CORES=8 SIGNOFF_JOBS=4 in a clean clone with an empty build folder: synthesized netlist byte for byte and routed DEF line for line equal to release 1.2's (eco-02); every make step passed; sign-off passed 12 checks (rebuilt 7 of 7; lock; placement; design; size; structure; grid; crossings; frozen 4 of 4; lvs; equiv; bench 20 of 20) and was then stopped by the machine's memory with three sign-off runs at once; the other checks were not run
size-07,2026-12-21,d451444..58ee88c,size report,,,,,,103726,13087.0,54.6,make size-report and make size-area on four threads: release 1.2 114185 logic cells 15985.9 um2 62.7%; area alone 109890 15569.6 um2; small sizes freed 110929 13844.2 um2 56.7%; write port offsets 107283 13500.4 um2 55.8%; capture forwarding 103726 13087.0 um2 54.6% (release 1.3); table inside the road banks by structure
signoff-09,2026-12-21,58ee88c+records,record of release 1.3's first layout,30.9,0.0,7.7,,0,119067,15756.5,62.5,make signoff SIGNOFF_ARGS=--record in the working tree in 79 min 40 s: SIGNOFF PASS with 30 checks passed; every make step passed; record renewed; shift hold at FF +7.7 ps from scan_in[5] under the 10 ps integration margin (scan input repair then added in d2ecde9); mutants 26 of 30 and 18 of 20; 103726 logic cells; 108.5 mW
release-04,2026-12-21,5241555,release check,30.9,0.0,12.2,,0,119067,15756.5,62.5,make signoff SIGNOFF_ARGS=--release from a clean clone beside the locked limits with an empty build folder in 85 min 30 s; SIGNOFF PASS with 31 checks passed (lock rebuilt frozen record included; record against signoff-09); every make step passed; shift hold at FF +12.2 ps; mutants 26 of 30 and 18 of 20; 103726 logic cells; start utilization 54.6%; 108.5 mW
signoff-10,2026-12-21,5241555,record of the release layout,30.9,0.0,12.2,,0,119067,15756.5,62.5,signoff run --only placement routing slack --record -j 4 on release-04's build in 20 min: 3 passed (SIGNOFF PARTIAL as a run of some checks); record rows renewed for hold 0.007651 to 0.012192 ns and wire length 931424 to 931422 um
power-01,2026-12-21,60664be,power table,,,,,,,,,make power-table on release-04's sign-off power and routed netlist: registers' clock pins 24.4 mW and clock tree 11.2 mW (leaf buffers 9.3) of 39.0 mW of standard-cell power; data side 3.4 mW; sums equal sign-off's five power figures
ir-02,2026-12-21,6448bc2,IR trace,,,,,,,,,bump-fed IR rise of release-04 (1.81/1.91%) traced to rows past the last M5 strap pair at the constant memories' halo (clock driver and collector logic in the last 4.7 um); row-end strap pairs added; grid rebuilt on release-04's database gives 1.23/1.48%
gating-01,2026-12-21,10b7354,routed reports,17.7,,13.1,118,0,120276,16255.1,63.4,first layout with 176 register group gates; first clock tree 127.0 ps skew and 364.9 ps insertion (FAIL) with gates as ordinary sinks; gate trees built first: routed skew 67.8 ps and insertion 320.2 ps at SS; gate enables met in both modes; bump-fed IR 1.01/1.00%; 5073 hold buffers (3900 on scan links between gates)
gating-02,2026-12-21,5bc9161,routed reports,36.4,,13.3,,0,117507,15957.1,62.6,scan chains keep the flops of one gate together: hold buffers 5073 to 1332; skew 59.7 ps and insertion 297.4 ps at SS; gate enables met in both modes; bump-fed IR 1.06/1.16%; start utilization 54.2%; quick sign-off design bench coverage mutants passed (26 of 30 and 18 of 20)
signoff-11,2026-12-21,8157c2b,record of release 1.4's first layout,56.0,0.0,12.4,,0,117507,15790.6,62.6,make signoff SIGNOFF_ARGS=--record on gating-02's build in 96 min 53 s: SIGNOFF PASS with 30 checks passed; record renewed; make step scan-sim failed on its netlist check (clocks not followed through the gates) and passes with the check of 481c7cf; mutants 26 of 30 and 18 of 20; 101497 logic cells; 93.1 mW
power-02,2026-12-21,signoff-11,power table,,,,,,,,,make power-table on signoff-11: 93.06 mW against 108.53; sequential 11.52 and clock 9.52 mW (36.32 before); the eight gated groups 19.67 to 5.91 mW against an estimate of 18.7 mW saved; one gate's enable held open: 93.47 mW (+0.41)
release-05,2026-12-22,f9e964b,release check,56.0,0.0,12.4,,0,117507,15790.6,62.6,make signoff SIGNOFF_ARGS=--release from a clean clone beside the locked limits with an empty build folder in 112 min 24 s; SIGNOFF PASS with 31 checks passed (lock rebuilt frozen record included; record against signoff-11); every make step passed (scan shift with the check of 481c7cf); netlist and routed DEF equal to signoff-11's; 93.06 mW; mutants 26 of 30 and 18 of 20
stream-01,2026-12-22,bf14ed8 and 9028c32,extra runs,,,,,,,,,make extra-runs: track_stream 3 of 8 and track_stream_bank15 6 of 8 lose hits on release 1.4's RTL and on the mainline alike; unrelated_latency 60 to 86 cycles on release 1.4 and 22 on the mainline; every overflow follows a bank frozen 10 to 14 cycles (candidate stall then the visit tail) with its queue of four full; depth 5 6 8 and reservation-order trials in copies; loss not mended
fixes-01,2026-12-22,6802ee4,trial route,32.8,0.0,15.5,,,126747,16716.7,64.7,functional fixes of the ring node control unit and admission hold; make route and make routed-reports on the routed database before the finishing stage (8 threads); 108944 logic cells and 20704 flops in the synthesis report; no failing path at SS or FF; core_clk skew 69.9 ps insertion 315.5 ps SS; not signed off
stream-02,2026-12-22,b9dee8e,extra runs,,,,,,,,,make extra-runs and tb/run_bench.sh: track_stream 8 of 8 and track_stream_bank15 8 of 8 pass with no hit lost; unrelated_latency 22 cycles; locked bench 12 of 12 with loaded latency 25; scrubber urgent delay 16 and admission hold waived with the next register full
signoff-12,2026-12-23,b9dee8e (ac8ccdf),record,40.1,0.0,11.6,,0,127421,16597.6,64.8,make finish routed-reports handoff then make signoff SIGNOFF_ARGS=--record on a clean clone (8 min 7 s and 75 min 27 s); SIGNOFF PASS with 29 checks (lock not compared outside the locked tree); 93.9 mW; mutants 26 of 30 and 19 of 20; 109345 synthesized cells above the ceiling of 104000 (pending); core_clk skew 72.0 ps insertion 340.2 ps SS
size-08,2026-12-23,46fc07f+trial,synthesis,,,,,,106591,,,trial in a copy: crossbar registers 4-bit reported stamps and FIFOs and mappers share the neighbour-bank shift; 109365 -> 106591 synthesized cells with every bench identical; still 2591 over the ceiling; not laid out; patch in runs/patches/size-08.patch
release-06,2026-12-23,61142b5,release check,40.1,0.0,11.6,,0,127421,16597.6,64.8,make signoff SIGNOFF_ARGS=--release from a clean clone beside the locked limits with an empty build folder in 91 min 1 s; SIGNOFF PASS with 31 checks passed (lock rebuilt frozen record included; record against signoff-12); every make step passed; netlist and routed DEF equal to signoff-12s; mutants 26 of 30 and 19 of 20; ceiling of 104000 logic cells missed (109084; project row cells_ceiling)
queue-01,2026-12-23,bbd7d6c,routed (routed reports),50.9,0.0,13.3,,,115031,16537.4,64.2,trial layout make finish routed-reports handoff 8 threads 6 min 20 s; one queue slot per plane with the admission hold restored; locked bench 12 of 12; hold_next_full 16 of 16 at depth 8 and 16; mixed_stream 24 of 24; dense 2 of 6 lose hits; 98729 synthesized logic cells; core_clk insertion 360.3 ps over 350 (clock report fails) skew 64.0 ps SS; not signed off
cts-05,2026-12-23,f957ef4+trial,routed (routed reports),50.2,0.0,13.2,,0,114301,,64.1,macro clock branch tapped beside the register tree root so the core_clk pin net no longer charges the wire to the macro root; make cts then make finish routed-reports 8 threads; core_clk insertion 320.9 -> 289.5 ps and skew 72.0 -> 60.7 ps SS; core_reg setup 50.4 -> 103.8 ps; RTL with the issue-select and visit-path changes not yet committed
stall-01,2026-12-23,488e95b,extra runs,,,,,,,,,read-bound and blocked-late-head runs at depth 16 fail on f957ef4 (3 of 16 and 8 of 8) and pass on 488e95b; dense_stream 14 of 26 at depth 8 and 22 of 26 at depth 16; mixed_stream_dense 4 of 6 and 6 of 6; depth 16 synthesizes to 124759 logic cells
signoff-13,2026-12-23,488e95b (d878d17),record,48.6,0.0,12.0,,0,114301,16332.0,64.1,make finish routed-reports handoff then make signoff SIGNOFF_ARGS=--record on a clean clone (61 min 51 s for sign-off); SIGNOFF OPEN with 28 checks passed and mutants open (25 of 30 and 18 of 20); 95.1 mW; 98949 synthesized and 98716 logic cells under the ceiling of 104000; core_clk skew 60.7 ps insertion 289.5 ps SS
release-07,2026-12-23,0e200f2,release check,48.6,0.0,12.0,,0,114301,16332.0,64.1,make signoff SIGNOFF_ARGS=--release from a clean clone beside the locked limits with an empty build folder in 76 min 52 s; SIGNOFF FAIL with 30 checks passed and mutants failed (25 of 30 where 26 are needed); lock rebuilt frozen and record (against signoff-13) passed; netlist and routed DEF equal to signoff-13s; not a release
dense-01,2026-12-25,8ba0a90,extra runs,,,,,,,,,slot reused in the cycle its entry issues and late entries from stored age 1; dense_stream and mixed_stream_dense lose no hit in 32 of 32 at depth 8 (5 of 26 and 2 of 6 lost hits on 488e95b) and none at depth 16; 4 of 26 dense runs give a weaker second candidate at each depth; slot reuse alone failed the locked scrub run (246 of 247); a join into a waiting read slot failed the locked window run
lay-14,2026-12-25,8ba0a90,routed (routed reports),25.1,0.0,12.8,,0,115252,,64.4,make finish routed-reports handoff 8 threads in a clean clone; core_reg setup on queue valid to mapper output through issue and admission; core_clk insertion 293.0 ps skew 66.6 ps SS; cand_* clock-to-output 515.6 ps SS; synthesis 99080 cells
signoff-14,2026-12-25,8ba0a90 (5133d40),record,37.4,0.0,12.7,,0,115252,16444.4,64.4,make signoff SIGNOFF_ARGS=--record on the lay-14 build (110 min 49 s with unit benches beside it); SIGNOFF OPEN with 28 checks passed and mutants open (24 of 30 and 17 of 20); 94.0 mW; 99060 synthesized and 98723 logic cells under the ceiling of 104000
release-08,2026-12-25,81c8e26,release check,37.4,0.0,12.7,,0,115252,16444.4,64.4,make signoff SIGNOFF_ARGS=--release from a clean clone beside the locked limits with an empty build folder in 103 min 58 s; SIGNOFF FAIL with 30 checks passed and mutants failed (24 of 30 where 85% are needed); lock rebuilt frozen and record (against signoff-14) passed; netlist and routed DEF equal to signoff-14s; not a release
