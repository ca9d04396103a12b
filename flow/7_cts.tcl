source flow/settings.tcl
source flow/closure.tcl
load_stage_scenes
read_mode_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_clock_wire_model

set block [ord::get_db_block]
set report_file $report_dir/7_cts.rpt
file delete $report_file

# MACRO CLOCK PINS
# Left on their nets, the macros would get a tree of their own, clocked well
# ahead of the registers, and hold repair would pay for it at every macro
# input. Their clock pins are taken off before the tree is built and hung
# back on the register tree afterwards.
set detached_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $net ne "NULL"} {
      dict lappend detached_pins [list $inst $net] $iterm
      $iterm disconnect
    }
  }
}
if {[dict size $detached_pins] == 0} {
  error "no macro clock pin found"
}

# CLOCK TREE
# Both clocks are built in one call and with no skew on purpose, because
# they form one skew group and the port registers must stay near their
# mean arrival. The router takes that as an option of its own, which its
# hook spells out.
# The tree is built of LVT buffers, which cut the insertion delay from
# about 400 to 315 ps, and with it the 5% derates on both sides of a path.
set max_skew 0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
source tools/hooks/clock_tree.tcl
clock_tree_synthesis -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file $report_dir/7_cts_tree.rpt

# The leaf nets of a tree are those that reach register clock pins through
# buffers and an even number of inverters. Clock gates start trees of their
# own and count as neither.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root 0]
  set seen [dict create $root 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set output [[$inst getFirstOutput] getNet]
        if {![dict exists $seen $output]} {
          dict set seen $output 1
          lappend queue $output [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![regexp {^ICG} $master_name]} {
        set has_register 1
      }
    }
    if {$has_register && !$inverted && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own beside it, so that its
# 25 fF load no net of the tree. The buffer is first fed by the net that
# feeds the leaf buffer nearest to the pin; the four nearest leaves are kept
# as the places to choose from later.
set macro_clock_cell BUFx10_ASAP7_75t_L
set dbu [$block getDefUnits]
set macro_buffers {}
dict for {key pins} $detached_pins {
  lassign $key inst root
  set leaves [leaf_nets $root]
  if {[llength $leaves] == 0} {
    error "net [$root getName] has no leaf net after the tree was built"
  }
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "[$inst getName] has a clock pin without a shape"
    }
    set by_distance {}
    foreach leaf $leaves {
      set driver [[$leaf getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
    }
    set nearest {}
    foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 3] {
      lappend nearest [[[lindex $entry 1] findITerm A] getNet]
    }
    $iterm connect [lindex $nearest 0]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name macro_clock_buffer -net_name macro_clock]
    lappend macro_buffers $pin [$block findInst [get_full_name $buffer]] $nearest
  }
}

