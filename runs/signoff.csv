name,figure,value
luma_mc,bench_mb_cycles,168
luma_mc,cell_area_um2,9933.63
luma_mc,core_area_um2,34436.8
luma_mc,die_area_um2,35292.9
luma_mc,excepted_endpoints,2354
luma_mc,exceptions,13
luma_mc,hold_slack_ns,0.00204
luma_mc,max_delays_ns,15.842
luma_mc,period_ns,0.842
luma_mc,power_mw,124.117
luma_mc,setup_slack_ns,0.012464
luma_mc,synth_cells,61162
luma_mc,timed_endpoints,49182
luma_mc,wire_length_um,426180
