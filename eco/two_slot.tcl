# REGISTERS
# The registers that the change reads or writes, by their RTL names. The
# spare flops beside the queue become the two new credit registers, renamed
# after them, so that the base layout loses no cell.
set registers [dict create]
# The database escapes the brackets of bit indices.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^((u_queue\.(oldest|entry_paired|has_buddy|credit_count|credit_nonzero)|u_sched\.credit_return)[][0-9]*)\$} \
         $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name not found"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# A scan input, or a buffer or hold delay cell that feeds only scan inputs,
# as hold repair puts on the scan path, carries no function.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(HB[0-9]|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach load [[pin_net $inst Y] getITerms] {
    if {[$load getInst] eq $inst || ![$load isInputSignal]} {
      continue
    }
    if {![scan_only $load]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set queue_depth 0
while {[dict exists $registers "u_queue.oldest\[$queue_depth\]"]} {
  incr queue_depth
}
if {$queue_depth == 0} {
  error "no queue entries found"
}
puts $report "queue_entries $queue_depth"

set dead_candidates {}
set availability_gates {}
set removed_insts {}
set touched_nets {}

# NEW CELLS
# Each new cell is placed at the centre of the pins that it connects to,
# and its output gets a net of its own name.
set new_cells {}

# The threshold flavour is R unless the name of the cell ends in _SL or _L.
proc add_cell {master name inputs {output Y}} {
  if {![regexp {_(SL|L)$} $master]} {
    append master _R
  }
  set library_cell [$::db findMaster [regsub {_(R|SL|L)$} $master {_ASAP7_75t_\1}]]
  if {$library_cell eq "NULL"} {
    error "no cell $master in the library"
  }
  set cell [odb::dbInst_create $::block $library_cell eco_$name]
  set xs {}
  set ys {}
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    lappend ::touched_nets [$net getName]
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $cell && [$other isPlaced]} {
        set box [$other getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set out [odb::dbNet_create $::block eco_${name}_y]
  [$cell findITerm $output] connect $out
  lappend ::touched_nets [$out getName]
  if {[llength $xs]} {
    $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $cell setPlacementStatus PLACED
  }
  lappend ::new_cells $cell
  return $out
}

# Moves every load of one net, except the given cells, to another net.
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $keep [$iterm getInst]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    lappend ::touched_nets [$from getName] [$to getName]
    incr moved
  }
  return $moved
}

# OLDEST ENTRY MERGES
# merges = OR over the entries of oldest & paired & has_buddy. It is on
# the pick's path through the credits, so it is built from one-stage SLVT
# gates on the registers' QN outputs: NOR3 gives each entry's term, NOR3 finds
# groups of three without one, NAND finds groups with one, and a last NOR3
# gives no_merge, the complement of merges.
set terms {}
for {set i 0} {$i < $queue_depth} {incr i} {
  lappend terms [add_cell NOR3x1_SL merge_term_$i [list \
    A [pin_net [register "u_queue.oldest\[$i\]"] QN] \
    B [pin_net [register "u_queue.entry_paired\[$i\]"] QN] \
    C [pin_net [register "u_queue.has_buddy\[$i\]"] QN]]]
}
proc reduce {nets size three two name} {
  set outputs {}
  for {set start 0} {$start < [llength $nets]} {incr start $size} {
    set group [lrange $nets $start [expr {$start + $size - 1}]]
    set pins {}
    foreach pin {A B C} net $group {
      if {$net ne ""} {
        lappend pins $pin $net
      }
    }
    if {[llength $group] == 1} {
      error "a group of one in $name"
    }
    lappend outputs [add_cell [expr {[llength $group] == 3 ? $three : $two}] ${name}_[expr {$start / $size}] $pins]
  }
  return $outputs
}
set groups_without [reduce $terms 3 NOR3x2_SL NOR2x2_SL merge_none]
set groups_with [reduce $groups_without 3 NAND3x2_SL NAND2x2_SL merge_some]
if {[llength $groups_with] > 3} {
  error "the merge tree ends in [llength $groups_with] groups"
}
set no_merge [lindex [reduce $groups_with 3 NOR3x2_SL NOR2x2_SL no_merge] 0]
set merges [add_cell INVx1 merges [list A $no_merge]]

