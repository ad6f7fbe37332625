name,figure,value
tonlesap_mmu,bench_hit_latency_cycles,6
tonlesap_mmu,bench_lookups_per_cycle,4
tonlesap_mmu,bench_lookups_per_cycle_random_banks,3.626
tonlesap_mmu,bench_sweep_cycles,790
tonlesap_mmu,bench_sweep_cycles_miss_load,709
tonlesap_mmu,bench_sweep_lookups_per_cycle,2.415
tonlesap_mmu,cell_area_um2,21569.8
tonlesap_mmu,core_area_um2,66624.8
tonlesap_mmu,die_area_um2,69013.6
tonlesap_mmu,excepted_endpoints,1286
tonlesap_mmu,exceptions,17
tonlesap_mmu,hold_slack_ns,-0.008332
tonlesap_mmu,max_delays_ns,11
tonlesap_mmu,multicycles,3
tonlesap_mmu,period_ns,1
tonlesap_mmu,power_mw,117.377
tonlesap_mmu,setup_slack_ns,-0.020937
tonlesap_mmu,synth_cells,141940
tonlesap_mmu,timed_endpoints,141558
tonlesap_mmu,wire_length_um,1.41829e+06
