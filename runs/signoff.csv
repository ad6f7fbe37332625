name,figure,value
tonlesap_mmu,bench_hit_latency_cycles,6
tonlesap_mmu,bench_lookups_per_cycle,4
tonlesap_mmu,bench_lookups_per_cycle_random_banks,3.615
tonlesap_mmu,bench_sweep_cycles,790
tonlesap_mmu,bench_sweep_cycles_miss_load,707
tonlesap_mmu,bench_sweep_lookups_per_cycle,2.41
tonlesap_mmu,cell_area_um2,19660.5
tonlesap_mmu,core_area_um2,65838.6
tonlesap_mmu,die_area_um2,68213.4
tonlesap_mmu,synth_cells,137316
tonlesap_mmu,wire_length_um,0
