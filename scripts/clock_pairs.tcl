source flow/settings.tcl
source flow/closure.tcl

load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints

# EXTRACTED WIRES
set spef $::env(SPEF)
if {![file exists $spef]} {
  error "no SPEF at $spef"
}
read_spef $spef

# WORST PATH OF EACH CROSSING
# Setup at the slow corner and hold at the fast one, as the sign-off judges
# them.
set report [open $::env(REPORT) w]
puts $report "database $::env(IN_DB)"
puts $report "parasitics $spef"
puts $report "constraints $func_sdc"
puts $report ""
puts $report [format "%-8s %-8s %-6s %-10s %9s  %s" launch capture check scene slack_ps "startpoint -> endpoint"]
set checks {
  clk     axi_clk setup func_slow
  clk     axi_clk hold  func_fast
  axi_clk clk     setup func_slow
  axi_clk clk     hold  func_fast
}
foreach {launch capture check scene} $checks {
  set_mode $scene
  set side [dict get {setup max hold min} $check]
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -scenes $scene -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path from $launch to $capture in $scene"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  dict set worst $launch $capture $check $slack
  puts $report [format "%-8s %-8s %-6s %-10s %9.1f  %s -> %s" $launch $capture $check $scene $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set_mode func_slow

# SKEW BETWEEN THE CLOCK PINS
# A later axi_clk edge adds to the setup slack from clk and to the hold slack
# into clk, and takes from the other two, so each direction is bound by the
# smaller of the two slacks that it takes from.
set late [expr {min([dict get $worst axi_clk clk setup], [dict get $worst clk axi_clk hold])}]
set early [expr {min([dict get $worst clk axi_clk setup], [dict get $worst axi_clk clk hold])}]
puts $report ""
puts $report [format "axi_clk_late_tolerance_ps %.1f" $late]
puts $report [format "axi_clk_early_tolerance_ps %.1f" $early]
close $report
