source flow/settings.tcl
load_stage_input
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# ROUTING
# The route is kept even with overflow, since this stage exists to show where
# the floorplan runs short of tracks.
set congestion_file $report_dir/6_global_route_congestion.rpt
file delete -force $congestion_file
tee -file $report_dir/6_global_route.rpt [list global_route -verbose -allow_congestion \
  -congestion_report_file $congestion_file]

# REPORTS
estimate_parasitics -global_routing
tee -append -file $report_dir/6_global_route.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/6_global_route.rpt {report_tns -max -digits 1}
report_unit_placement $report_dir/6_global_route_units.rpt

# HOT SPOTS
# Overflow of the congested gcell edges is summed over tiles of 20 um, and
# the nets through the worst tiles are counted by unit or port bus, so that a
# hot spot can be traced to the logic that crowds it.
set tile 20.0
set overflow [dict create]
set crossing [dict create]
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set text [read $handle]
  close $handle
  set pattern {violation type: (\w+) congestion\s+srcs: ([^\n]*)\s+comment: capacity:(\d+) usage:(\d+)[^\n]*\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
  set entries [regexp -all -inline $pattern $text]
  if {[llength $entries] != 9 * [regexp -all {violation type:} $text]} {
    error "$congestion_file holds entries that the hot-spot summary cannot read"
  }
  foreach {match direction sources capacity usage x0 y0 x1 y1} $entries {
    set key [list [expr {int(($x0 + $x1) / 2 / $tile)}] [expr {int(($y0 + $y1) / 2 / $tile)}]]
    dict incr overflow $key [expr {$usage - $capacity}]
    dict incr overflow [list {*}$key $direction] [expr {$usage - $capacity}]
    foreach source $sources {
      set net [string range $source 4 end]
      if {[regexp {^(u_[^./]+)[./]} $net -> owner] || [regexp {^((req|wd|cpl|sch\d|dfi\d|ring_in|ring_out|axi)_\w+?)\[} $net -> owner]} {
        dict incr crossing [list {*}$key $owner]
      } else {
        dict incr crossing [list {*}$key top]
      }
    }
  }
}
set tiles {}
dict for {key value} $overflow {
  if {[llength $key] == 2} {
    lappend tiles [list $key $value]
  }
}
set report [open $report_dir/6_global_route_hot_spots.rpt w]
puts $report "tiles of $tile um with overflow: [llength $tiles]"
foreach entry [lrange [lsort -integer -decreasing -index 1 $tiles] 0 9] {
  lassign $entry key value
  lassign $key column row
  set owners {}
  dict for {owner_key count} $crossing {
    if {[lrange $owner_key 0 1] eq $key} {
      lappend owners [list [lindex $owner_key 2] $count]
    }
  }
  set owners [lrange [lsort -integer -decreasing -index 1 $owners] 0 5]
  set horizontal [expr {[dict exists $overflow [list {*}$key Horizontal]] ? [dict get $overflow [list {*}$key Horizontal]] : 0}]
  puts $report [format "x %5.0f %5.0f  y %5.0f %5.0f  overflow %5d  horizontal %5d  nets %s" \
    [expr {$column * $tile}] [expr {($column + 1) * $tile}] [expr {$row * $tile}] [expr {($row + 1) * $tile}] \
    $value $horizontal [join [lmap owner $owners {join $owner " "}] ", "]]
}
close $report

write_stage_output
