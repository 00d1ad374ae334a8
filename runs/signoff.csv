name,figure,value
kva_part,bench_cycles,68763
kva_part,bench_lanes,32
kva_part,bench_step_cycles,40181
kva_part,bench_token_head_cycles,8
kva_part,cell_area_um2,6678.63
kva_part,core_area_um2,18265.8
kva_part,die_area_um2,18929.3
kva_part,excepted_endpoints,0
kva_part,exceptions,1
kva_part,hold_slack_ns,0.001291
kva_part,period_ns,1
kva_part,power_mw,36.8734
kva_part,setup_slack_ns,0.000915
kva_part,synth_cells,49064
kva_part,timed_endpoints,28381
kva_part,wire_length_um,284058
kva_top,bench_cycles,68735
kva_top,bench_lanes,32
kva_top,bench_step_cycles,40181
kva_top,bench_token_head_cycles,8
kva_top,cell_area_um2,10230.5
kva_top,core_area_um2,197075
kva_top,die_area_um2,199003
kva_top,excepted_endpoints,13331
kva_top,exceptions,18
kva_top,hold_slack_ns,0.001219
kva_top,lane_cycles_per_token_head,256
kva_top,max_delays_ns,15
kva_top,period_ns,1
kva_top,power_mw,343.863
kva_top,setup_slack_ns,-0.033881
kva_top,synth_cells,46452
kva_top,timed_endpoints,59049
kva_top,wire_length_um,1.60187e+06
