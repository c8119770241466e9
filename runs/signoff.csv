name,figure,value
fleabane_tlb,bench_hit_latency_cycles,9
fleabane_tlb,bench_lookups_per_cycle,3
fleabane_tlb,bench_sweep_cycles,77
fleabane_tlb,cell_area_um2,9861.74
fleabane_tlb,core_area_um2,246411
fleabane_tlb,die_area_um2,260100
fleabane_tlb,excepted_endpoints,20
fleabane_tlb,exceptions,4
fleabane_tlb,hold_slack_ns,0.009406
fleabane_tlb,period_ns,0.9
fleabane_tlb,power_mw,497.185
fleabane_tlb,setup_slack_ns,0.005618
fleabane_tlb,synth_cells,35914
fleabane_tlb,timed_endpoints,44991
fleabane_tlb,wire_length_um,993765
fleabane_tlb_eco,bench_hit_latency_cycles,9
fleabane_tlb_eco,bench_lookups_per_cycle,3
fleabane_tlb_eco,bench_sweep_cycles,77
fleabane_tlb_eco,cell_area_um2,9413.18
fleabane_tlb_eco,core_area_um2,246411
fleabane_tlb_eco,die_area_um2,260100
fleabane_tlb_eco,excepted_endpoints,20
fleabane_tlb_eco,exceptions,4
fleabane_tlb_eco,hold_slack_ns,0.004757
fleabane_tlb_eco,period_ns,0.9
fleabane_tlb_eco,power_mw,494.762
fleabane_tlb_eco,setup_slack_ns,0.034272
fleabane_tlb_eco,synth_cells,36248
fleabane_tlb_eco,timed_endpoints,44989
fleabane_tlb_eco,wire_length_um,949732
tlb_bank,bench_hit_latency_cycles,9
tlb_bank,bench_lookups_per_cycle,3
tlb_bank,bench_sweep_cycles,77
tlb_bank,cell_area_um2,3154.69
tlb_bank,core_area_um2,24762.2
tlb_bank,die_area_um2,24873.2
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.008381
tlb_bank,period_ns,0.9
tlb_bank,power_mw,57.9848
tlb_bank,setup_slack_ns,0.017431
tlb_bank,synth_cells,15981
tlb_bank,timed_endpoints,14790
tlb_bank,wire_length_um,410434
