source flow/settings.tcl
source flow/closure.tcl
load_stage_input

set block [ord::get_db_block]
set report_file $report_dir/9_final.rpt
set report [open $report_file w]

proc count_masters {pattern} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# FILL
set taps_before [count_masters $tap_master]
filler_placement $fill_cells
connect_supplies
puts $report "fill_cells [count_masters FILLER*]"

# FINAL CHECKS
# Each check stops the stage on a fault, so that no layout with an open
# row, a lost tap or a floating supply pin is written.
source scripts/check_final.tcl
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/9_final_grid_$net.rpt
}
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
check_rows_filled
check_taps_kept $taps_before
check_supply_pins
puts $report "taps $taps_before"
puts $report "rows_filled yes"
puts $report "supply_pins_connected yes"
close $report
tee -append -file $report_file {report_design_area}

# OUTPUTS
# The netlist without physical cells is the one to simulate and to prove
# against the RTL; the one with them, and with supplies, matches the layout.
set stem [file rootname $::env(OUT_DB)]
write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells $physical_cells $stem.v
write_verilog -include_pwr_gnd ${stem}_physical.v

# CLOCK ARRIVALS
# The clock tree check reads the arrival at every register and macro clock
# pin, at the slow corner with the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
set ::clock_tree_built 1
read_sdc $func_sdc
source scripts/clock_arrivals.tcl
write_clock_arrivals $report_dir/9_final_clock_arrivals.txt slow $macro_masters
