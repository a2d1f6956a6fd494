name,figure,value
luma_mc,bench_mb_cycles,168
luma_mc,cell_area_um2,10084.3
luma_mc,core_area_um2,34436.8
luma_mc,die_area_um2,35292.9
luma_mc,excepted_endpoints,1884
luma_mc,exceptions,13
luma_mc,hold_slack_ns,0.009897
luma_mc,max_delays_ns,15.842
luma_mc,period_ns,0.842
luma_mc,power_mw,125.887
luma_mc,setup_slack_ns,0.008543
luma_mc,synth_cells,62358
luma_mc,timed_endpoints,51042
luma_mc,wire_length_um,445959
luma_mc-eco1,bench_mb_cycles,168
luma_mc-eco1,cell_area_um2,10078
luma_mc-eco1,core_area_um2,34436.8
luma_mc-eco1,die_area_um2,35292.9
luma_mc-eco1,excepted_endpoints,1880
luma_mc-eco1,exceptions,13
luma_mc-eco1,hold_slack_ns,0.002285
luma_mc-eco1,max_delays_ns,15.842
luma_mc-eco1,period_ns,0.842
luma_mc-eco1,power_mw,125.889
luma_mc-eco1,setup_slack_ns,0.015116
luma_mc-eco1,synth_cells,62316
luma_mc-eco1,timed_endpoints,51066
luma_mc-eco1,wire_length_um,446155
luma_mc-eco2,bench_mb_cycles,168
luma_mc-eco2,cell_area_um2,10078
luma_mc-eco2,core_area_um2,34436.8
luma_mc-eco2,die_area_um2,35292.9
luma_mc-eco2,excepted_endpoints,1884
luma_mc-eco2,exceptions,13
luma_mc-eco2,hold_slack_ns,0.002285
luma_mc-eco2,max_delays_ns,15.842
luma_mc-eco2,period_ns,0.842
luma_mc-eco2,power_mw,125.889
luma_mc-eco2,setup_slack_ns,0.015116
luma_mc-eco2,synth_cells,62297
luma_mc-eco2,timed_endpoints,51066
luma_mc-eco2,wire_length_um,446272
luma_mc-revb,bench_mb_cycles,168
luma_mc-revb,cell_area_um2,10094.3
luma_mc-revb,core_area_um2,34436.8
luma_mc-revb,die_area_um2,35292.9
luma_mc-revb,excepted_endpoints,2392
luma_mc-revb,exceptions,13
luma_mc-revb,hold_slack_ns,0.009525
luma_mc-revb,max_delays_ns,15.842
luma_mc-revb,period_ns,0.842
luma_mc-revb,power_mw,125.936
luma_mc-revb,revb_touched_share,0.000943903
luma_mc-revb,setup_slack_ns,0.008927
luma_mc-revb,synth_cells,62358
luma_mc-revb,timed_endpoints,76563
luma_mc-revb,wire_length_um,450187
luma_mc-revb_eco1,bench_mb_cycles,168
luma_mc-revb_eco1,cell_area_um2,10087.7
luma_mc-revb_eco1,core_area_um2,34436.8
luma_mc-revb_eco1,die_area_um2,35292.9
luma_mc-revb_eco1,excepted_endpoints,2386
luma_mc-revb_eco1,exceptions,13
luma_mc-revb_eco1,hold_slack_ns,0.002256
luma_mc-revb_eco1,max_delays_ns,15.842
luma_mc-revb_eco1,period_ns,0.842
luma_mc-revb_eco1,power_mw,125.934
luma_mc-revb_eco1,setup_slack_ns,0.018254
luma_mc-revb_eco1,synth_cells,62316
luma_mc-revb_eco1,timed_endpoints,76599
luma_mc-revb_eco1,wire_length_um,450646
luma_mc-revb_eco2,bench_mb_cycles,168
luma_mc-revb_eco2,cell_area_um2,10087.7
luma_mc-revb_eco2,core_area_um2,34436.8
luma_mc-revb_eco2,die_area_um2,35292.9
luma_mc-revb_eco2,excepted_endpoints,2392
luma_mc-revb_eco2,exceptions,13
luma_mc-revb_eco2,hold_slack_ns,0.002256
luma_mc-revb_eco2,max_delays_ns,15.842
luma_mc-revb_eco2,period_ns,0.842
luma_mc-revb_eco2,power_mw,125.934
luma_mc-revb_eco2,setup_slack_ns,0.018254
luma_mc-revb_eco2,synth_cells,62297
luma_mc-revb_eco2,timed_endpoints,76599
luma_mc-revb_eco2,wire_length_um,450761
