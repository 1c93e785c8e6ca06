name,figure,value
uster_part,bench_arrival_mdesc_per_s,850.3
uster_part,bench_cycles,15981
uster_part,bench_dequeue_mdesc_per_s,850.3
uster_part,bench_workload_from_ns,1868
uster_part,bench_workload_to_ns,8924
uster_part,cell_area_um2,7418.76
uster_part,core_area_um2,16054.4
uster_part,die_area_um2,16336.9
uster_part,excepted_endpoints,0
uster_part,exceptions,2
uster_part,hold_slack_ns,0.011651
uster_part,period_ns,1.176
uster_part,power_mw,28.1782
uster_part,setup_slack_ns,0.00131
uster_part,synth_cells,42569
uster_part,timed_endpoints,32882
uster_part,wire_length_um,344685
uster_part_b,bench_arrival_mdesc_per_s,850.3
uster_part_b,bench_cycles,15981
uster_part_b,bench_dequeue_mdesc_per_s,850.3
uster_part_b,bench_workload_from_ns,1868
uster_part_b,bench_workload_to_ns,8924
uster_part_b,cell_area_um2,7476.62
uster_part_b,core_area_um2,16054.4
uster_part_b,die_area_um2,16336.9
uster_part_b,eco_cells_changed,546
uster_part_b,eco_changed_fraction,0.0109017
uster_part_b,excepted_endpoints,0
uster_part_b,exceptions,2
uster_part_b,hold_slack_ns,0.003554
uster_part_b,period_ns,1.176
uster_part_b,power_mw,28.2164
uster_part_b,setup_slack_ns,6.3e-05
uster_part_b,synth_cells,50084
uster_part_b,timed_endpoints,32882
uster_part_b,wire_length_um,345431
uster_top,bench_arrival_mdesc_per_s,850.3
uster_top,bench_cycles,15981
uster_top,bench_dequeue_mdesc_per_s,850.3
uster_top,bench_workload_from_ns,1868
uster_top,bench_workload_to_ns,8924
uster_top,cell_area_um2,7475.69
uster_top,core_area_um2,188554
uster_top,die_area_um2,189515
uster_top,excepted_endpoints,404
uster_top,exceptions,9
uster_top,hold_slack_ns,0.008592
uster_top,max_delays_ns,1.176
uster_top,period_ns,1.176
uster_top,power_mw,247.217
uster_top,setup_slack_ns,0.010048
uster_top,synth_cells,17318
uster_top,timed_endpoints,33912
uster_top,wire_length_um,1.10282e+06
