source flow/settings.tcl
load_stage_input

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Each plain flop is replaced by the scan flop of the same drive and flavour.
# Both have QN only, so the chains will invert. Scan inputs stay open until
# the chains are stitched after placement.
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $synchronizer_pattern $name]} {
    lappend kept "$name $master_name"
    continue
  }
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    error "flop $name is a $master_name, which has no scan equivalent"
  }
  set scan_master [$db findMaster SDFHx${drive}_$flavour]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename ${name}_plain
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $inst
  dict incr swapped "$master_name -> [$scan_master getName]"
}
connect_supplies

# REPORTS
set report [open $report_dir/2_scan_swap.rpt w]
set total 0
dict for {change count} $swapped {
  puts $report "swapped $count $change"
  incr total $count
}
puts $report "swapped_total $total"
foreach line $kept {
  puts $report "kept $line"
}
close $report
puts "Swapped $total flops, kept [llength $kept] synchronizer flops"

write_stage_output