# TWO CREDITS AVAILABLE
# two_available = credit_two | (credit_nonzero & credit_return). The
# registers give complements on QN, so OAI21 gives it in one stage.
set core_reset [pin_net [$block findInst u_core_reset.u_bypass] Y]
set spare_index 0
foreach n {0 1} {
  set nonzero_n($n) [pin_net [register "u_queue.credit_nonzero\[$n\]"] QN]
  set return_n($n) [pin_net [register "u_sched.credit_return\[$n\]"] QN]

  set spare [$block findInst spare_flop_$spare_index]
  if {$spare eq "NULL"} {
    error "spare_flop_$spare_index not found"
  }
  incr spare_index
  set two_flop($n) $spare
  # The spare takes the name that synthesis gives the RTL's credit_two
  # register (the credit_nonzero register's name with the field's name
  # changed), so that an equivalence check pairs the two by name.
  set nonzero_name [[register "u_queue.credit_nonzero\[$n\]"] getName]
  set two_name [string map {credit_nonzero credit_two} $nonzero_name]
  if {$two_name eq $nonzero_name || [$block findInst $two_name] ne "NULL"} {
    error "no free name for credit_two\[$n\] from $nonzero_name"
  }
  if {![$spare rename $two_name]} {
    error "spare_flop_[expr {$spare_index - 1}] could not be renamed $two_name"
  }
  puts $report "credit_two_register $n [$spare getName]"
  set two_n($n) [odb::dbNet_create $block eco_credit_two_${n}_n]
  [$spare findITerm QN] connect $two_n($n)
  lappend touched_nets [$two_n($n) getName]
  set two_available($n) [add_cell OAI21x1_SL two_available_$n \
    [list A1 $nonzero_n($n) A2 $return_n($n) B $two_n($n)]]
}

# CREDITS AVAILABLE
# The pick reads credit_nonzero | credit_return through one gate a
# subchannel, which gets the revision's availability instead:
# available = merges ? two_available : credit_nonzero | credit_return,
# which is available & (no_merge | two_available).
foreach n {0 1} {
  set gate ""
  foreach iterm [$nonzero_n($n) getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [scan_only $iterm] || [lsearch -exact $new_cells $inst] >= 0} {
      continue
    }
    foreach other [$return_n($n) getITerms] {
      if {[$other getInst] eq $inst} {
        set gate $inst
      }
    }
  }
  if {$gate eq ""} {
    error "no gate combines credit_nonzero\[$n\] and credit_return\[$n\]"
  }
  set gate_master [[$gate getMaster] getName]
  set gate_out [pin_net $gate Y]
  set base_available [add_cell NAND2x2_SL base_available_$n [list A $nonzero_n($n) B $return_n($n)]]
  if {[string match AND2* $gate_master]} {
    set unavailable [add_cell OAI21x1_SL unavailable_$n [list A1 $no_merge A2 $two_available($n) B $base_available]]
    set moved [move_loads $gate_out $unavailable $new_cells]
    set unavailable_of($n) $unavailable
  } elseif {[string match NAND2* $gate_master]} {
    set available [add_cell OA21x2_SL available_$n [list A1 $no_merge A2 $two_available($n) B $base_available]]
    set moved [move_loads $gate_out $available $new_cells]
    set available_of($n) $available
  } else {
    error "[$gate getName] ($gate_master) is not an AND2 or NAND2 of the credit registers"
  }
  lappend dead_candidates $gate
  lappend availability_gates $gate
  puts $report "availability_gate $n [$gate getName] $gate_master loads_moved $moved"
}

