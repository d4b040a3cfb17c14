name,figure,value
serpa_sch,bench_column_interval,2
serpa_sch,bench_cycles,8958
serpa_sch,bench_idle_hit_latency,6
serpa_sch,bench_workload_end_ns,9588
serpa_sch,bench_workload_start_ns,2264
serpa_sch,cell_area_um2,16789.4
serpa_sch,core_area_um2,33082.6
serpa_sch,die_area_um2,35224.6
serpa_sch,excepted_endpoints,445
serpa_sch,exceptions,20
serpa_sch,hold_slack_ns,0.004898
serpa_sch,max_delays_ns,17.25
serpa_sch,period_ns,1.25
serpa_sch,power_mw,45.0147
serpa_sch,setup_slack_ns,0.005203
serpa_sch,synth_cells,111599
serpa_sch,timed_endpoints,70160
serpa_sch,wire_length_um,1.07506e+06
serpa_sch-eco,bench_column_interval,2
serpa_sch-eco,bench_cycles,8958
serpa_sch-eco,bench_idle_hit_latency,6
serpa_sch-eco,bench_workload_end_ns,9588
serpa_sch-eco,bench_workload_start_ns,2264
serpa_sch-eco,cell_area_um2,16789.4
serpa_sch-eco,core_area_um2,33082.6
serpa_sch-eco,die_area_um2,35224.6
serpa_sch-eco,eco_changed_cells,42
serpa_sch-eco,excepted_endpoints,445
serpa_sch-eco,exceptions,20
serpa_sch-eco,hold_slack_ns,0.004529
serpa_sch-eco,max_delays_ns,17.25
serpa_sch-eco,period_ns,1.25
serpa_sch-eco,power_mw,45.0149
serpa_sch-eco,setup_slack_ns,0.005225
serpa_sch-eco,synth_cells,115772
serpa_sch-eco,timed_endpoints,70160
serpa_sch-eco,wire_length_um,1.07509e+06
