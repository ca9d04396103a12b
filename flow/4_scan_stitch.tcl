source flow/settings.tcl
load_stage_input

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through
# clock gates, buffers and inverters.
set clock_roots [dict create]

proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set bterm [$net get1stBTerm]
  if {$bterm ne "NULL"} {
    set root [$bterm getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master_name)"
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

# ORDER
# Flops are ordered along a serpentine of horizontal bands. The flops of the
# smaller clock domain are kept together at the place where their median
# flop falls, so that the chains change clock as seldom as possible.
set core [$block getCoreArea]
set band [expr {round($scan_band_height * [$block getDefUnits])}]
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend by_clock $clock [list $inst $row $key]
}
if {[dict size $by_clock] == 0} {
  error "no scan flops found"
}

proc serpentine_order {a b} {
  foreach field {1 2 3} {
    set difference [expr {[lindex $a $field] - [lindex $b $field]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}

set largest ""
dict for {clock members} $by_clock {
  if {$largest eq "" || [llength $members] > [llength [dict get $by_clock $largest]]} {
    set largest $clock
  }
}
set ordered {}
dict for {clock members} $by_clock {
  set members [lsort -command serpentine_order [lmap member $members {list {*}$member 0}]]
  if {$clock ne $largest} {
    set anchor [lindex $members [expr {[llength $members] / 2}]]
    set position 0
    set members [lmap member $members {list [lindex $member 0] [lindex $anchor 1] [lindex $anchor 2] [incr position]}]
  }
  lappend ordered {*}$members
}
set ordered [lsort -command serpentine_order $ordered]

# STITCH
# The ordered flops are cut into chains that differ by at most one flop.
# A low-transparent latch on the clock of the launching flop is placed
# wherever a chain passes from one clock to the other.
set flop_count [llength $ordered]
set lockup [$db findMaster $lockup_master]
set scan_out_gate [$db findMaster $scan_out_gate_master]
set scan_enable_net [port_net scan_en]
set lockup_count 0
set report [open $report_dir/4_scan_chains.rpt w]
puts $report "chains $scan_chain_count"
puts $report "flops $flop_count"

set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_flop ""
  set chain_lockups 0
  set chain_lines {}
  set clocks {}
  foreach member $members {
    set flop [lindex $member 0]
    set clock_net [[$flop findITerm CLK] getNet]
    set clock [clock_root $clock_net]
    if {[lsearch -exact $clocks $clock] < 0} {
      lappend clocks $clock
    }
    if {$previous_flop ne "" && [clock_root [[$previous_flop findITerm CLK] getNet]] ne $clock} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain\_[incr chain_lockups]"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_$chain\_${chain_lockups}_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [$previous_flop getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockup_count
      lappend chain_lines "  lockup [$latch getName]"
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output_net [[$flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $output_net
    }
    set previous_net $output_net
    set previous_flop $flop
    lappend chain_lines "  flop [$flop getName]"
  }

  # The last flop reaches the scan output port through an AND gate with
  # scan_en, so that the port is low in function mode, as the RTL ties it,
  # and never carries a flop without reset. The port leaves its tie-off,
  # whose dead drivers are removed.
  set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable_net
  set gated_net [odb::dbNet_create $block "scan_out_gate_$chain\_y"]
  [$gate findITerm Y] connect $gated_net
  $gate setLocation {*}[$previous_flop getLocation]
  $gate setPlacementStatus PLACED
  lappend chain_lines "  gate [$gate getName]"
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $gated_net
  while {$old_net ne "NULL" && [$old_net getITermCount] <= 1 && [$old_net getBTermCount] == 0} {
    set driver [$old_net getFirstOutput]
    odb::dbNet_destroy $old_net
    set old_net "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}]
      odb::dbInst_destroy $inst
      foreach net $inputs {
        if {$net ne "NULL"} {
          set old_net $net
        }
      }
    }
  }
  puts $report [join $chain_lines \n]
  puts $report "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] flops $length lockups $chain_lockups clocks [join $clocks ,]"
}

# SPARES
# Spare gates and flops stand beside the pick loop in the queue, their
# inputs tied low. Only the gates are kept from optimisation, because a
# flop marked so stops the clock tree builder.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[regexp $spare_area_pattern [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {$count == 0} {
  error "no placed cells match $spare_area_pattern"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_tie_cell]
set tie_net [odb::dbNet_create $block spare_tie_low]
[$tie findITerm L] connect $tie_net
$tie setLocation $centre_x $centre_y
$tie setPlacementStatus PLACED

set clock_net [port_net clk]
set spares {}
set index 0
foreach master_name $spare_gate_masters {
  lappend spares spare_gate_$index $master_name 1
  incr index
}
for {set index 0} {$index < $spare_flop_count} {incr index} {
  lappend spares spare_flop_$index $spare_flop_master 0
}

set step_x [expr {round(2.0 * [$block getDefUnits])}]
set step_y [expr {round($row_height * [$block getDefUnits])}]
set index 0
foreach {name master_name keep} $spares {
  set spare [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      $iterm connect $clock_net
    } else {
      $iterm connect $tie_net
    }
  }
  set column [expr {$index % 6 - 3}]
  set row [expr {$index / 6 - 2}]
  $spare setLocation [expr {$centre_x + $column * $step_x}] [expr {$centre_y + $row * $step_y}]
  $spare setPlacementStatus PLACED
  if {$keep} {
    $spare setDoNotTouch 1
  }
  puts $report "spare $name $master_name"
  incr index
}
connect_supplies

puts $report "lockups $lockup_count"
close $report
puts "Stitched $flop_count flops into $scan_chain_count chains with $lockup_count lockup latches"

write_stage_output
