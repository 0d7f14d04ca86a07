name,figure,value
mgu,bench_box_region_cycles,1276
mgu,bench_kaiser_region_cycles,3276
mgu,bench_latency,34
mgu,cell_area_um2,11315.1
mgu,core_area_um2,24094.1
mgu,die_area_um2,24788.4
mgu,excepted_endpoints,712
mgu,exceptions,11
mgu,hold_slack_ns,0.006081
mgu,max_delays_ns,0.943
mgu,period_ns,0.943
mgu,power_mw,69.7867
mgu,setup_slack_ns,0.009886
mgu,synth_cells,85874
mgu,timed_endpoints,33388
mgu,wire_length_um,392226
mgu_n1,bench_box_region_cycles,1276
mgu_n1,bench_kaiser_region_cycles,3276
mgu_n1,bench_latency,34
mgu_n1,cell_area_um2,11315.1
mgu_n1,core_area_um2,24094.1
mgu_n1,die_area_um2,24788.4
mgu_n1,excepted_endpoints,716
mgu_n1,exceptions,11
mgu_n1,hold_slack_ns,0.005125
mgu_n1,max_delays_ns,0.943
mgu_n1,period_ns,0.943
mgu_n1,power_mw,69.7881
mgu_n1,setup_slack_ns,0.009887
mgu_n1,synth_cells,85839
mgu_n1,timed_endpoints,33392
mgu_n1,wire_length_um,392269
