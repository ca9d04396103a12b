source flow/settings.tcl
source scripts/pick_loop.tcl
load_stage_input

# Parasitics of the clock port alone leave every driver of the loop without
# wires. Then the D pins of the loop's registers are cut, so that no path of
# the loop is left.
set faults {
  parasitics {check_path_parasitics [worst_pick_loop_path]}
  path       {worst_pick_loop_path}
}

set spef [file join $build_dir checks clock_only.spef]
file mkdir [file dirname $spef]
set out [open $spef w]
puts $out {*SPEF "ieee 1481-1999"
*DESIGN "unakite_lsc"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I

*D_NET clk 0.000967
*CONN
*P clk I
*CAP
1 clk 0.000967
*END}
close $out

read_extracted_wires $spef
set ::clock_tree_built 1
read_sdc $func_sdc

set missed 0
foreach {name script} $faults {
  if {$name eq "path"} {
    foreach pin [data_pins [loop_cells end]] {
      [sta::sta_to_db_pin $pin] disconnect
    }
  }
  if {[catch $script message]} {
    puts "FAULT FOUND $name: $message"
  } else {
    puts "FAULT MISSED $name"
    incr missed
  }
}
if {$missed > 0} {
  error "$missed checks passed a bad input"
}
