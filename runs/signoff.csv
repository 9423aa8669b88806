name,figure,value
psc_tile,bench_cycles,3370
psc_tile,bench_distinct_vectors_per_kcycle,2000
psc_tile,bench_drain_to_read_edges,7
psc_tile,bench_merge_vectors_per_kcycle,8000
psc_tile,bench_same_bank_read_edges,13
psc_tile,cell_area_um2,3403.03
psc_tile,core_area_um2,5058.44
psc_tile,die_area_um2,5058.44
psc_tile,excepted_endpoints,12
psc_tile,exceptions,3
psc_tile,hold_slack_ns,0.006843
psc_tile,period_ns,0.6734
psc_tile,power_mw,10.3655
psc_tile,setup_slack_ns,0.018856
psc_tile,synth_cells,14312
psc_tile,timed_endpoints,31432
psc_tile,wire_length_um,85378.7