# AVAILABILITY IN OTHER GATES
# Synthesis also folded the base availability into other gates of the pick
# (the half picks), as the two registers' complements in one AND term, which
# is the subchannel's unavailability. Each such pair of pins now reads the
# new unavailability on both pins, so that every use of the availability in
# the pick takes the revision's, as the patched RTL has it in all states.
# Gates that read only one of the two (the credit arithmetic) keep it.
proc and_term_pins {master pin_a pin_b} {
  if {[regexp {^N?AND[0-9]} $master]} {
    return [expr {[regexp {^[A-Z]$} $pin_a] && [regexp {^[A-Z]$} $pin_b]}]
  }
  if {[regexp {^AOI?[0-9]} $master]} {
    return [expr {[regexp {^([A-Z])[0-9]$} $pin_a -> letter_a] && [regexp {^([A-Z])[0-9]$} $pin_b -> letter_b] \
                  && $letter_a eq $letter_b}]
  }
  return 0
}
foreach n {0 1} {
  set rewired 0
  foreach iterm [$nonzero_n($n) getITerms] {
    set inst [$iterm getInst]
    set pin_a [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [scan_only $iterm] || [lsearch -exact $new_cells $inst] >= 0
        || [lsearch -exact $availability_gates $inst] >= 0} {
      continue
    }
    set pair ""
    foreach other [$return_n($n) getITerms] {
      if {[$other getInst] eq $inst} {
        set pair $other
      }
    }
    if {$pair eq ""} {
      error "[$inst getName] reads credit_nonzero\[$n\] without the credit return"
    }
    set master [[$inst getMaster] getName]
    set pin_b [[$pair getMTerm] getName]
    if {![and_term_pins $master $pin_a $pin_b]} {
      error "[$inst getName] ($master) reads the credit registers of subchannel $n on $pin_a and $pin_b, not in one AND term"
    }
    if {![info exists unavailable_of($n)]} {
      set unavailable_of($n) [add_cell INVx1_SL unavailable_$n [list A $available_of($n)]]
    }
    foreach term [list $iterm $pair] {
      $term disconnect
      $term connect $unavailable_of($n)
    }
    lappend touched_nets [$nonzero_n($n) getName] [$return_n($n) getName] [$unavailable_of($n) getName]
    puts $report "availability_term $n [$inst getName] $master $pin_a $pin_b"
    incr rewired
  }
  puts $report "availability_terms $n $rewired"
}

# MERGED PICK
# A merged pick outside reset takes two credits on each subchannel, where
# the base counts one.
set both_two [add_cell AND2x2 both_two [list A $two_available(0) B $two_available(1)]]
set merged [add_cell AND3x2 merged [list A $merges B $both_two C $core_reset]]
set merged_n [add_cell NAND3x2 merged_n [list A $merges B $both_two C $core_reset]]

# A two-input multiplexer from an AO22, with the select and its complement
proc mux {name select select_n when_high when_low} {
  return [add_cell AO22x1 $name [list A1 $select A2 $when_high B1 $select_n B2 $when_low]]
}

proc and_of {name nets} {
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set pins {}
  foreach pin {A B C D E} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  return [add_cell [dict get {2 AND2x2 3 AND3x1 4 AND4x1 5 AND5x1} [llength $nets]] $name $pins]
}

proc or_of {name nets} {
  set pins {}
  foreach pin {A B C D E} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  return [add_cell [dict get {2 OR2x2 3 OR3x1 4 OR4x1 5 OR5x1} [llength $nets]] $name $pins]
}

