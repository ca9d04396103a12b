source flow/settings.tcl
source flow/closure.tcl
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints

# TIMING ON EXTRACTED WIRES
set stem [file rootname $::env(IN_DB)]
read_spef $stem.spef
set report_file $::env(REPORT)
file delete $report_file
report_scene_timing $report_file
report_checks -path_delay max -scenes func_slow -group_path_count 5 > ${stem}_setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_slow} -group_path_count 5 > ${stem}_hold_paths.rpt
report_checks -path_delay max -scenes func_slow -through [get_nets eco_*] -group_path_count 5 > ${stem}_eco_paths.rpt
