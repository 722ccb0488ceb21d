name,figure,value
omu,bench_point_latency,22
omu,bench_profile_cycles,16384
omu,cell_area_um2,11883.1
omu,core_area_um2,69124.2
omu,die_area_um2,71424.2
omu,excepted_endpoints,304
omu,exceptions,18
omu,hold_slack_ns,0.008907
omu,max_delays_ns,11.2987
omu,period_ns,1.2987
omu,point_latency_spread,0
omu,power_mw,108.405
omu,setup_slack_ns,0.053133
omu,synth_cells,63190
omu,timed_endpoints,64036
omu,wire_length_um,587634
omu_1000,bench_point_latency,22
omu_1000,bench_profile_cycles,16384
omu_1000,cell_area_um2,12395.4
omu_1000,core_area_um2,69124.2
omu_1000,die_area_um2,71424.2
omu_1000,excepted_endpoints,308
omu_1000,exceptions,18
omu_1000,hold_slack_ns,0.008214
omu_1000,max_delays_ns,11
omu_1000,period_ns,1
omu_1000,point_latency_spread,0
omu_1000,power_mw,126.211
omu_1000,profiles_per_s,61035.2
omu_1000,setup_slack_ns,0.049601
omu_1000,synth_cells,65375
omu_1000,timed_endpoints,64042
omu_1000,wire_length_um,602615
omu_900,bench_point_latency,22
omu_900,bench_profile_cycles,16384
omu_900,cell_area_um2,11974.8
omu_900,core_area_um2,69124.2
omu_900,die_area_um2,71424.2
omu_900,excepted_endpoints,308
omu_900,exceptions,18
omu_900,hold_slack_ns,0.004395
omu_900,max_delays_ns,11.1111
omu_900,period_ns,1.1111
omu_900,point_latency_spread,0
omu_900,power_mw,118.191
omu_900,profiles_per_s,54932.2
omu_900,setup_slack_ns,0.046943
omu_900,synth_cells,64422
omu_900,timed_endpoints,64042
omu_900,wire_length_um,593430
omu_compact,bench_point_latency,22
omu_compact,bench_profile_cycles,16384
omu_compact,cell_area_um2,12157
omu_compact,core_area_um2,52520
omu_compact,die_area_um2,54526.6
omu_compact,excepted_endpoints,308
omu_compact,exceptions,18
omu_compact,hold_slack_ns,0.010991
omu_compact,max_delays_ns,11.25
omu_compact,period_ns,1.25
omu_compact,point_latency_spread,0
omu_compact,power_mw,110.461
omu_compact,profiles_per_s,48828.1
omu_compact,setup_slack_ns,0.030492
omu_compact,synth_cells,63548
omu_compact,timed_endpoints,64042
omu_compact,wire_length_um,602710
omu_dense,bench_open_objects,17
omu_dense,bench_point_latency,22
omu_dense,bench_profile_cycles,16384
omu_dense,cell_area_um2,14380.6
omu_dense,core_area_um2,52520
omu_dense,die_area_um2,54526.6
omu_dense,excepted_endpoints,308
omu_dense,exceptions,18
omu_dense,hold_slack_ns,0.010415
omu_dense,max_delays_ns,11.25
omu_dense,period_ns,1.25
omu_dense,point_latency_spread,0
omu_dense,power_mw,113.76
omu_dense,profiles_per_s,48828.1
omu_dense,setup_slack_ns,0.042178
omu_dense,synth_cells,77495
omu_dense,timed_endpoints,74282
omu_dense,wire_length_um,741290
omu_eco,bench_point_latency,22
omu_eco,bench_profile_cycles,16384
omu_eco,cell_area_um2,11844.5
omu_eco,core_area_um2,69124.2
omu_eco,die_area_um2,71424.2
omu_eco,excepted_endpoints,308
omu_eco,exceptions,18
omu_eco,hold_slack_ns,0.007529
omu_eco,max_delays_ns,11.25
omu_eco,period_ns,1.25
omu_eco,point_latency_spread,0
omu_eco,power_mw,110.742
omu_eco,setup_slack_ns,0.026486
omu_eco,synth_cells,62889
omu_eco,timed_endpoints,64042
omu_eco,wire_length_um,607243
omu_fix,bench_point_latency,22
omu_fix,bench_profile_cycles,16384
omu_fix,cell_area_um2,11844.5
omu_fix,core_area_um2,69124.2
omu_fix,die_area_um2,71424.2
omu_fix,excepted_endpoints,308
omu_fix,exceptions,18
omu_fix,hold_slack_ns,0.007529
omu_fix,max_delays_ns,11.2987
omu_fix,period_ns,1.2987
omu_fix,point_latency_spread,0
omu_fix,power_mw,108.488
omu_fix,setup_slack_ns,0.060726
omu_fix,synth_cells,62889
omu_fix,timed_endpoints,64042
omu_fix,wire_length_um,607243
