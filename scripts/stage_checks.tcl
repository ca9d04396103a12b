source flow/settings.tcl

set stage [file rootname [file tail $::env(IN_DB)]]
set mode $::env(MODE)
set stem $report_dir/${stage}_$mode

read_db $::env(IN_DB)
read_libraries

# CONSTRAINTS
read_sdc [set ${mode}_sdc]
check_setup -verbose > $stem.check_setup.rpt
set report [open $stem.check_setup.rpt a]
puts $report "END check_setup $stage $mode"
close $report

# SUPPLIES
# Before detailed placement the cells are not on their rows yet, so the grid
# is checked with the macros alone.
if {$mode eq "func"} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  puts "END check_power_grid $stage"
}
