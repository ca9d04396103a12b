source flow/settings.tcl
source flow/closure.tcl
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wire_model

set block [ord::get_db_block]
set report_file $report_dir/8_repair.rpt
file delete $report_file

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# LOAD AND SLEW ON THE EXTRACTED WIRES
# Repair on global routes judges a net by its route's estimate, and one hold
# buffer 86 um from the macro pin that it drives came out at 26.5 fF on the
# routed wires, against 23.04 for its cell. The routed layout is extracted
# and repaired once more, and only the nets of cells that the repair adds,
# resizes or moves are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set places_before [cell_places $block]
set report [open $report_file a]
puts $report "limit_violations_before [limit_violations]"
close $report
tee -append -file $report_file {report_check_types -max_slew -max_capacitance -violators}

foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# CLOCK TREE TRIM ON THE EXTRACTED WIRES
# The trim after the tree reads global routes, and on the routed wires whole
# branches can come out up to 17 ps from their clock's mean again. The tree
# is trimmed once more on the extracted wires, by buffer size alone, and the
# nets of the resized buffers are routed again with those of the repair
# below. Sizing the clock gates as well moved the means of whole gated trees
# at once and widened the tree, so the gates keep their size.
source flow/clock_trim.tcl
lassign [clock_tree_walk [mean_register_arrivals]] tree_order sink_mean
set report [open $report_file a]
set trimmed 0
foreach inst $tree_order {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    continue
  }
  set sinks [tree_sinks $inst $sink_mean]
  if {[llength $sinks] == 0} {
    continue
  }
  set before [sinks_gap $sinks]
  if {abs($before) <= $trim_window} {
    continue
  }
  set gap [best_size $inst $sinks $trim_cells $trim_slew]
  incr trimmed
  puts $report [format "routed_tree_trim %s %s to %s sinks %d gap_ps %.1f to %.1f" [$inst getName] \
    $master [[$inst getMaster] getName] [llength $sinks] $before $gap]
}
puts $report "routed_tree_trim_count $trimmed"
close $report

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_mode_constraints
detailed_placement
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set touched_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/8_repair_congestion.rpt
detailed_route -output_drc $report_dir/8_repair_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
write_stage_output

# REPORTS
# The limits are read again on the new wires; a violation left stops the
# flow here.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set violations [limit_violations]
set drc_file [open $report_dir/8_repair_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set report [open $report_file a]
puts $report "cells_changed $changed_cells"
puts $report "nets_rerouted [llength [lsort -unique $touched_nets]]"
puts $report "router_drc_violations $drc_count"
puts $report "limit_violations_after $violations"
close $report
report_scene_timing $report_file
if {$violations > 0} {
  tee -append -file $report_file {report_check_types -max_slew -max_capacitance -violators}
  error "$violations slew or load violations are left on the routed wires"
}
