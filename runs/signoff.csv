name,figure,value
sweetgum_sched,bench_column_rate,0.937
sweetgum_sched,bench_idle_end_ns,43830.6
sweetgum_sched,bench_idle_start_ns,3831.6
sweetgum_sched,bench_latency_critical_cycles,6
sweetgum_sched,bench_latency_cycles,6
sweetgum_sched,bench_workload_end_ns,47843.8
sweetgum_sched,bench_workload_start_ns,7831.5
sweetgum_sched,cell_area_um2,632998
sweetgum_sched,core_area_um2,4.54525e+06
sweetgum_sched,die_area_um2,4.64369e+06
sweetgum_sched,excepted_endpoints,17699
sweetgum_sched,exceptions,22
sweetgum_sched,hold_slack_ns,0.047776
sweetgum_sched,max_delays_ns,13.333
sweetgum_sched,period_ns,13.333
sweetgum_sched,power_mw,96.0659
sweetgum_sched,setup_slack_ns,0.03671
sweetgum_sched,synth_cells,45838
sweetgum_sched,timed_endpoints,48290
sweetgum_sched,wire_length_um,4.05125e+06
