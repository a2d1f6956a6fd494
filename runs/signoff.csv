name,figure,value
luma_mc,bench_mb_cycles,168
luma_mc,cell_area_um2,10011.2
luma_mc,core_area_um2,34436.8
luma_mc,die_area_um2,35292.9
luma_mc,excepted_endpoints,1880
luma_mc,exceptions,13
luma_mc,hold_slack_ns,0.002568
luma_mc,max_delays_ns,15.842
luma_mc,period_ns,0.842
luma_mc,power_mw,125.877
luma_mc,setup_slack_ns,0.017667
luma_mc,synth_cells,62389
luma_mc,timed_endpoints,51066
luma_mc,wire_length_um,445579
