name,figure,value
lro_port,bench_line_rate_pct,100
lro_port,bench_line_rate_slow_pct,100
lro_port,cell_area_um2,7873.35
lro_port,core_area_um2,14836.6
lro_port,die_area_um2,14859.9
lro_port,excepted_endpoints,45166
lro_port,exceptions,43
lro_port,hold_slack_ns,-0.128993
lro_port,max_delays_ns,13.4404
lro_port,period_ns,0.8889
lro_port,power_mw,42.4134
lro_port,setup_slack_ns,-0.055897
lro_port,synth_cells,41354
lro_port,timed_endpoints,88436
lro_port,wire_length_um,508132
