name,figure,value
psc_tile,bench_cycles,3370
psc_tile,bench_distinct_vectors_per_kcycle,2000
psc_tile,bench_drain_to_read_edges,7
psc_tile,bench_merge_vectors_per_kcycle,8000
psc_tile,bench_same_bank_read_edges,13
psc_tile,cell_area_um2,3407.04
psc_tile,core_area_um2,5058.44
psc_tile,die_area_um2,5058.44
psc_tile,excepted_endpoints,12
psc_tile,exceptions,3
psc_tile,hold_slack_ns,0.005172
psc_tile,period_ns,0.6734
psc_tile,power_mw,10.2226
psc_tile,setup_slack_ns,0.019641
psc_tile,synth_cells,14312
psc_tile,timed_endpoints,31432
psc_tile,wire_length_um,84288.4
psc_tile_eco,bench_cycles,3370
psc_tile_eco,bench_distinct_vectors_per_kcycle,2000
psc_tile_eco,bench_drain_to_read_edges,7
psc_tile_eco,bench_merge_vectors_per_kcycle,8000
psc_tile_eco,bench_same_bank_read_edges,13
psc_tile_eco,cell_area_um2,3407.04
psc_tile_eco,core_area_um2,5058.44
psc_tile_eco,die_area_um2,5058.44
psc_tile_eco,excepted_endpoints,12
psc_tile_eco,exceptions,3
psc_tile_eco,hold_slack_ns,0.005172
psc_tile_eco,period_ns,0.6734
psc_tile_eco,power_mw,10.2233
psc_tile_eco,setup_slack_ns,0.01964
psc_tile_eco,synth_cells,14312
psc_tile_eco,timed_endpoints,31432
psc_tile_eco,wire_length_um,84350.4
psc_top,bench_cycles,3370
psc_top,bench_distinct_vectors_per_kcycle,2000
psc_top,bench_drain_to_read_edges,7
psc_top,bench_merge_vectors_per_kcycle,8000
psc_top,bench_same_bank_read_edges,13
psc_top,cell_area_um2,5412.15
psc_top,core_area_um2,158241
psc_top,die_area_um2,158789
psc_top,excepted_endpoints,200
psc_top,exceptions,6
psc_top,hold_slack_ns,0.004567
psc_top,period_ns,0.6734
psc_top,power_mw,501.054
psc_top,setup_slack_ns,0.003875
psc_top,synth_cells,12659
psc_top,timed_endpoints,38026
psc_top,wire_length_um,1.07384e+06
psc_top_change-stall_clear_id,bench_cycles,3370
psc_top_change-stall_clear_id,bench_distinct_vectors_per_kcycle,2000
psc_top_change-stall_clear_id,bench_drain_to_read_edges,7
psc_top_change-stall_clear_id,bench_merge_vectors_per_kcycle,8000
psc_top_change-stall_clear_id,bench_same_bank_read_edges,13
psc_top_change-stall_clear_id,cell_area_um2,5323.06
psc_top_change-stall_clear_id,core_area_um2,158241
psc_top_change-stall_clear_id,die_area_um2,158789
psc_top_change-stall_clear_id,excepted_endpoints,200
psc_top_change-stall_clear_id,exceptions,6
psc_top_change-stall_clear_id,hold_slack_ns,0.007047
psc_top_change-stall_clear_id,period_ns,0.6734
psc_top_change-stall_clear_id,power_mw,500.437
psc_top_change-stall_clear_id,setup_slack_ns,0.002827
psc_top_change-stall_clear_id,synth_cells,12788
psc_top_change-stall_clear_id,timed_endpoints,38022
psc_top_change-stall_clear_id,wire_length_um,1.07038e+06
psc_top_eco,bench_cycles,3370
psc_top_eco,bench_distinct_vectors_per_kcycle,2000
psc_top_eco,bench_drain_to_read_edges,7
psc_top_eco,bench_merge_vectors_per_kcycle,8000
psc_top_eco,bench_same_bank_read_edges,13
psc_top_eco,cell_area_um2,5323.06
psc_top_eco,core_area_um2,158241
psc_top_eco,die_area_um2,158789
psc_top_eco,excepted_endpoints,200
psc_top_eco,exceptions,6
psc_top_eco,hold_slack_ns,0.006971
psc_top_eco,period_ns,0.6734
psc_top_eco,power_mw,500.437
psc_top_eco,setup_slack_ns,0.002834
psc_top_eco,synth_cells,12725
psc_top_eco,timed_endpoints,38018
psc_top_eco,wire_length_um,1.07004e+06
