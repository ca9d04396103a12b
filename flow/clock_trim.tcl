# CLOCK TREE TRIM
set trim_window 5.0
set trim_slew 45.0
set trim_cells {}
foreach size {2 3 4 5 6f 8 10 12f 16f 24} {
  lappend trim_cells BUFx${size}_ASAP7_75t_L
}

# Buffers of the clock tree in order from the roots, and the registers under
# each with the mean arrival of their clock.
proc clock_tree_walk {means} {
  set sink_mean [dict create]
  foreach pin [register_clock_pins] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict set sink_mean [get_full_name $pin] [list $pin [dict get $means $clock]]
  }
  set order {}
  set queue {}
  foreach clock [all_clocks] {
    lappend queue [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_property $clock sources]]]]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $sink_mean $pin]} {
        continue
      } elseif {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend order $inst
          lappend queue $output
        }
      }
    }
  }
  return [list $order $sink_mean]
}

proc tree_sinks {inst sink_mean} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    foreach iterm [[[$node getFirstOutput] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $sink_mean $pin]} {
        lappend sinks [dict get $sink_mean $pin]
      } elseif {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend queue $load
      }
    }
  }
  return $sinks
}

proc sinks_gap {sinks} {
  set total 0.0
  foreach sink $sinks {
    lassign $sink pin mean
    set total [expr {$total + [get_property $pin arrival_max_rise] - $mean}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc output_slew {inst} {
  set driver [$inst getFirstOutput]
  return [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slew_max]
}

proc best_size {inst sinks cells slew_limit} {
  set best_cell [[$inst getMaster] getName]
  set best_gap [sinks_gap $sinks]
  set slew_limit [expr {max($slew_limit, [output_slew $inst])}]
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set gap [sinks_gap $sinks]
    if {abs($gap) < abs($best_gap) && [output_slew $inst] <= $slew_limit} {
      set best_gap $gap
      set best_cell $cell
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_cell]
  return $best_gap
}
