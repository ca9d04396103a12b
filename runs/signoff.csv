name,figure,value
unakite_lsc,bench_independent_lines_per_kcycle,998
unakite_lsc,bench_lone_paired_lines_per_kcycle,500
unakite_lsc,bench_merged_lines_per_kcycle,1000
unakite_lsc,bench_uncontended_read_latency_cycles,7
unakite_lsc,cell_area_um2,16091.2
unakite_lsc,core_area_um2,36717.3
unakite_lsc,die_area_um2,37567.4
unakite_lsc,excepted_endpoints,8
unakite_lsc,exceptions,7
unakite_lsc,hold_slack_ns,0.007777
unakite_lsc,max_delays_ns,3.75
unakite_lsc,period_ns,1.25
unakite_lsc,power_mw,84.0127
unakite_lsc,setup_slack_ns,0.043656
unakite_lsc,synth_cells,84762
unakite_lsc,timed_endpoints,80092
unakite_lsc,wire_length_um,1.13009e+06