# With the clocks propagated, each buffer moves to the level of the tree
# above those leaves whose arrival, with the buffer's own delay, comes
# nearest to the mean arrival at the registers. A net takes at most two of
# them, because more slowed the registers below it by up to 40 ps.
proc tree_levels {net} {
  set levels [list $net]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      break
    }
    lappend levels $net
  }
  return $levels
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
set means [mean_register_arrivals]
set fed [dict create]
set report [open $report_file a]
foreach {pin buffer nearest} $macro_buffers {
  set input [$buffer findITerm A]
  set buffer_name [$buffer getName]
  set delay [expr {[get_property [get_pins $pin] arrival_max_rise] - [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
  set target [expr {[dict get $means [get_name [lindex [get_property [get_pins $pin] clocks] 0]]] - $delay}]
  set chosen ""
  foreach feed $nearest {
    foreach level [tree_levels $feed] {
      if {[dict exists $fed $level] && [dict get $fed $level] >= 2} {
        continue
      }
      if {$chosen eq "" || abs([net_arrival $level] - $target) < abs([net_arrival $chosen] - $target)} {
        set chosen $level
      }
    }
  }
  if {$chosen eq ""} {
    error "no net of the tree is left to feed the buffer of $pin"
  }
  $input disconnect
  $input connect $chosen
  dict incr fed $chosen
  puts $report "macro_clock_pin $pin $buffer_name [$chosen getName]"
}
close $report
estimate_parasitics -placement

# CLOCK BALANCE
# The two clocks come from one source with aligned edges, and their
# crossings are timed paths, but the tree builder balances each clock on its
# own. The earlier tree is delayed at its root, one buffer at a time, for as
# long as a buffer brings its mean arrival at the registers closer to the
# later tree's. The last buffer then takes the size and flavour that come
# nearest, since one buffer is a step of about 25 ps.
set delay_cell BUFx4_ASAP7_75t_L
set trim_cells {}
foreach flavour {SL L R} {
  foreach size {2 3 4 5} {
    lappend trim_cells BUFx${size}_ASAP7_75t_$flavour
  }
}
set means [mean_register_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set report [open $report_file a]
dict for {name mean} $means {
  puts $report [format "tree_mean_arrival_ps %s %.1f" $name $mean]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_property $clock sources]
  set gap [expr {$latest - [dict get $means $name]}]
  set step 0.0
  set added 0
  set last ""
  while {$gap > $step / 2.0} {
    set last [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $port] \
      -buffer_name ${name}_balance -net_name ${name}_balance]
    estimate_parasitics -placement
    set remaining [expr {$latest - [dict get [mean_register_arrivals] $name]}]
    set step [expr {$gap - $remaining}]
    set gap $remaining
    if {$step <= 0.0 || [incr added] > 40} {
      error "clock $name does not come closer to $latest ps by buffers at its root"
    }
  }
  if {$last ne ""} {
    set inst [$block findInst [get_full_name $last]]
    set best_cell $delay_cell
    foreach cell $trim_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set remaining [expr {$latest - [dict get [mean_register_arrivals] $name]}]
      if {abs($remaining) < abs($gap)} {
        set gap $remaining
        set best_cell $cell
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
  }
  puts $report [format "balance_buffers %s %d gap_ps %.1f" $name $added $gap]
}
close $report

# TREE TRIM
# A gated subtree runs a level deeper than the free tree around it, and a
# short branch of the free tree reaches its registers early, so whole
# branches arrive up to 20 ps from the mean. The tree is walked from its
# roots, and each buffer whose registers arrive on average more than
# trim_window ps from their clock's mean takes the size that brings them
# nearest, as long as its output slew stays under trim_slew ps. Walking from
# the roots fixes a branch at its top before its leaves are looked at. A
# leaf buffer whose registers stay early gets one more buffer ahead of them.
# A resize leaves the wires as they are, so only the timing is updated
# between tries.
source flow/clock_trim.tcl

# The trim reads the wires from a global route of the new tree. With the
# placement estimate, branches came out up to 10 ps off their routed
# arrivals, late on the wide gated leaves of the decoders and early on the
# small leaves of the free tree.
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route
estimate_parasitics -global_routing

lassign [clock_tree_walk [mean_register_arrivals]] tree_order sink_mean
set report [open $report_file a]
set trimmed 0
set added_trim_buffers 0
foreach inst $tree_order {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [tree_sinks $inst $sink_mean]
  if {[llength $sinks] == 0} {
    continue
  }
  set before [sinks_gap $sinks]
  if {abs($before) <= $trim_window} {
    continue
  }
  set gap [best_size $inst $sinks $trim_cells $trim_slew]
  set net [[$inst getFirstOutput] getNet]
  set leaf [expr {[llength [$net getITerms]] == [llength $sinks] + 1}]
  if {$leaf && $gap < -$trim_window} {
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name tree_trim -net_name tree_trim]
    global_route -end_incremental
    estimate_parasitics -global_routing
    set gap [best_size [$block findInst [get_full_name $buffer]] $sinks $trim_cells $trim_slew]
    incr added_trim_buffers
  }
  incr trimmed
  puts $report [format "tree_trim %s %s sinks %d gap_ps %.1f to %.1f" [$inst getName] \
    [[$inst getMaster] getName] [llength $sinks] $before $gap]
}
puts $report "tree_trim_count $trimmed added_buffers $added_trim_buffers"
close $report
estimate_parasitics -placement

# TIMING REPAIR
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the trees are final.
read_mode_constraints
estimate_parasitics -placement
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# LEGALISATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_summary $report_file
report_scene_timing $report_file
tee -append -file $report_file {report_design_area}
report_checks -path_delay max -scenes func_slow -group_path_count 5 > $report_dir/7_cts_setup_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_slow} -group_path_count 5 > $report_dir/7_cts_hold_paths.rpt

write_stage_output
