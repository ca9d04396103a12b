# The macros have a typical view only, which stands in at every corner. At SS
# their delays and setup checks are scaled late, and at FF their delays early,
# by the kit's own ratio from TT, with the 5% above on the delays. Elsewhere
# they keep twice that margin, and no hold check goes below its typical value.
# An unknown corner stops here rather than being timed as typical.
if {![info exists ::SIGNOFF_CORNER]} {
  error "SIGNOFF_CORNER is not set"
}
switch -- $::SIGNOFF_CORNER {
  SS {
    set macro_early 0.90
    set macro_late [expr {1.55 * 1.05}]
    set macro_setup 1.55
  }
  TT {
    set macro_early 0.90
    set macro_late 1.10
    set macro_setup 1.0
  }
  FF {
    set macro_early [expr {0.68 * 0.95}]
    set macro_late 1.10
    set macro_setup 1.0
  }
  default {
    error "no macro scale for corner $::SIGNOFF_CORNER"
  }
}
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early $macro_early -cell_delay $macro_cells
set_timing_derate -late $macro_late -cell_delay $macro_cells
set_timing_derate -late $macro_setup -cell_check $macro_cells
