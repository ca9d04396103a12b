source flow/settings.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

# LIBRARIES
# The layout's libraries and views, so that synthesis estimates the same
# wires. The first library sets the units (ps, fF), and the macros' Liberty
# (ns, pF) comes last. All three threshold flavours are read, so that
# synthesis picks one for each cell.
set libraries [open $out_dir/libraries.txt w]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
  puts $libraries $lib
}
close $libraries
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

# CELL CHOICE
# Every flop must have an SDFH twin for the scan swap after the floorplan, so
# only DFFHQN flops are left. Scan flops and latches are added by the flow,
# clock gates only where the RTL instantiates them. The weak xp cells are
# barred as in the platform, to keep pin access easy for the router.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN*
  SDF* DHL* DLL*
}

# DESIGN
read_rtl -top unakite_lsc {*}$argv

# Registers keep their names and polarity, and none is merged or dropped for
# being constant, so that the netlist pairs register by register with the RTL
# in the equivalence check and in sign-off's own comparison.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units keep their borders only for the count by unit; logic is optimised
# across them and the netlist is written flat.
set_keep_hierarchy -all -across

# Instantiated clock gates stay, also where an enable is constant. No other
# gate is inferred, since clock gating is left off.
link_design unakite_lsc
set clock_gates {}
foreach cell [get_cells -hierarchical -filter {liberty_cell != ""} *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $func_sdc

# SYNTHESIS
# The synthesis of a changed RTL, such as the ECO revision's, may name the
# base's choices file in SYNTH_LIKE: what the two texts share is then built
# as in the base, so that the new netlist can be proved against the base's
# layout.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out_dir/stages {*}$like
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/unakite_lsc.v
write_register_record -flat $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt

# How the operators were built and which polarity each register took, for a
# later synthesis of a changed RTL (SYNTH_LIKE above). It changes no netlist.
report_choices > $out_dir/choices.txt

# COUNT BY UNIT AND THRESHOLD
set count {}
set area {}
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  if {![regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> unit]} {
    set unit top
  }
  if {![dict exists $count $unit]} {
    dict set count $unit 0
    dict set area $unit 0.0
  }
  dict incr count $unit
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
  }
}

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-16s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
  incr total_cells [dict get $count $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-16s %8d %12.1f" total $total_cells $total_area]
puts $report ""
set standard_cells [expr [join [dict values $flavours] +]]
foreach {flavour name} {R RVT L LVT SL SLVT} {
  set cells [dict get $flavours $flavour]
  puts $report [format "%-16s %8d %11.1f%%" $name $cells [expr {100.0 * $cells / $standard_cells}]]
}
close $report