# CREDIT COUNTERS
# The base gives next = count + return - used, with used 0 or 1, which is
# late. A merged pick needs count + return - 2 instead, and credit_two needs
# next > 1. Both come from early values of the counter alone, chosen by the
# late signals in one gate: x2 = count + return - 2 by merged, and next > 1
# by bit 0 of next, which tells used 0 from used 1.
foreach n {0 1} {
  set count_n {}
  set base_next {}
  for {set k 0} {$k < 6} {incr k} {
    set flop [register "u_queue.credit_count\[$n\]\[$k\]"]
    lappend count_n [pin_net $flop QN]
    lappend base_next [pin_net $flop D]
  }
  # The counter's gates read the credit return through a buffer. The
  # return register drives the base's loads too, and with all of these on
  # its output its slew came out 372 ps at SS, over the 320 ps limit.
  set return_late [add_cell BUFx2 return_buffer_$n [list A $return_n($n)]]
  set return_p [add_cell INVx1 return_$n [list A $return_late]]

  # count - 1 and count - 2
  set minus1 [list [lindex $count_n 0]]
  set minus2 [list [add_cell INVx1 minus2_${n}_0 [list A [lindex $count_n 0]]] [lindex $count_n 1]]
  for {set k 1} {$k < 6} {incr k} {
    set borrow [and_of borrow1_${n}_$k [lrange $count_n 0 [expr {$k - 1}]]]
    lappend minus1 [add_cell XNOR2x1 minus1_${n}_$k [list A [lindex $count_n $k] B $borrow]]
    if {$k >= 2} {
      set borrow [and_of borrow2_${n}_$k [lrange $count_n 1 [expr {$k - 1}]]]
      lappend minus2 [add_cell XNOR2x1 minus2_${n}_$k [list A [lindex $count_n $k] B $borrow]]
    }
  }

  # x2 = count + return - 2, and next for a merged pick
  set x2 {}
  for {set k 0} {$k < 6} {incr k} {
    lappend x2 [mux x2_${n}_$k $return_p $return_late [lindex $minus1 $k] [lindex $minus2 $k]]
  }
  set x2_above_one [or_of x2_above_one_$n [lrange $x2 1 5]]
  set x2_nonzero [add_cell OR2x2 x2_nonzero_$n [list A $x2_above_one B [lindex $x2 0]]]

  # count + return > 1 (used 0) and count + return - 1 > 1 (used 1)
  set count_all_low [and_of count_all_low_$n [lrange $count_n 1 5]]
  set count_above_one [add_cell INVx1 count_above_one_$n [list A $count_all_low]]
  set count_zero [add_cell AND2x2 count_zero_$n [list A $count_all_low B [lindex $count_n 0]]]
  set count_not_full [or_of count_not_full_${n} [lrange $count_n 0 4]]
  set count_not_full [add_cell OR2x2 count_not_full_${n}_5 [list A $count_not_full B [lindex $count_n 5]]]
  set count_middle [add_cell NOR2x1 count_middle_$n [list A $count_zero B [add_cell INVx1 count_full_$n [list A $count_not_full]]]]
  set minus1_above_one [or_of minus1_above_one_$n [lrange $minus1 1 5]]
  set above_one_used0 [mux above_one_used0_$n $return_p $return_late $count_middle $count_above_one]
  set above_one_used1 [mux above_one_used1_$n $return_p $return_late $count_above_one $minus1_above_one]

  # Bit 0 of count + return - 1 tells which of the two base values next is.
  set x1_bit0 [add_cell XNOR2x1 x1_bit0_$n [list A [lindex $count_n 0] B $return_late]]
  set x1_bit0_n [add_cell INVx1 x1_bit0_n_$n [list A $x1_bit0]]
  set two_bit0_high [mux two_bit0_high_$n $x1_bit0 $x1_bit0_n $above_one_used1 $above_one_used0]
  set two_bit0_low [mux two_bit0_low_$n $x1_bit0 $x1_bit0_n $above_one_used0 $above_one_used1]
  set two_bit0_low [add_cell AND2x2 two_bit0_low_reset_$n [list A $two_bit0_low B $core_reset]]
  set two_bit0_high [mux two_merged_high_$n $merged $merged_n $x2_above_one $two_bit0_high]
  set two_bit0_low [mux two_merged_low_$n $merged $merged_n $x2_above_one $two_bit0_low]

  # LATE SELECTION
  for {set k 0} {$k < 6} {incr k} {
    set next [mux next_${n}_$k $merged $merged_n [lindex $x2 $k] [lindex $base_next $k]]
    set d [[register "u_queue.credit_count\[$n\]\[$k\]"] findITerm D]
    $d disconnect
    $d connect $next
  }
  set base_bit0_n [add_cell INVx1 base_bit0_n_$n [list A [lindex $base_next 0]]]
  set two_next [mux two_next_$n [lindex $base_next 0] $base_bit0_n $two_bit0_high $two_bit0_low]
  set d [$two_flop($n) findITerm D]
  lappend dead_candidates [[[$d getNet] getFirstOutput] getInst]
  $d disconnect
  $d connect $two_next

  set d [[register "u_queue.credit_nonzero\[$n\]"] findITerm D]
  set base_nonzero [$d getNet]
  $d disconnect
  $d connect [mux nonzero_next_$n $merged $merged_n $x2_nonzero $base_nonzero]
  lappend touched_nets [$base_nonzero getName]
}

# DEAD LOGIC
# Cells whose outputs drive nothing any more are removed, and then their
# drivers in turn, back from the replaced gates and the spare flops' ties.
proc unused {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set queue $dead_candidates
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $removed_insts $inst] >= 0 || ![unused $inst]} {
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  lappend removed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm disconnect
    if {[$iterm isOutputSignal]} {
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend touched_nets [$net getName]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend queue [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
}
puts $report "cells_added [llength $new_cells]"
puts $report "cells_removed [llength $removed]"
foreach line $removed {
  puts $report "removed $line"
}
