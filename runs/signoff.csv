name,figure,value
kva_part,bench_cycles,68763
kva_part,bench_lanes,32
kva_part,bench_step_cycles,40181
kva_part,bench_token_head_cycles,8
kva_part,cell_area_um2,6716.79
kva_part,core_area_um2,18265.8
kva_part,die_area_um2,18929.3
kva_part,excepted_endpoints,0
kva_part,exceptions,1
kva_part,hold_slack_ns,0.006055
kva_part,period_ns,1
kva_part,power_mw,36.4088
kva_part,setup_slack_ns,0.01199
kva_part,synth_cells,49064
kva_part,timed_endpoints,28381
kva_part,wire_length_um,286837
