# REGISTERS OF THE LOOP
# The pick state and the credits are read and written in the same cycle.
# The relations (age and column pair matrices, and each entry's half, write
# and rank bits) are written at insertion and read by the pick, so they
# start paths but end none. The occupancy and the device of a converted
# entry follow the pick and end paths only. The ECO revision holds
# credit_two in two spare flops of the base, renamed after the register.
set loop_groups {
  oldest          both  {^u_queue\.oldest\[}
  oldest_half     both  {^u_queue\.oldest_half[01]\[}
  ready           both  {^u_queue\.ready\[}
  has_buddy       both  {^u_queue\.has_buddy\[}
  entry_state     both  {^u_queue\.entry_(valid|blocked|paired)\[}
  credit_count    both  {^u_queue\.credit_count\[}
  credit_nonzero  both  {^u_queue\.credit_nonzero\[}
  credit_two      both  {^(spare_flop_[01]$|u_queue\.credit_two\[)}
  age_pair_matrix start {^u_queue\.g_matrix_row\[}
  entry_fields    start {^u_queue\.g_(request|copy)_entry\[[0-9]+\]\.(half|write|rank)}
  occupied        end   {^u_queue\.occupied\[}
  entry_device    end   {^u_queue\.entry_device\[}
}

# Register cells of one group, by instance name
proc loop_group_cells {group} {
  if {![info exists ::loop_register_names]} {
    set ::loop_register_names {}
    foreach cell [all_registers -cells] {
      lappend ::loop_register_names [get_full_name $cell] $cell
    }
  }
  set pattern [lindex $::loop_groups [expr {[lsearch -exact $::loop_groups $group] + 2}]]
  set cells {}
  foreach {name cell} $::loop_register_names {
    if {[regexp $pattern $name]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Groups that start (or end) paths of the loop
proc loop_groups_of {side} {
  set groups {}
  foreach {group role pattern} $::loop_groups {
    if {$role eq "both" || $role eq $side} {
      lappend groups $group
    }
  }
  return $groups
}

proc loop_cells {side} {
  set cells {}
  foreach group [loop_groups_of $side] {
    lappend cells {*}[loop_group_cells $group]
  }
  return $cells
}

# Paths end at the D pins only. The scan input of a flop is timed as well,
# and the scan chain from one loop register to the next would otherwise
# show as a path of no cells.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  }
  return $pins
}

# Worst late path from the FROM registers to the TO registers, or an error
# where there is none or it is not timed against a clock.
proc worst_path {from to what} {
  set to_pins [data_pins $to]
  if {[llength $from] == 0 || [llength $to_pins] == 0} {
    error "$what: no registers to time"
  }
  set ends [find_timing_paths -from $from -to $to_pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "$what: no timed path"
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
    error "$what: the worst path is not checked against a clock"
  }
  return $end
}

proc worst_pick_loop_path {} {
  return [worst_path [loop_cells start] [loop_cells end] "pick loop"]
}

# EXTRACTED WIRES
# A driver without parasitics would be timed as a bare pin, so a path that
# holds one has not been read from the layout. The report escapes the
# brackets of instance names but not those of bus ports.
proc read_extracted_wires {spef} {
  if {![file exists $spef]} {
    error "no SPEF at $spef"
  }
  read_spef $spef
  set ::unannotated_drivers [dict create]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      dict set ::unannotated_drivers [string map {"\\[" "[" "\\]" "]"} $pin] 1
    }
  }
}

proc check_path_parasitics {end} {
  set missing {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && [dict exists $::unannotated_drivers $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] drivers of the path have no parasitics, such as [join [lrange $missing 0 4] {, }]"
  }
}

# PATH FIGURES
# Cells between the launching and the capturing register
proc path_cells {end} {
  set count 0
  foreach point [lrange [get_property $end points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# Data delay from the launching register's clock pin to the capturing pin
proc path_data_delay {end} {
  set launch [get_cells -of_objects [get_property $end startpoint]]
  foreach pin [get_pins -of_objects $launch -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      return [expr {[get_property $end arrival] - [get_property $pin arrival_max_rise]}]
    }
  }
  error "[get_full_name $launch] has no clock pin"
}

proc register_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}
