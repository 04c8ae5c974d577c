name,figure,value
cjt_reconstructor,bench_lanes,12
cjt_reconstructor,bench_report_cycles,7296
cjt_reconstructor,cell_area_um2,8198.39
cjt_reconstructor,core_area_um2,22833.8
cjt_reconstructor,die_area_um2,24176.5
cjt_reconstructor,excepted_endpoints,160
cjt_reconstructor,exceptions,15
cjt_reconstructor,hold_slack_ns,0.005026
cjt_reconstructor,max_delays_ns,11
cjt_reconstructor,period_ns,1
cjt_reconstructor,power_mw,38.2494
cjt_reconstructor,report_cycle_margin,904
cjt_reconstructor,setup_slack_ns,0.044659
cjt_reconstructor,synth_cells,55014
cjt_reconstructor,timed_endpoints,25462
cjt_reconstructor,wire_length_um,253148
cjt_reconstructor16,bench_lanes,16
cjt_reconstructor16,bench_report_cycles,5014
cjt_reconstructor16,cell_area_um2,9561.4
cjt_reconstructor16,core_area_um2,25719.5
cjt_reconstructor16,die_area_um2,27143.5
cjt_reconstructor16,excepted_endpoints,160
cjt_reconstructor16,exceptions,15
cjt_reconstructor16,hold_slack_ns,0.003319
cjt_reconstructor16,max_delays_ns,11
cjt_reconstructor16,period_ns,1
cjt_reconstructor16,power_mw,41.1213
cjt_reconstructor16,report_cycle_margin,1386
cjt_reconstructor16,setup_slack_ns,0.066856
cjt_reconstructor16,synth_cells,64725
cjt_reconstructor16,timed_endpoints,28436
cjt_reconstructor16,wire_length_um,295045
cjt_reconstructor_eco1,bench_lanes,12
cjt_reconstructor_eco1,bench_report_cycles,7296
cjt_reconstructor_eco1,cell_area_um2,8202.62
cjt_reconstructor_eco1,core_area_um2,22833.8
cjt_reconstructor_eco1,die_area_um2,24176.5
cjt_reconstructor_eco1,excepted_endpoints,160
cjt_reconstructor_eco1,exceptions,15
cjt_reconstructor_eco1,hold_slack_ns,0.005026
cjt_reconstructor_eco1,max_delays_ns,11
cjt_reconstructor_eco1,period_ns,1
cjt_reconstructor_eco1,power_mw,38.2495
cjt_reconstructor_eco1,report_cycle_margin,904
cjt_reconstructor_eco1,setup_slack_ns,0.044653
cjt_reconstructor_eco1,synth_cells,54923
cjt_reconstructor_eco1,timed_endpoints,25462
cjt_reconstructor_eco1,wire_length_um,253379
cjt_reconstructor_rel12,bench_lanes,12
cjt_reconstructor_rel12,bench_report_cycles,7296
cjt_reconstructor_rel12,cell_area_um2,7523.29
cjt_reconstructor_rel12,core_area_um2,16493.3
cjt_reconstructor_rel12,die_area_um2,17637.3
cjt_reconstructor_rel12,excepted_endpoints,160
cjt_reconstructor_rel12,exceptions,15
cjt_reconstructor_rel12,hold_slack_ns,0.009996
cjt_reconstructor_rel12,max_delays_ns,11
cjt_reconstructor_rel12,period_ns,1
cjt_reconstructor_rel12,power_mw,37.0223
cjt_reconstructor_rel12,report_cycle_margin,904
cjt_reconstructor_rel12,setup_slack_ns,0.040225
cjt_reconstructor_rel12,synth_cells,55397
cjt_reconstructor_rel12,timed_endpoints,25424
cjt_reconstructor_rel12,wire_length_um,257511
cjt_reconstructor_rel13,bench_lanes,12
cjt_reconstructor_rel13,bench_report_cycles,7296
cjt_reconstructor_rel13,cell_area_um2,7645.81
cjt_reconstructor_rel13,core_area_um2,16493.3
cjt_reconstructor_rel13,die_area_um2,17637.3
cjt_reconstructor_rel13,excepted_endpoints,160
cjt_reconstructor_rel13,exceptions,15
cjt_reconstructor_rel13,hold_slack_ns,0.010164
cjt_reconstructor_rel13,max_delays_ns,11.833
cjt_reconstructor_rel13,period_ns,0.833
cjt_reconstructor_rel13,power_mw,41.9937
cjt_reconstructor_rel13,report_cycle_margin,904
cjt_reconstructor_rel13,setup_slack_ns,0.013202
cjt_reconstructor_rel13,synth_cells,56129
cjt_reconstructor_rel13,timed_endpoints,25660
cjt_reconstructor_rel13,wire_length_um,261819
