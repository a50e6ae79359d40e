name,figure,value
hurley_sova,bench_lane_throughput_pct,93.84
hurley_sova,bench_verdict_latency_cycles,302
hurley_sova,cell_area_um2,12751.8
hurley_sova,core_area_um2,32237.7
hurley_sova,die_area_um2,34475.8
hurley_sova,excepted_endpoints,12
hurley_sova,exceptions,5
hurley_sova,hold_slack_ns,0.008328
hurley_sova,max_delays_ns,0.8928
hurley_sova,period_ns,0.8928
hurley_sova,power_mw,126.979
hurley_sova,setup_slack_ns,0.030844
hurley_sova,synth_cells,85864
hurley_sova,timed_endpoints,61072
hurley_sova,wire_length_um,514087
