# Static drop of one supply with the bump feed points as sources, and with
# the macros at the power that the requirements give rather than their
# Liberty power plus that figure. An estimate beside the sign-off's own
# analysis, which adds the two.
source flow/settings.tcl
read_libraries
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(NET)

# LAYER RESISTANCE
# Ohms a square and a cut, the extraction rules' values.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# INSTANCE POWER
# Cells take their total from a power report (instance, cell, internal,
# switching, leakage, total in watts). Macros take the fixed figures.
set macro_watts [dict create fakeregfile_64x64 2.0e-3 fakeram7_256x32 0.8e-3]
set report [open $::env(POWER_REPORT)]
gets $report
set powered 0
while {[gets $report line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {[dict exists $macro_watts $cell]} {
    set total [dict get $macro_watts $cell]
  }
  if {$total == 0} {
    continue
  }
  set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $total
  incr powered
}
close $report
if {$powered == 0} {
  error "no instance of $::env(POWER_REPORT) is in the design"
}
puts "instances_powered $powered"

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
puts "sources $count"
analyze_power_grid -net $net_name -voltage_file $::env(OUT) -vsrc $::env(OUT).sources
