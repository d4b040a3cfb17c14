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
serpa_sch,power_mw,45.0135
serpa_sch,setup_slack_ns,-0.038381
serpa_sch,synth_cells,111599
serpa_sch,timed_endpoints,70160
serpa_sch,wire_length_um,1.07506e+06
