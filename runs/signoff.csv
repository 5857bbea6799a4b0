name,figure,value
rsync_port,bench_latency_100g_ns,24.4
rsync_port,bench_latency_50g_ns,48.7
rsync_port,bench_line_rate_pct,98.9
rsync_port,cell_area_um2,3175.8
rsync_port,core_area_um2,4995.4
rsync_port,die_area_um2,5329.49
rsync_port,excepted_endpoints,1266
rsync_port,exceptions,17
rsync_port,hold_slack_ns,0.004472
rsync_port,max_delays_ns,0.833
rsync_port,period_ns,0.833333
rsync_port,power_mw,5.69661
rsync_port,setup_slack_ns,0.012081
rsync_port,synth_cells,17863
rsync_port,timed_endpoints,24134
rsync_port,wire_length_um,101774
