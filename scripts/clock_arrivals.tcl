# Write the clock arrival at every register and macro clock pin, one line a
# pin and clock, in the form that scripts/check_clock_tree.py reads:
#
#   unit_seconds 1e-12
#   corner slow
#   sink CLOCK PIN MASTER LATE EARLY
#
# LATE and EARLY are the latest and earliest rising arrivals, with the
# derates and parasitics of the session. A pin that no clock reaches is
# written with the clock '-' and fails the check.
proc write_clock_arrivals {path corner macro_masters} {
  set out [open $path w]
  puts $out "unit_seconds [sta::unit_scale time]"
  puts $out "corner $corner"

  set pins [all_registers -clock_pins]
  foreach master $macro_masters {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }

  set written {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $written $name]} {
      continue
    }
    dict set written $name 1
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      puts $out "sink - $name $master - -"
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach clock $clocks {
      puts $out "sink [get_name $clock] $name $master $late $early"
    }
  }
  close $out
}
