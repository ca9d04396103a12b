source flow/settings.tcl
source scripts/pick_loop.tcl
load_stage_input

# FUNCTION MODE AT SS ON THE EXTRACTED WIRES
# The function mode's SDC carries the sign-off's derates: 5% early and late
# on cells and nets, and 10% on the macros.
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef [file rootname $::env(IN_DB)].spef
}
read_extracted_wires $spef
set ::clock_tree_built 1
read_sdc $func_sdc

# WORST PATH OF THE LOOP
set worst [worst_pick_loop_path]
check_path_parasitics $worst

set report_file $::env(REPORT)
set report [open $report_file w]
puts $report "database $::env(IN_DB)"
puts $report "parasitics $spef"
puts $report [format "pick_loop_slack_ps %.1f" [get_property $worst slack]]
puts $report "pick_loop_startpoint [register_name [get_property $worst startpoint]]"
puts $report "pick_loop_endpoint [register_name [get_property $worst endpoint]]"
puts $report "pick_loop_cells [path_cells $worst]"
puts $report [format "pick_loop_data_delay_ps %.1f" [path_data_delay $worst]]

# WORST PATH BY GROUP
# A group with no path is listed as such. In the base layout the credit_two
# flops are spares with their input tied.
puts $report ""
puts $report [format "%-5s %-16s %9s %6s  %s" side group slack_ps cells "startpoint -> endpoint"]
foreach side {start end} {
  foreach group [loop_groups_of $side] {
    if {$side eq "start"} {
      set from [loop_group_cells $group]
      set to [loop_cells end]
    } else {
      set from [loop_cells start]
      set to [loop_group_cells $group]
    }
    if {[catch {worst_path $from $to $group} path]} {
      puts $report [format "%-5s %-16s %9s %6s  %s" $side $group - - $path]
      continue
    }
    puts $report [format "%-5s %-16s %9.1f %6d  %s -> %s" $side $group [get_property $path slack] \
      [path_cells $path] [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
  }
}

# Any two registers of the queue, for comparison, such as the insertion
# pipeline into the entry state.
set queue_registers {}
foreach {name cell} $::loop_register_names {
  if {[string match u_queue.* $name]} {
    lappend queue_registers $cell
  }
}
set any [worst_path $queue_registers $queue_registers "queue"]
puts $report ""
puts $report [format "queue_slack_ps %.1f %s -> %s" [get_property $any slack] \
  [register_name [get_property $any startpoint]] [register_name [get_property $any endpoint]]]
puts $report ""
close $report

# FULL PATH
report_checks -from [loop_cells start] -to [data_pins [loop_cells end]] -path_delay max -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
