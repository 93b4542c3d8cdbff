name,figure,value
niu_engine,bench_bypass_latency_cycles,4
niu_engine,bench_eject_flits_per_kcycle,1000
niu_engine,bench_interleave_eject_flits_per_kcycle,1000
niu_engine,bench_interleave_reinject_flits_per_kcycle,1000
niu_engine,bench_memory_rate_ring0_flits_per_kcycle,1000
niu_engine,bench_memory_rate_ring2_flits_per_kcycle,1000
niu_engine,bench_memory_rate_ring41_flits_per_kcycle,1000
niu_engine,bench_memory_rate_ring43_flits_per_kcycle,1000
niu_engine,bench_reinject_flits_per_kcycle,1000
niu_engine,cell_area_um2,3673.42
niu_engine,core_area_um2,7282.54
niu_engine,die_area_um2,7790.85
niu_engine,excepted_endpoints,0
niu_engine,exceptions,2
niu_engine,hold_slack_ns,0.005577
niu_engine,period_ns,1.0416
niu_engine,power_mw,42.4946
niu_engine,setup_slack_ns,0.042112
niu_engine,synth_cells,20459
niu_engine,timed_endpoints,21910
niu_engine,wire_length_um,199191
niu_engine_b0,bench_bypass_latency_cycles,4
niu_engine_b0,bench_eject_flits_per_kcycle,1000
niu_engine_b0,bench_interleave_eject_flits_per_kcycle,1000
niu_engine_b0,bench_interleave_reinject_flits_per_kcycle,1000
niu_engine_b0,bench_memory_rate_ring0_flits_per_kcycle,1000
niu_engine_b0,bench_memory_rate_ring2_flits_per_kcycle,1000
niu_engine_b0,bench_memory_rate_ring41_flits_per_kcycle,1000
niu_engine_b0,bench_memory_rate_ring43_flits_per_kcycle,1000
niu_engine_b0,bench_reinject_flits_per_kcycle,1000
niu_engine_b0,cell_area_um2,3673.42
niu_engine_b0,core_area_um2,7282.54
niu_engine_b0,die_area_um2,7790.85
niu_engine_b0,eco_changed_share,0.0020628
niu_engine_b0,excepted_endpoints,0
niu_engine_b0,exceptions,2
niu_engine_b0,hold_slack_ns,0.005577
niu_engine_b0,period_ns,1
niu_engine_b0,power_mw,43.8294
niu_engine_b0,setup_slack_ns,0.015581
niu_engine_b0,synth_cells,20459
niu_engine_b0,timed_endpoints,21910
niu_engine_b0,wire_length_um,199191
niu_lane,bench_bypass_latency_cycles,4
niu_lane,bench_eject_flits_per_kcycle,1000
niu_lane,bench_interleave_eject_flits_per_kcycle,1000
niu_lane,bench_interleave_reinject_flits_per_kcycle,1000
niu_lane,bench_memory_rate_ring0_flits_per_kcycle,1000
niu_lane,bench_memory_rate_ring2_flits_per_kcycle,1000
niu_lane,bench_memory_rate_ring41_flits_per_kcycle,1000
niu_lane,bench_memory_rate_ring43_flits_per_kcycle,1000
niu_lane,bench_reinject_flits_per_kcycle,1000
niu_lane,cell_area_um2,6237.32
niu_lane,core_area_um2,16682.1
niu_lane,die_area_um2,17294
niu_lane,excepted_endpoints,0
niu_lane,exceptions,2
niu_lane,hold_slack_ns,0.002924
niu_lane,period_ns,1.0416
niu_lane,power_mw,50.206
niu_lane,setup_slack_ns,0.041712
niu_lane,synth_cells,40277
niu_lane,timed_endpoints,28076
niu_lane,wire_length_um,389424
niu_lane_b0,bench_bypass_latency_cycles,4
niu_lane_b0,bench_eject_flits_per_kcycle,1000
niu_lane_b0,bench_interleave_eject_flits_per_kcycle,1000
niu_lane_b0,bench_interleave_reinject_flits_per_kcycle,1000
niu_lane_b0,bench_memory_rate_ring0_flits_per_kcycle,1000
niu_lane_b0,bench_memory_rate_ring2_flits_per_kcycle,1000
niu_lane_b0,bench_memory_rate_ring41_flits_per_kcycle,1000
niu_lane_b0,bench_memory_rate_ring43_flits_per_kcycle,1000
niu_lane_b0,bench_reinject_flits_per_kcycle,1000
niu_lane_b0,cell_area_um2,6237.32
niu_lane_b0,core_area_um2,16682.1
niu_lane_b0,die_area_um2,17294
niu_lane_b0,eco_changed_share,0.00213832
niu_lane_b0,excepted_endpoints,0
niu_lane_b0,exceptions,2
niu_lane_b0,hold_slack_ns,0.002924
niu_lane_b0,period_ns,1
niu_lane_b0,power_mw,51.4364
niu_lane_b0,setup_slack_ns,0.02003
niu_lane_b0,synth_cells,40277
niu_lane_b0,timed_endpoints,28076
niu_lane_b0,wire_length_um,389424
niu_top,bench_bypass_latency_cycles,4
niu_top,bench_eject_flits_per_kcycle,1000
niu_top,bench_interleave_eject_flits_per_kcycle,1000
niu_top,bench_interleave_reinject_flits_per_kcycle,1000
niu_top,bench_memory_rate_ring0_flits_per_kcycle,1000
niu_top,bench_memory_rate_ring2_flits_per_kcycle,1000
niu_top,bench_memory_rate_ring41_flits_per_kcycle,1000
niu_top,bench_memory_rate_ring43_flits_per_kcycle,1000
niu_top,bench_reinject_flits_per_kcycle,1000
niu_top,cell_area_um2,4070.18
niu_top,core_area_um2,97081.2
niu_top,die_area_um2,98514.7
niu_top,excepted_endpoints,312
niu_top,exceptions,10
niu_top,hold_slack_ns,0.006022
niu_top,max_delays_ns,1
niu_top,period_ns,1.0416
niu_top,power_mw,251.57
niu_top,setup_slack_ns,0.041656
niu_top,synth_cells,16516
niu_top,timed_endpoints,30688
niu_top,wire_length_um,406821
niu_top_b0,bench_bypass_latency_cycles,4
niu_top_b0,bench_eject_flits_per_kcycle,1000
niu_top_b0,bench_interleave_eject_flits_per_kcycle,1000
niu_top_b0,bench_interleave_reinject_flits_per_kcycle,1000
niu_top_b0,bench_memory_rate_ring0_flits_per_kcycle,1000
niu_top_b0,bench_memory_rate_ring2_flits_per_kcycle,1000
niu_top_b0,bench_memory_rate_ring41_flits_per_kcycle,1000
niu_top_b0,bench_memory_rate_ring43_flits_per_kcycle,1000
niu_top_b0,bench_reinject_flits_per_kcycle,1000
niu_top_b0,cell_area_um2,4070.18
niu_top_b0,core_area_um2,97081.2
niu_top_b0,die_area_um2,98514.7
niu_top_b0,eco_changed_share,0.00241813
niu_top_b0,excepted_endpoints,312
niu_top_b0,exceptions,10
niu_top_b0,hold_slack_ns,0.006022
niu_top_b0,max_delays_ns,1
niu_top_b0,period_ns,1
niu_top_b0,power_mw,258.165
niu_top_b0,setup_slack_ns,0.020409
niu_top_b0,synth_cells,16516
niu_top_b0,timed_endpoints,30688
niu_top_b0,wire_length_um,406821
