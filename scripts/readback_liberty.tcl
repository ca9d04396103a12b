read_liberty $::env(VIEW_LIB)

set cells [get_lib_cells */$::env(DESIGN)]
if {[llength $cells] != 1} {
  error "the Liberty view has [llength $cells] cells named $::env(DESIGN)"
}
set cell [lindex $cells 0]
puts "readback library [get_name [$cell liberty_library]]"

# CLOCK PINS AND ARCS
set ports [get_lib_pins -of_objects $cell]
foreach port $ports {
  if {[get_property $port is_clock]} {
    puts "readback clock_pin [get_name $port]"
  }
}

set roles {}
set arc_count 0
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [string map {" " _} [$arc_set role]]
  incr arc_count
}
puts "readback arcs $arc_count"
dict for {role count} $roles {
  puts "readback arcs_$role $count"
}

# WRAPPER
# The block is linked under a top of the same ports, so that paths can
# start and end at top-level ports. Bus bits are gathered into buses.
set widths {}
set directions {}
foreach port $ports {
  set name [get_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $index} {
      dict set widths $bus [expr {$index + 1}]
    }
    dict set directions $bus [get_property $port direction]
  } elseif {![dict exists $widths $name]} {
    dict set directions $name [get_property $port direction]
  }
}

set port_file [open $::env(PORT_LIST) w]
set declarations {}
set connections {}
dict for {name direction} $directions {
  if {$direction ni {input output}} {
    error "port $name has direction $direction"
  }
  if {[dict exists $widths $name]} {
    set width [dict get $widths $name]
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $name;"
    for {set index 0} {$index < $width} {incr index} {
      puts $port_file "$name\[$index\]\t$direction"
    }
  } else {
    lappend declarations "  $direction $name;"
    puts $port_file "$name\t$direction"
  }
  lappend connections "    .$name\($name\)"
}
close $port_file

set wrapper_file [open $::env(WRAPPER) w]
puts $wrapper_file "module readback_top ([join [dict keys $directions] {, }]);"
puts $wrapper_file [join $declarations "\n"]
puts $wrapper_file "  $::env(DESIGN) block (\n[join $connections ",\n"]\n  );"
puts $wrapper_file "endmodule"
close $wrapper_file

read_verilog $::env(WRAPPER)
link_design readback_top

# CONSTRAINTS
# As the block's own SDC: its uncertainty, loads and port budgets. The
# clocks are ideal, and the timer then takes the block's registers as
# clocked at the ideal edge, as the chip's registers are. It does so by
# taking the clock insertion that the view carries off every check.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name axi_clk -period 2500 [get_ports axi_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]

# Each entry is direction, port, clock and budget (ps), the budget being
# the late port delay and 0 the early one.
foreach {direction port clock budget} $::env(CHECKS) {
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $budget [get_ports $port]
    set_input_delay -clock $clock -min 0 [get_ports $port]
  } else {
    set_output_delay -clock $clock -max $budget [get_ports $port]
    set_output_delay -clock $clock -min 0 [get_ports $port]
  }
}

proc worst_path {direction port min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  return [lindex [find_timing_paths $side [get_ports $port] -path_delay $min_max] 0]
}

# CHECKS
# Slack with ideal clocks. The setup or hold time of an input is the view's
# own figure at the clock pin, and so is the insertion that the timer took
# off: the short tree in setup, the long one in hold.
set results {}
set insertion {}
foreach {direction port clock budget} $::env(CHECKS) {
  foreach {check min_max} {setup max hold min} {
    set path_end [worst_path $direction $port $min_max]
    if {$path_end eq ""} {
      puts "readback no_path $check $port"
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set required [sta::time_sta_ui [$path_end data_required_time]]
    set figure ""
    if {$direction eq "input"} {
      set figure [sta::time_sta_ui [$path_end margin]]
      set period [sta::time_sta_ui [[get_clocks $clock] period]]
      set tree [expr {$check eq "setup" ? $period - 40 - $figure - $required : 8 + $figure - $required}]
      if {![dict exists $insertion $clock $check]} {
        dict set insertion $clock $check $tree
      }
    }
    dict set results $port $check [list $direction $clock $figure $slack]
    report_checks -path_delay $min_max [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] \
      -format full_clock_expanded -digits 1
  }
}
dict for {clock trees} $insertion {
  puts [format "readback insertion %s %.1f %.1f" $clock [dict get $trees setup] [dict get $trees hold]]
}

# An output's clock-to-output delay at the pins, with the clock propagated
# to the block's pin and no further.
set_propagated_clock [all_clocks]
dict for {port checks} $results {
  dict for {check result} $checks {
    lassign $result direction clock figure slack
    if {$direction eq "output"} {
      set path_end [worst_path $direction $port [expr {$check eq "setup" ? "max" : "min"}]]
      set figure [sta::time_sta_ui [$path_end data_arrival_time]]
    }
    puts [format "readback check %s %s %s %s %.1f %.1f" $check $direction $port $clock $figure $slack]
  }
}
puts "readback done"
