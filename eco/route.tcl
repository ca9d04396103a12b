source flow/settings.tcl
source flow/closure.tcl
load_stage_scenes
set ::clock_tree_built 1
read_mode_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set stem [file rootname $::env(OUT_DB)]
set report_file $stem.rpt
file delete $report_file

# DETAILED ROUTE
# The router keeps the wires that it finds and draws the nets that the
# change left without any.
detailed_route -output_drc $stem.drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
write_db $stem.odb

set drc_file [open $stem.drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set report [open $report_file a]
puts $report "router_drc_violations $drc_count"
close $report
