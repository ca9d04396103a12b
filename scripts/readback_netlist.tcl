foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN)

set port_file [open $::env(PORT_LIST) w]
foreach port [get_ports *] {
  puts $port_file "[get_full_name $port]\t[get_property $port direction]"
}
close $port_file
puts "readback instances [llength [get_cells *]]"
puts "readback nets [llength [get_nets *]]"
puts "readback ports [llength [get_ports *]]"

# PARASITICS
# A driver without parasitics counts only where its net has loads: the
# router leaves nets without loads (open carry outputs, spare gates) unrouted.
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
set partial {}
set section none
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ partially} $name]} {
    set section partial
    continue
  } elseif {[regexp {^Found \d+ unannotated} $name]} {
    set section unannotated
    continue
  } elseif {$name eq ""} {
    continue
  } elseif {$section eq "partial"} {
    lappend partial $name
    continue
  } elseif {$section ne "unannotated"} {
    error "line of the annotation report not understood: $name"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is not in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "readback unannotated_unloaded $unloaded"
puts "readback unannotated_loaded [llength $missing] [lrange $missing 0 9]"
puts "readback partially_annotated [llength $partial] [lrange $partial 0 9]"

# TIMING
read_sdc $::env(VIEW_SDC)
puts [format "readback worst_setup %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "readback worst_hold %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts "readback done"
