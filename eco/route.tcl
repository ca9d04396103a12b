source flow/settings.tcl
source flow/closure.tcl
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set stem [file rootname $::env(OUT_DB)]

# Setup slack that the flavour swaps aim for on the extracted wires
set eco_setup_margin 15

# The clock tree stays as the base built it.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc worst_setup_path {} {
  return [lindex [find_timing_paths -path_delay max -scenes func_slow -sort_by_slack -group_path_count 1] 0]
}
set report_file $stem.rpt
file delete $report_file

# DETAILED ROUTE
# The router keeps the wires that it finds and draws the nets that the
# change left without any.
detailed_route -output_drc $stem.drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

# LAST SETUP MISSES
# On the extracted wires, the cells of the worst path take the SLVT flavour
# until every path meets the margin. The flavours share footprint and pins,
# so nothing moves and no wire changes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set path_end [worst_setup_path]
  if {$path_end eq "" || [$path_end slack] * 1e12 >= $eco_setup_margin} {
    break
  }
  set changed 0
  foreach pin [[$path_end path] pins] {
    set cell [$pin instance]
    if {$cell eq "" || $cell eq "NULL" || [$cell liberty_cell] eq "NULL"} {
      continue
    }
    set master [get_name [$cell liberty_cell]]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> function flavour]} {
      continue
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL)} $function] || [drives_clock [sta::sta_to_db_inst $cell]]} {
      continue
    }
    set faster [get_lib_cells -quiet */${function}_ASAP7_75t_SL]
    if {[llength $faster] == 0} {
      continue
    }
    replace_cell $cell [lindex $faster 0]
    lappend swapped "[get_full_name $cell] $master ${function}_ASAP7_75t_SL"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set worst [worst_setup_path]
write_db $stem.odb

# SLEW AND LOAD
# The change adds loads to registers of the base, so the limits are read
# on the extracted wires, and a violation stops the ECO here.
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

set drc_file [open $stem.drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set report [open $report_file a]
puts $report "router_drc_violations $drc_count"
puts $report "cells_swapped [llength $swapped]"
puts $report "setup_after_swaps_ps func_slow [format %.1f [expr {[$worst slack] * 1e12}]]"
puts $report "limit_violations $limit_violations"
foreach line $swapped {
  puts $report "swapped $line"
}
close $report
if {$limit_violations > 0} {
  report_check_types -max_slew -max_capacitance -violators
  error "$limit_violations slew or load violations on the extracted wires"
}
