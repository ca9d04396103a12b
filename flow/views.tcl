source flow/settings.tcl
source flow/closure.tcl

# One corner a session: with several loaded, every Liberty view would take
# the slow corner's clock-to-output and hide hold misses at the top. The
# shift constraints need a session of their own as well, since the two
# modes' constraints would mix in one.
set corner $::env(CORNER)
set ::SIGNOFF_CORNER [dict get $corner_names $corner]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stem $::env(OUT_DB)
set view_dir [file dirname $stem]
file mkdir $view_dir
read_db $::env(IN_DB)
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_parasitics_model
set ::clock_tree_built 1

if {$mode eq "shift"} {
  read_spef ${stem}_$corner.spef
  read_sdc $shift_sdc
  write_sdc ${stem}_shift.sdc
  exit
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the SPEF is the same at every
# corner. It is written for each all the same, as the top reads one a corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${stem}_$corner.spef
read_spef ${stem}_$corner.spef

# CONSTRAINTS
# The Liberty view is timed without the driving cells of the inputs, which
# would otherwise be counted into every arc of the model. They are put back
# for the SDC view.
set sdc_file [open $func_sdc]
set sdc_lines [split [read $sdc_file] "\n"]
close $sdc_file
set driver_lines [lsearch -all -inline -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {[llength $driver_lines] == 0} {
  error "$func_sdc sets no driving cell"
}
set model_sdc $view_dir/func_without_drivers.sdc
set model_file [open $model_sdc w]
puts $model_file [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}] "\n"]
close $model_file
read_sdc $model_sdc

# LIBERTY
write_timing_model -library_name ${design_name}_$corner ${stem}_$corner.lib

# LAYOUT VIEWS
# The abstract, the netlist and the constraints do not depend on the corner
# and are written once, from the typical session.
if {$corner eq "typical"} {
  foreach line $driver_lines {
    eval $line
  }
  write_sdc ${stem}_func.sdc
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_verilog -remove_cells $physical_cells $stem.v
}
