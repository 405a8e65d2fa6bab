name,figure,value
bank,bench_cycles,44594
bank,bench_extraction_cycles,6608
bank,bench_grid_interval_cycles,9588
bank,bench_idle_end_ns,11042
bank,bench_idle_start_ns,10500
bank,bench_prediction_latency_cycles,18462
bank,bench_prediction_stream_cycles,2408
bank,bench_transform_cycles,7468
bank,bench_workload_end_ns,29953
bank,bench_workload_start_ns,601
bank,cell_area_um2,7005.35
bank,core_area_um2,16225.6
bank,die_area_um2,16813
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.00495
bank,period_ns,0.678168
bank,power_mw,72.629
bank,setup_slack_ns,0.028166
bank,synth_cells,42405
bank,timed_endpoints,38080
bank,wire_length_um,308809
gyrfalcon,bench_cycles,44594
gyrfalcon,bench_extraction_cycles,6608
gyrfalcon,bench_grid_interval_cycles,9588
gyrfalcon,bench_idle_end_ns,11042
gyrfalcon,bench_idle_start_ns,10500
gyrfalcon,bench_prediction_latency_cycles,18462
gyrfalcon,bench_prediction_stream_cycles,2408
gyrfalcon,bench_transform_cycles,7468
gyrfalcon,bench_workload_end_ns,29953
gyrfalcon,bench_workload_start_ns,601
gyrfalcon,cell_area_um2,8861.34
gyrfalcon,core_area_um2,168386
gyrfalcon,die_area_um2,170164
gyrfalcon,excepted_endpoints,352
gyrfalcon,exceptions,14
gyrfalcon,hold_slack_ns,0.00876
gyrfalcon,max_delays_ns,9.67817
gyrfalcon,period_ns,0.678168
gyrfalcon,power_mw,593.045
gyrfalcon,setup_slack_ns,0.021302
gyrfalcon,synth_cells,46495
gyrfalcon,timed_endpoints,51724
gyrfalcon,wire_length_um,571136
