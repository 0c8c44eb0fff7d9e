run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,note
place-01,2026-12-20,4e9d81a+working,detailed placement,-478.3,-44586.5,-4.0,,,,24651,62,crossing exceptions lost in the scan flop swap; core_clk paths alone -86.5
place-02,2026-12-20,4e9d81a+working,detailed placement,-30.0,-346.7,-4.7,0.099,,130946,24627,62,constraints read again after the swap; worst paths in bank_queue
