source flow/settings.tcl
source flow/closure.tcl
source eco/place_in_fill.tcl
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wire_model

set db [ord::get_db]
set block [ord::get_db_block]
set stem [file rootname $::env(OUT_DB)]
set report_file $stem.rpt
set report [open $report_file w]

# NETLIST CHANGE
# The router follows every change from here on, so that only the changed
# nets are routed again.
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental
source eco/two_slot.tcl

# PLACEMENT
lassign [place_in_fill $block $new_cells {FILLER*} FILLERxp5_ASAP7_75t_R 12] placed fill_pieces
set distances [lmap item $placed {lindex $item 1}]
puts $report "placed [llength $placed] farthest_um [format %.2f [tcl::mathfunc::max {*}$distances]]"
puts $report "fill_pieces_added $fill_pieces"
connect_supplies
check_placement -verbose

# ROUTING
# Wires of the changed nets are removed, so that the router draws them anew.
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets_rerouted $rerouted"
global_route -end_incremental -congestion_report_file $stem.congestion.rpt
close $report

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scene_timing $report_file
write_db $stem.odb
write_verilog -remove_cells $physical_cells $stem.v

report_checks -path_delay max -scenes func_slow -group_path_count 5 > ${stem}_setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_slow} -group_path_count 5 > ${stem}_hold_paths.rpt
report_checks -path_delay max -scenes func_slow -through [get_nets eco_*] -group_path_count 5 > ${stem}_eco_paths.rpt
