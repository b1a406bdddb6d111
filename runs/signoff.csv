name,figure,value
hawkhurst_sce,bench_cycles_per_sample,8
hawkhurst_sce,bench_latency_cycles,15
hawkhurst_sce,cell_area_um2,9195.99
hawkhurst_sce,core_area_um2,21135.2
hawkhurst_sce,die_area_um2,22418.2
hawkhurst_sce,excepted_endpoints,6556
hawkhurst_sce,exceptions,10
hawkhurst_sce,hold_slack_ns,0.004233
hawkhurst_sce,max_delays_ns,0.943
hawkhurst_sce,period_ns,0.943
hawkhurst_sce,power_mw,56.6849
hawkhurst_sce,setup_slack_ns,0.047763
hawkhurst_sce,synth_cells,56281
hawkhurst_sce,timed_endpoints,38176
hawkhurst_sce,wire_length_um,319022
