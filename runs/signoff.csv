name,figure,value
dfc_cluster,bench_cycles,5761
dfc_cluster,bench_idle_end_ns,2627.3
dfc_cluster,bench_idle_start_ns,1684.31
dfc_cluster,bench_macs_per_cycle,128
dfc_cluster,bench_port_words_per_cycle,1
dfc_cluster,bench_workload_end_ns,2367.04
dfc_cluster,bench_workload_start_ns,1401.4
dfc_cluster,cell_area_um2,8883.03
dfc_cluster,core_area_um2,96919
dfc_cluster,die_area_um2,98337.2
dfc_cluster,excepted_endpoints,396
dfc_cluster,exceptions,21
dfc_cluster,hold_slack_ns,0.003426
dfc_cluster,max_delays_ns,5.943
dfc_cluster,period_ns,0.943
dfc_cluster,power_mw,80.221
dfc_cluster,setup_slack_ns,0.000403
dfc_cluster,synth_cells,29267
dfc_cluster,timed_endpoints,63594
dfc_cluster,wire_length_um,498245
dfc_tile,bench_cycles,5761
dfc_tile,bench_idle_end_ns,2627.3
dfc_tile,bench_idle_start_ns,1684.31
dfc_tile,bench_macs_per_cycle,128
dfc_tile,bench_port_words_per_cycle,1
dfc_tile,bench_workload_end_ns,2367.04
dfc_tile,bench_workload_start_ns,1401.4
dfc_tile,cell_area_um2,4605.95
dfc_tile,core_area_um2,8181.2
dfc_tile,die_area_um2,8576.61
dfc_tile,excepted_endpoints,0
dfc_tile,exceptions,4
dfc_tile,hold_slack_ns,0.008493
dfc_tile,period_ns,0.943
dfc_tile,power_mw,7.76453
dfc_tile,setup_slack_ns,0.016769
dfc_tile,synth_cells,26176
dfc_tile,timed_endpoints,20990
dfc_tile,wire_length_um,134344
