# SCENES
# Every corner uses the same cells as the slow one. The macros have a
# typical view only, which stands in at every corner.
proc corner_libraries {corner} {
  set tag [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  set libs [lmap lib $::cell_libs {string map [list _SS_ $tag] $lib}]
  return [concat $libs $::macro_libs]
}

# The stages after placement time both modes at the slow and the fast
# corner in one session. Shift mode counts for hold repair, since only there
# the reset inputs have a hold check.
set scenes {func_slow func_fast shift_slow shift_fast}
set corner_names {slow SS typical TT fast FF}

proc load_stage_scenes {} {
  read_db $::env(IN_DB)
  foreach lib [lsort -unique [concat [corner_libraries slow] [corner_libraries fast]]] {
    read_liberty $lib
  }
  read_parasitics_model
}

# Each scene reads its mode's constraints on its own, since the macros'
# derates depend on the corner. The constraints are read again once the tree
# is built, into the scenes that the first reading defined.
proc read_mode_constraints {} {
  foreach scene $::scenes {
    lassign [split $scene _] mode corner
    set ::SIGNOFF_CORNER [dict get $::corner_names $corner]
    read_sdc -mode $scene [set ::${mode}_sdc]
  }
  set ::SIGNOFF_CORNER SS
  if {[llength [sta::scenes]] < [llength $::scenes]} {
    foreach scene $::scenes {
      lassign [split $scene _] mode corner
      define_scene $scene -mode $scene -liberty [corner_libraries $corner]
    }
  }
  set_mode func_slow
}

# REPAIR
# Hold is repaired to 20 ps beyond its check in every scene. Block timing
# read flat at the top has come out 4 to 6 ps worse in hold, one SPEF for
# all corners another 6 ps, and placement estimates are rougher still.
set hold_margin 20

# The platform bars the xp cells for pin access, and with them the delay
# cells (HB*xp67). Hold repair with plain buffers alone ran out of rows at
# the port registers, so the delay cells are freed for it.
set hold_cells {*/HB*xp67_ASAP7_75t_*}

# Clock wires are estimated as M5, where the tree runs, rather than with the
# platform's average, which is nearly three times as resistive.
proc set_clock_wire_model {} {
  set_wire_rc -clock -layer M5
}

# TIMING SUMMARY
proc report_scene_timing {file} {
  set report [open $file a]
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts $report [format "%s_wns_ps %s %.1f" $check $name [expr {min($worst, 0.0)}]]
      puts $report [format "%s_worst_slack_ps %s %.1f" $check $name $worst]
      puts $report [format "%s_tns_ps %s %.1f" $check $name $total]
    }
  }
  close $report
}

# CLOCK ARRIVALS
# Macros count as registers to the timer, so their clock pins are kept
# apart by their masters.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

proc register_clock_pins {} {
  set macro_names [lmap pin [macro_clock_pins] {get_full_name $pin}]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $macro_names [get_full_name $pin]] < 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Arrivals of the rising edge at the register clock pins of each clock, at
# the slowest corner loaded.
proc register_arrivals {} {
  set arrivals [dict create]
  foreach pin [register_clock_pins] {
    set clock [lindex [get_property $pin clocks] 0]
    dict lappend arrivals [get_name $clock] [get_property $pin arrival_max_rise]
  }
  foreach clock [all_clocks] {
    if {![dict exists $arrivals [get_name $clock]]} {
      error "clock [get_name $clock] reaches no register"
    }
  }
  return $arrivals
}

proc mean_register_arrivals {} {
  set means [dict create]
  dict for {name values} [register_arrivals] {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# CLOCK SUMMARY
# Skew and insertion delay of each clock at each corner, the slowest edge at
# a register or macro clock pin, and where each macro's clock arrives against
# the mean of the registers on its clock.
proc report_clock_summary {file} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach scene {func_slow func_fast} {
      tee -append -file $file [list report_clock_skew -clocks $name -scenes $scene -digits 1]
      tee -append -file $file [list report_clock_latency -clocks $name -scenes $scene -digits 1]
    }
  }

  set report [open $file a]
  set slowest 0.0
  set slowest_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  puts $report [format "clock_pin_slew_max_ps %.1f %s" $slowest $slowest_pin]

  set means [mean_register_arrivals]
  dict for {name values} [register_arrivals] {
    puts $report [format "register_arrival_ps %s min %.1f mean %.1f max %.1f" $name \
      [tcl::mathfunc::min {*}$values] [dict get $means $name] [tcl::mathfunc::max {*}$values]]
  }
  foreach pin [macro_clock_pins] {
    set name [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "macro_clock_arrival_ps %s %s %.1f offset %.1f" \
      [get_full_name $pin] $name $arrival [expr {$arrival - [dict get $means $name]}]]
  }
  close $report
}

# FILL
# Fillers only, no decaps: the fillers carry nothing but the M1 rails, so
# they cannot come too close to the routed wires. Each gap is filled in the
# threshold flavour of its neighbours, so every flavour is offered.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}
set physical_cells [concat $fill_cells [list $tap_master]]
