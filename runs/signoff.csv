name,figure,value
hawkhurst_sce,bench_cycles_per_sample,8
hawkhurst_sce,bench_latency_cycles,15
hawkhurst_sce,cell_area_um2,9822.78
hawkhurst_sce,core_area_um2,21135.2
hawkhurst_sce,die_area_um2,22418.2
hawkhurst_sce,excepted_endpoints,6804
hawkhurst_sce,exceptions,11
hawkhurst_sce,hold_slack_ns,0.003886
hawkhurst_sce,max_delays_ns,1.4145
hawkhurst_sce,period_ns,0.943
hawkhurst_sce,power_mw,52.1364
hawkhurst_sce,setup_slack_ns,0.04453
hawkhurst_sce,synth_cells,61340
hawkhurst_sce,timed_endpoints,39400
hawkhurst_sce,wire_length_um,339816
hawkhurst_sce-eco1,bench_cycles_per_sample,8
hawkhurst_sce-eco1,bench_latency_cycles,15
hawkhurst_sce-eco1,cell_area_um2,9934.78
hawkhurst_sce-eco1,core_area_um2,21135.2
hawkhurst_sce-eco1,die_area_um2,22418.2
hawkhurst_sce-eco1,excepted_endpoints,6798
hawkhurst_sce-eco1,exceptions,10
hawkhurst_sce-eco1,hold_slack_ns,0.001338
hawkhurst_sce-eco1,max_delays_ns,0.943
hawkhurst_sce-eco1,period_ns,0.943
hawkhurst_sce-eco1,power_mw,60.4859
hawkhurst_sce-eco1,setup_slack_ns,0.013114
hawkhurst_sce-eco1,synth_cells,61240
hawkhurst_sce-eco1,timed_endpoints,39301
hawkhurst_sce-eco1,wire_length_um,365474
hawkhurst_sce-eco2,bench_cycles_per_sample,8
hawkhurst_sce-eco2,bench_latency_cycles,15
hawkhurst_sce-eco2,cell_area_um2,9956.75
hawkhurst_sce-eco2,core_area_um2,21135.2
hawkhurst_sce-eco2,die_area_um2,22418.2
hawkhurst_sce-eco2,excepted_endpoints,6798
hawkhurst_sce-eco2,exceptions,10
hawkhurst_sce-eco2,hold_slack_ns,0.004701
hawkhurst_sce-eco2,max_delays_ns,0.943
hawkhurst_sce-eco2,period_ns,0.943
hawkhurst_sce-eco2,power_mw,53.9134
hawkhurst_sce-eco2,setup_slack_ns,0.014598
hawkhurst_sce-eco2,synth_cells,60894
hawkhurst_sce-eco2,timed_endpoints,39325
hawkhurst_sce-eco2,wire_length_um,366898
hawkhurst_sce_fast,bench_cycles_per_sample,8
hawkhurst_sce_fast,bench_latency_cycles,15
hawkhurst_sce_fast,cell_area_um2,10104.3
hawkhurst_sce_fast,core_area_um2,21135.2
hawkhurst_sce_fast,die_area_um2,22418.2
hawkhurst_sce_fast,excepted_endpoints,6804
hawkhurst_sce_fast,exceptions,11
hawkhurst_sce_fast,hold_slack_ns,0.004983
hawkhurst_sce_fast,max_delays_ns,1.2207
hawkhurst_sce_fast,period_ns,0.8138
hawkhurst_sce_fast,power_mw,59.9635
hawkhurst_sce_fast,setup_slack_ns,0.028753
hawkhurst_sce_fast,synth_cells,63743
hawkhurst_sce_fast,timed_endpoints,39400
hawkhurst_sce_fast,wire_length_um,347732
hawkhurst_sce_lanes3,bench_cycles_per_sample,8
hawkhurst_sce_lanes3,bench_latency_cycles,15
hawkhurst_sce_lanes3,cell_area_um2,12994
hawkhurst_sce_lanes3,core_area_um2,27765.9
hawkhurst_sce_lanes3,die_area_um2,29233.7
hawkhurst_sce_lanes3,excepted_endpoints,7596
hawkhurst_sce_lanes3,exceptions,11
hawkhurst_sce_lanes3,hold_slack_ns,0.005105
hawkhurst_sce_lanes3,max_delays_ns,1.4145
hawkhurst_sce_lanes3,period_ns,0.943
hawkhurst_sce_lanes3,power_mw,71.9119
hawkhurst_sce_lanes3,setup_slack_ns,0.035591
hawkhurst_sce_lanes3,synth_cells,80752
hawkhurst_sce_lanes3,timed_endpoints,51092
hawkhurst_sce_lanes3,wire_length_um,459955
