name,figure,value
xbar_port,bench_throughput_pct,99.32
xbar_port,cell_area_um2,3664.67
xbar_port,core_area_um2,6528.11
xbar_port,die_area_um2,6902.76
xbar_port,excepted_endpoints,6531
xbar_port,exceptions,33
xbar_port,hold_slack_ns,0.018551
xbar_port,max_delays_ns,0.7
xbar_port,period_ns,0.888
xbar_port,power_mw,11.0815
xbar_port,setup_slack_ns,0.047318
xbar_port,synth_cells,19573
xbar_port,timed_endpoints,22144
xbar_port,wire_length_um,125615
xbar_top,bench_throughput_pct,99.32
xbar_top,cell_area_um2,9075.7
xbar_top,core_area_um2,136054
xbar_top,die_area_um2,136618
xbar_top,excepted_endpoints,180
xbar_top,exceptions,24
xbar_top,hold_slack_ns,0.005233
xbar_top,max_delays_ns,0.7
xbar_top,period_ns,0.888
xbar_top,power_mw,272.306
xbar_top,setup_slack_ns,0.067527
xbar_top,synth_cells,27561
xbar_top,timed_endpoints,44096
xbar_top,wire_length_um,1.02387e+06
