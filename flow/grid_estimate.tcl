# The flow's estimate of the static drop on one supply, at the load that the
# sign-off judges: each macro at its Liberty power plus the specification's
# figure. Cells take their power from a sign-off power report where one is
# given (instance, cell, internal, switching, leakage, total in watts), since
# the timer's default activity is about half again the workload's, and from
# the timer otherwise. It judges a grid or floorplan change on a placed
# database before routing.
source flow/settings.tcl
read_libraries
read_db $::env(IN_DB)
read_sdc $func_sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)

# LAYER RESISTANCE
# Ohms a square and a cut, the extraction rules' values. The platform leaves
# M8 and M9 without one.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# MACRO POWER
# The specification's macro power, which the sign-off adds to each macro's
# Liberty power.
set macro_extra_mw {fakeregfile_64x64 2.0 fakeram7_256x32 0.8}
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_extra_mw $master]} {
    set name [$inst getName]
    set liberty_watts [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} $name]] [sta::cmd_scene]] 3]
    set watts [expr {$liberty_watts + [dict get $macro_extra_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst $name -power $watts
    puts [format "macro %s %.3f mW" $name [expr {$watts * 1e3}]]
    incr macros
  }
}
if {$macros != 10} {
  error "found $macros macros, expected 10"
}

# CELL POWER
set reported 0
if {[info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne ""} {
  set report [open $::env(POWER_REPORT)]
  gets $report
  while {[gets $report line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {[dict exists $macro_extra_mw $cell] || $total == 0} {
      continue
    }
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst ne "NULL"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $total
      incr reported
    }
  }
  close $report
  if {$reported == 0} {
    error "no instance of $::env(POWER_REPORT) is in the design"
  }
}
puts "cells_from_report $reported"

# SOURCES
# One 1.6 um source at each feed point of the net in the bump file.
set bump_file [open $::env(BUMPS)]
set text [read $bump_file]
close $bump_file
if {![regexp "\n$net_name = \\\[(.*?)\n\\\]" $text all section]} {
  error "$::env(BUMPS) lists no feed points of $net_name"
}
set sources [open $::env(OUT).sources w]
set count 0
foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $section] {
  puts $sources "$x, $y, 1.6, [expr {$net_name eq "VDD" ? 0.7 : 0.0}]"
  incr count
}
close $sources
if {$count == 0} {
  error "no feed points of $net_name in $::env(BUMPS)"
}
puts "sources $count"
analyze_power_grid -net $net_name -voltage_file $::env(OUT) -vsrc $::env(OUT).sources

# The network as a SPICE deck, for splitting the drop by layer.
if {[info exists ::env(SPICE)] && $::env(SPICE) ne ""} {
  write_pg_spice -net $net_name -vsrc $::env(OUT).sources $::env(SPICE)
}
