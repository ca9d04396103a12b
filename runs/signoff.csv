name,figure,value
unakite_lsc,bench_independent_lines_per_kcycle,998
unakite_lsc,bench_lone_paired_lines_per_kcycle,500
unakite_lsc,bench_merged_lines_per_kcycle,1000
unakite_lsc,bench_uncontended_read_latency_cycles,7
unakite_lsc,cell_area_um2,16006.3
unakite_lsc,core_area_um2,36717.3
unakite_lsc,die_area_um2,37567.4
unakite_lsc,excepted_endpoints,10
unakite_lsc,exceptions,7
unakite_lsc,hold_slack_ns,0.012154
unakite_lsc,max_delays_ns,3.75
unakite_lsc,period_ns,1.25
unakite_lsc,power_mw,83.5913
unakite_lsc,setup_slack_ns,0.123533
unakite_lsc,synth_cells,84295
unakite_lsc,timed_endpoints,80094
unakite_lsc,wire_length_um,1.13373e+06
unakite_lsc-eco,bench_independent_lines_per_kcycle,998
unakite_lsc-eco,bench_lone_paired_lines_per_kcycle,500
unakite_lsc-eco,bench_merged_lines_per_kcycle,1000
unakite_lsc-eco,bench_uncontended_read_latency_cycles,7
unakite_lsc-eco,cell_area_um2,16026.9
unakite_lsc-eco,core_area_um2,36717.3
unakite_lsc-eco,die_area_um2,37567.4
unakite_lsc-eco,eco_cells_added_or_moved,154
unakite_lsc-eco,excepted_endpoints,10
unakite_lsc-eco,exceptions,7
unakite_lsc-eco,hold_slack_ns,0.012154
unakite_lsc-eco,max_delays_ns,3.75
unakite_lsc-eco,period_ns,1.25
unakite_lsc-eco,power_mw,83.6183
unakite_lsc-eco,setup_slack_ns,0.051063
unakite_lsc-eco,synth_cells,84326
unakite_lsc-eco,timed_endpoints,80098
unakite_lsc-eco,wire_length_um,1.1373e+06
