name,figure,value
xbar_port,bench_throughput_pct,99.32
xbar_port,cell_area_um2,3734.9
xbar_port,core_area_um2,5881.67
xbar_port,die_area_um2,6237.66
xbar_port,excepted_endpoints,2458
xbar_port,exceptions,23
xbar_port,hold_slack_ns,0.017731
xbar_port,max_delays_ns,0.7
xbar_port,period_ns,0.888
xbar_port,power_mw,11.0605
xbar_port,setup_slack_ns,0.031573
xbar_port,synth_cells,19561
xbar_port,timed_endpoints,22112
xbar_port,wire_length_um,120423
