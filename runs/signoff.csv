name,figure,value
eure_mmt,bench_cand_per_cycle,1
eure_mmt,bench_hits_lost,0
eure_mmt,bench_hits_per_ns,3.2
eure_mmt,bench_latency_cycles,21
eure_mmt,bench_loaded_latency_cycles,23
eure_mmt,cell_area_um2,16444.4
eure_mmt,core_area_um2,35958.2
eure_mmt,die_area_um2,37639.3
eure_mmt,excepted_endpoints,1844
eure_mmt,exceptions,27
eure_mmt,hold_slack_ns,0.012666
eure_mmt,max_delays_ns,0.941176
eure_mmt,period_ns,0.941176
eure_mmt,power_mw,93.9956
eure_mmt,setup_slack_ns,0.037416
eure_mmt,synth_cells,99060
eure_mmt,timed_endpoints,96946
eure_mmt,wire_length_um,908139
