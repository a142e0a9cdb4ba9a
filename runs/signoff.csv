name,figure,value
xbar_port,bench_throughput_pct,99.32
xbar_port,cell_area_um2,3659.67
xbar_port,core_area_um2,6528.11
xbar_port,die_area_um2,6902.76
xbar_port,excepted_endpoints,6531
xbar_port,exceptions,33
xbar_port,hold_slack_ns,0.018612
xbar_port,max_delays_ns,0.7
xbar_port,period_ns,0.888
xbar_port,power_mw,11.3713
xbar_port,setup_slack_ns,0.058837
xbar_port,synth_cells,19561
xbar_port,timed_endpoints,22112
xbar_port,wire_length_um,122668
xbar_top,bench_throughput_pct,99.32
xbar_top,cell_area_um2,8884.56
xbar_top,core_area_um2,136054
xbar_top,die_area_um2,136618
xbar_top,excepted_endpoints,180
xbar_top,exceptions,24
xbar_top,hold_slack_ns,0.008354
xbar_top,max_delays_ns,0.7
xbar_top,period_ns,0.888
xbar_top,power_mw,388.4
xbar_top,setup_slack_ns,0.03719
xbar_top,synth_cells,27672
xbar_top,timed_endpoints,43982
xbar_top,wire_length_um,1.06438e+06
