name,figure,value
hurley_sova,bench_lane_throughput_pct,93.84
hurley_sova,bench_verdict_latency_cycles,302
hurley_sova,cell_area_um2,12924.1
hurley_sova,core_area_um2,32237.7
hurley_sova,die_area_um2,34475.8
hurley_sova,excepted_endpoints,12
hurley_sova,exceptions,5
hurley_sova,hold_slack_ns,0.008928
hurley_sova,max_delays_ns,0.8928
hurley_sova,period_ns,0.8928
hurley_sova,power_mw,126.976
hurley_sova,setup_slack_ns,0.018281
hurley_sova,synth_cells,86910
hurley_sova,timed_endpoints,76987
hurley_sova,wire_length_um,542984
hurley_sova-eco,bench_lane_throughput_pct,93.84
hurley_sova-eco,bench_verdict_latency_cycles,302
hurley_sova-eco,cell_area_um2,12760.4
hurley_sova-eco,core_area_um2,32237.7
hurley_sova-eco,die_area_um2,34475.8
hurley_sova-eco,excepted_endpoints,12
hurley_sova-eco,exceptions,5
hurley_sova-eco,hold_slack_ns,0.010201
hurley_sova-eco,max_delays_ns,0.8928
hurley_sova-eco,period_ns,0.8928
hurley_sova-eco,power_mw,126.792
hurley_sova-eco,setup_slack_ns,0.020607
hurley_sova-eco,synth_cells,86178
hurley_sova-eco,timed_endpoints,76682
hurley_sova-eco,wire_length_um,541633
hurley_sova_x4,bench_lane_throughput_pct,94.7
hurley_sova_x4,bench_verdict_latency_cycles,302
hurley_sova_x4,cell_area_um2,3223.35
hurley_sova_x4,core_area_um2,40453.8
hurley_sova_x4,die_area_um2,42956.2
hurley_sova_x4,excepted_endpoints,12
hurley_sova_x4,exceptions,5
hurley_sova_x4,hold_slack_ns,0.011488
hurley_sova_x4,max_delays_ns,0.8928
hurley_sova_x4,period_ns,0.8928
hurley_sova_x4,power_mw,153.273
hurley_sova_x4,setup_slack_ns,0.016058
hurley_sova_x4,synth_cells,16530
hurley_sova_x4,timed_endpoints,25115
hurley_sova_x4,wire_length_um,258531
sova_lane,bench_lane_throughput_pct,94.7
sova_lane,bench_verdict_latency_cycles,302
sova_lane,cell_area_um2,3483.29
sova_lane,core_area_um2,6617.86
sova_lane,die_area_um2,6698.81
sova_lane,excepted_endpoints,0
sova_lane,exceptions,1
sova_lane,hold_slack_ns,0.009652
sova_lane,period_ns,0.8928
sova_lane,power_mw,25.3182
sova_lane,setup_slack_ns,0.014774
sova_lane,synth_cells,24396
sova_lane,timed_endpoints,18834
sova_lane,wire_length_um,106804
