name,figure,value
lro_port,bench_line_rate_pct,100
lro_port,bench_line_rate_slow_pct,100
lro_port,cell_area_um2,7893.93
lro_port,core_area_um2,14892.6
lro_port,die_area_um2,14925.3
lro_port,excepted_endpoints,45770
lro_port,exceptions,43
lro_port,hold_slack_ns,0.007528
lro_port,max_delays_ns,13.4404
lro_port,period_ns,0.8889
lro_port,power_mw,41.8267
lro_port,setup_slack_ns,0.003132
lro_port,synth_cells,42191
lro_port,timed_endpoints,89628
lro_port,wire_length_um,417650
lro_top,bench_line_rate_pct,100
lro_top,bench_line_rate_slow_pct,100
lro_top,cell_area_um2,19538
lro_top,core_area_um2,408473
lro_top,die_area_um2,408707
lro_top,excepted_endpoints,121406
lro_top,exceptions,22
lro_top,hold_slack_ns,-0.533674
lro_top,max_delays_ns,11.8889
lro_top,period_ns,0.8889
lro_top,power_mw,506.426
lro_top,setup_slack_ns,-1.58194
lro_top,synth_cells,84125
lro_top,timed_endpoints,240030
lro_top,wire_length_um,2.19201e+06
