source flow/settings.tcl
source flow/closure.tcl

# CONSTRAINTS
# FUNC_SDC and SHIFT_SDC time the layout with other constraints, such as an
# earlier release's, for comparison.
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
  set shift_sdc $::env(SHIFT_SDC)
}
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints

# EXTRACTED WIRES
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "no SPEF at $spef"
}
read_spef $spef

# MACRO PINS
set clock_pins {}
set input_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins "[$inst getName]/[$mterm getName]"]
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend clock_pins $pin
    } elseif {[$mterm getIoType] eq "INPUT"} {
      lappend input_pins $pin
    }
  }
}
if {[llength $clock_pins] == 0 || [llength $input_pins] == 0} {
  error "no macro pins found"
}

# WORST PATHS BY CLASS
# Into a macro ends at one of its inputs, out of a macro starts at its clock.
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set report [open $::env(REPORT) w]
puts $report "database $::env(IN_DB)"
puts $report "parasitics $spef"
puts $report "constraints $func_sdc $shift_sdc"
puts $report ""
puts $report [format "%-5s %-6s %-11s %9s  %s" class check scene slack_ps "startpoint -> endpoint"]
set classes {
  into setup func_slow
  into setup func_fast
  into hold func_fast
  into hold func_slow
  into hold shift_fast
  into hold shift_slow
  out setup func_slow
  out setup func_fast
  out hold func_fast
  out hold func_slow
  out hold shift_fast
  out hold shift_slow
}
foreach {class check scene} $classes {
  set side [dict get {setup max hold min} $check]
  if {$class eq "into"} {
    set ends [list -to $input_pins]
  } else {
    set ends [list -from $clock_pins]
  }
  set paths [find_timing_paths {*}$ends -path_delay $side -scenes $scene -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path $class a macro in $scene"
  }
  set rank 0
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    incr rank
    puts $report [format "%-5s %-6s %-11s %9.1f  %s -> %s" $class $check $scene \
      [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$rank == 1} {
      puts $report [format "worst %s %s %s %.1f" $class $check $scene [get_property $path slack]]
    }
  }
}
close $report
