proc report_faults {what faults} {
  if {[llength $faults] > 0} {
    error "[llength $faults] $what, such as [join [lrange $faults 0 4] {; }]"
  }
}

# ROWS
# Every site of every row is covered by a cell. Cells are one row high, so
# each is counted in the row that starts at its lower edge.
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set faults {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set free 0
    set edge $left
    if {[dict exists $spans [$box yMin]]} {
      set row_spans [lsort -integer -index 0 [dict get $spans [$box yMin]]]
    } else {
      set row_spans {}
    }
    foreach span $row_spans {
      lassign $span x0 x1
      if {$x1 <= $left || $x0 >= $right} {
        continue
      }
      if {$x0 > $edge} {
        incr free [expr {$x0 - $edge}]
      }
      set edge [expr {max($edge, $x1)}]
    }
    if {$right > $edge} {
      incr free [expr {$right - $edge}]
    }
    if {$free > 0} {
      set sites [expr {$free / [[$row getSite] getWidth]}]
      lappend faults "[$row getName] with $sites free sites"
    }
  }
  report_faults "rows are not filled" $faults
}

# TAPS
proc check_taps_kept {expected} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      incr count
    }
  }
  if {$count != $expected} {
    error "$count tap cells, where the layout had $expected"
  }
}

# SUPPLIES
# Every supply pin of every cell and macro is on the supply net of its kind.
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL"} {
        lappend faults "$pin open"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "$pin on [$net getName]"
      }
    }
  }
  report_faults "supply pins are not connected" $faults
}
