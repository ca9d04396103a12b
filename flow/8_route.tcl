source flow/settings.tcl
source flow/closure.tcl
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wire_model

set report_file $report_dir/8_route.rpt
file delete $report_file

# GLOBAL ROUTE
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
tee -append -file $report_file \
  [list global_route -congestion_report_file $report_dir/8_route_congestion.rpt -verbose]

# REPAIR ON GLOBAL ROUTES
# Only the cells that repair adds or resizes move in legalisation, and only
# their nets are routed again. Both modes hold scan_en and test_mode
# constant, which would keep their buffer trees out of the repair of slew
# and load, so they are released for it and the constraints read again.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_mode_constraints
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_route_congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF holds no antenna rules, so both checks are
# expected to find nothing. The repair runs all the same, in case the rules
# change, and uses metal bridges because the kit has no diode cell.
set antennas_global [check_antennas -report_file $report_dir/8_route_antennas_global.rpt]
repair_antennas -jumper_only

# DETAILED ROUTE
detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1
set antennas_detailed [check_antennas -report_file $report_dir/8_route_antennas.rpt]
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage_output

# REPORTS
set drc_file [open $report_dir/8_route_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set report [open $report_file a]
puts $report "router_drc_violations $drc_count"
puts $report "antenna_violations_global_route $antennas_global"
puts $report "antenna_violations_detailed_route $antennas_detailed"
close $report

set stem [file rootname $::env(OUT_DB)]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
report_clock_summary $report_file
report_scene_timing $report_file
tee -append -file $report_file {report_design_area}
report_checks -path_delay max -scenes func_slow -group_path_count 5 > $report_dir/8_route_setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_slow} -group_path_count 5 > $report_dir/8_route_hold_paths.rpt
