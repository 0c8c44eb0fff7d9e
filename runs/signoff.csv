name,figure,value
eure_mmt,bench_cand_per_cycle,1
eure_mmt,bench_hits_lost,0
eure_mmt,bench_hits_per_ns,3.2
eure_mmt,bench_latency_cycles,21
eure_mmt,bench_loaded_latency_cycles,25
eure_mmt,cell_area_um2,16597.6
eure_mmt,core_area_um2,35958.2
eure_mmt,die_area_um2,37639.3
eure_mmt,excepted_endpoints,1844
eure_mmt,exceptions,27
eure_mmt,hold_slack_ns,0.011619
eure_mmt,max_delays_ns,0.941176
eure_mmt,period_ns,0.941176
eure_mmt,power_mw,93.8961
eure_mmt,setup_slack_ns,0.040067
eure_mmt,synth_cells,109345
eure_mmt,timed_endpoints,88590
eure_mmt,wire_length_um,976518
