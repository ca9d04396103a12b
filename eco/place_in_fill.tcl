# PLACEMENT IN FILL
# Each new cell takes the place of fill cells in the nearest stretch of fill
# that is wide enough, in the rows near its target, so that no cell of the
# base layout moves. What is left of a split fill cell is filled again with
# one-site fill cells.
proc fill_stretches_by_row {block fill_pattern} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![string match $fill_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y fills} $rows {
    dict set rows $y [lsort -integer -index 0 $fills]
  }
  return $rows
}

proc place_in_fill {block cells fill_pattern one_site_fill max_rows} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set orientations [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set orientations $y [$row getOrient]
  }
  set fills [fill_stretches_by_row $block $fill_pattern]
  set fill_master [[ord::get_db] findMaster $one_site_fill]
  set fill_index 0
  set placed {}

  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    lassign [$cell getLocation] target_x target_y
    set target_x [expr {$target_x + $width / 2}]
    set best ""
    set best_cost ""
    foreach y [dict keys $fills] {
      set dy [expr {abs($y - $target_y)}]
      if {$dy > $max_rows * $row_height || ($best_cost ne "" && $dy >= $best_cost)} {
        continue
      }
      set run_start ""
      set run_end ""
      foreach fill [concat [dict get $fills $y] [list {-1 -1 NULL}]] {
        lassign $fill x0 x1
        if {$run_start ne "" && $x0 == $run_end} {
          set run_end $x1
          continue
        }
        if {$run_start ne "" && $run_end - $run_start >= $width} {
          set x [expr {$target_x - $width / 2}]
          set x [expr {min(max($x, $run_start), $run_end - $width)}]
          set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y]
          }
        }
        set run_start $x0
        set run_end $x1
      }
    }
    if {$best eq ""} {
      error "no fill stretch of [expr {double($width) / $site_width}] sites near [$cell getName]"
    }

    lassign $best x y
    set kept {}
    foreach fill [dict get $fills $y] {
      lassign $fill x0 x1 inst
      if {$x1 <= $x || $x0 >= $x + $width} {
        lappend kept $fill
        continue
      }
      odb::dbInst_destroy $inst
      foreach {from to} [list $x0 [expr {min($x1, $x)}] [expr {max($x0, $x + $width)}] $x1] {
        for {set position $from} {$position < $to} {incr position $site_width} {
          set piece [odb::dbInst_create $block $fill_master eco_fill_[incr fill_index]]
          $piece setOrient [dict get $orientations $y]
          $piece setLocation $position $y
          $piece setPlacementStatus PLACED
          lappend kept [list $position [expr {$position + $site_width}] $piece]
        }
      }
    }
    $cell setOrient [dict get $orientations $y]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set fills $y [lsort -integer -index 0 $kept]
    lappend placed [list [$cell getName] [expr {double($best_cost) / [$block getDefUnits]}]]
  }
  return [list $placed $fill_index]
}
