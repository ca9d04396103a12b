source flow/settings.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(IN_DB)
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc snap_down {value step {base 0.0}} {
  return [expr {$base + floor(($value - $base) / $step + 1e-6) * $step}]
}

proc snap_up {value step {base 0.0}} {
  return [expr {$base + ceil(($value - $base) / $step - 1e-6) * $step}]
}

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]
      && ![regexp $synchronizer_pattern [$inst getName]]} {
    set scan_master [$db findMaster SDFHx${drive}_$flavour]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}
set hold_area [expr {$hold_cell_count * [master_area [$db findMaster $hold_cell_master]]}]
set tree_area [expr {$tree_and_repair_share * $cell_area}]
set planned_area [expr {$cell_area + $scan_growth + $hold_area + $tree_area + $macro_area}]
set core_target [expr {$planned_area / $target_utilization}]
set core_width [snap_up [expr {sqrt($core_target / $aspect_ratio)}] $macro_step_x]
set core_height [snap_up [expr {$core_width * $aspect_ratio}] $macro_step_y]
puts "planned area [format %.0f $planned_area] um2, derived core [format %.3f $core_width] x [format %.3f $core_height] um"

# The outline froze at RTL freeze. The derivation above is kept and printed,
# and the frozen size is used from here on.
set core_width $frozen_core_width
set core_height $frozen_core_height

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Tracks start a quarter pitch in. M2 follows the cell pins, with seven
# tracks in each row and the first one 45 nm above the row edge.
set track_pitch [dict create]
foreach {layer pitch_x pitch_y} {
  M1 0.036 0.036
  M3 0.036 0.036
  M4 0.036 0.048
  M5 0.048 0.048
  M6 0.048 0.064
  M7 0.064 0.064
  M8 0.080 0.080
  M9 0.080 0.080
} {
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y \
    -x_offset [expr {$pitch_x / 4}] -y_offset [expr {$pitch_y / 4}]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  dict set track_pitch $layer [expr {$direction eq "VERTICAL" ? $pitch_x : $pitch_y}]
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height -y_offset $y_offset
}

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set completion_macros [macros_of fakeregfile_64x64]
set ram_macros [macros_of fakeram7_256x32]
if {[llength $completion_macros] != 8 || [llength $ram_macros] != 2} {
  error "expected 8 fakeregfile_64x64 and 2 fakeram7_256x32, found [llength $completion_macros] and [llength $ram_macros]"
}
set map_ram [lsearch -inline -regexp $ram_macros $map_ram_pattern]
set counter_ram [lsearch -inline -regexp $ram_macros $counter_ram_pattern]
if {$map_ram eq "" || $counter_ram eq ""} {
  error "map RAM ($map_ram_pattern) or counter RAM ($counter_ram_pattern) not found among $ram_macros"
}

set regfile [$db findMaster fakeregfile_64x64]
set ram [$db findMaster fakeram7_256x32]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set ram_height [um [$ram getHeight]]
set pair_offset [expr {$pair_pitches * $m9_pitch}]

# Ring stages are fenced against the north and south edges, under and over
# the ring pins, which are centred on the die.
set ring_bits [llength [get_ports ring_in_*]]
set ring_span [expr {$ring_bits * $ring_pin_pitch / 2}]
set ring_left [snap_down [expr {($die_width - $ring_span) / 2}] $macro_step_x]
set ring_right [expr {$ring_left + $ring_span}]
set scan_flop_area [master_area [$db findMaster SDFHx1_ASAP7_75t_R]]
set ring_rows [expr {int(ceil($ring_bits * $scan_flop_area / ($ring_fence_density * $ring_span * $row_height)))}]
set ring_depth [expr {min($ring_rows * $row_height, $ring_fence_depth)}]
set north_fence [list $ring_left [expr {$core_top - $ring_depth}] $ring_right $core_top]
set south_fence [list $ring_left $core_bottom $ring_right [expr {$core_bottom + $ring_depth}]]

# Completion macros stand in two groups, north-west and south-west, each of
# two facing pairs (MY on the left, R0 on the right). The groups end at the
# middle of the die, so that they border the west third and leave the east
# half to the decoders.
set left_column [snap_down [expr {$die_width / 2 - $pair_offset - $regfile_width}] $macro_step_x]
set right_column [expr {$left_column + $pair_offset}]
set pair_centre [expr {$left_column + ($pair_offset + $regfile_width) / 2}]
set stack_pitch [snap_up [expr {$regfile_height + $macro_halo_y}] $macro_step_y]
set group_height [expr {$stack_pitch + $regfile_height}]

# Bump rows lie on a half-pitch grid centred on the die, VDD on the even rows
# and VSS on the odd ones. Each group is centred on the VSS row nearest the
# fence that it borders, so that a VSS bump lies between its two macros and
# a VDD bump over each of them.
set bump_step [expr {$bump_pitch / 2}]
set bump_rows [expr {int(($die_height - $bump_pad) / $bump_step) + 1}]
set bump_first_row [expr {($die_height - ($bump_rows - 1) * $bump_step) / 2}]
set vss_rows {}
for {set row 1} {$row < $bump_rows} {incr row 2} {
  lappend vss_rows [expr {$bump_first_row + $row * $bump_step}]
}
set north_lower [snap_down [expr {[lindex $vss_rows end] - $group_height / 2 + $macro_step_y / 2}] $macro_step_y]
set south_lower [snap_down [expr {[lindex $vss_rows 0] - $group_height / 2 + $macro_step_y / 2}] $macro_step_y]
if {$north_lower + $group_height + $macro_halo_y > [lindex $north_fence 1] ||
    $south_lower - $macro_halo_y < [lindex $south_fence 3]} {
  error "completion groups centred on the VSS rows [lindex $vss_rows 0] and [lindex $vss_rows end] overlap a ring fence"
}
set group_rows [list \
  [expr {$north_lower + $stack_pitch}] $north_lower \
  [expr {$south_lower + $stack_pitch}] $south_lower]

set macro_places {}
foreach y $group_rows index {0 2 4 6} {
  lappend macro_places [lindex $completion_macros $index] $left_column $y MY
  lappend macro_places [lindex $completion_macros [expr {$index + 1}]] $right_column $y R0
}

# The map RAM faces the queue and the AXI pins across the west third, and the
# counter RAM faces the decoders in the east third. Both sit against the north
# edge, each under the bump column 50 um beside the pairs, centred on the gap
# between two M9 straps nearest that column, as the pairs are.
set ram_y [snap_down [expr {$core_top - $ram_height}] $macro_step_y]
set ram_width [um [$ram getWidth]]
set ram_offset [expr {$m9_pitch / 2 * round($bump_pitch / ($m9_pitch / 2))}]
set map_x [expr {$pair_centre - $ram_offset - $ram_width / 2}]
set counter_x [expr {$pair_centre + $ram_offset - $ram_width / 2}]
if {$counter_x < $ring_right} {
  error "counter RAM at $counter_x overlaps the ring fence, which ends at $ring_right"
}
lappend macro_places $map_ram $map_x $ram_y R0
lappend macro_places $counter_ram $counter_x $ram_y MY

foreach {name x y orient} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# RING FENCES
foreach {fence_name stage box} [list ring_north u_ring_north $north_fence ring_south u_ring_south $south_fence] {
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $fence_name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^${stage}\[./\]" [$inst getName]] && [regexp {^DFFHQN} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != $ring_bits} {
    error "$stage holds $members flops in its fence, expected $ring_bits"
  }
  dict set fence_members $fence_name $members
}

# KEEP-OUTS
# Every gap between two obstacles, or between an obstacle and the core edge,
# that is narrower than a channel is kept free of cells, so that none lands
# in a sliver it cannot leave. The channels themselves get a partial
# blockage that keeps room for the staging and hold cells.
set channel_width [expr {$pair_offset - $regfile_width}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
lappend obstacles $north_fence $south_fence

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

proc crosses_any {box obstacles} {
  lassign $box x0 y0 x1 y1
  foreach other $obstacles {
    lassign $other ox0 oy0 ox1 oy1
    if {[overlap $x0 $x1 $ox0 $ox1] > 1e-3 && [overlap $y0 $y1 $oy0 $oy1] > 1e-3} {
      return 1
    }
  }
  return 0
}

set keepouts {}
foreach a $obstacles {
  lassign $a ax0 ay0 ax1 ay1
  foreach {gap x0 y0 x1 y1} [list \
    [expr {$ax0 - $core_left}] $core_left $ay0 $ax0 $ay1 \
    [expr {$core_right - $ax1}] $ax1 $ay0 $core_right $ay1 \
    [expr {$ay0 - $core_bottom}] $ax0 $core_bottom $ax1 $ay0 \
    [expr {$core_top - $ay1}] $ax0 $ay1 $ax1 $core_top] {
    if {$gap > 1e-3 && $gap < $channel_width - 1e-3 && ![crosses_any [list $x0 $y0 $x1 $y1] $obstacles]} {
      lappend keepouts [list $x0 $y0 $x1 $y1]
    }
  }
  foreach b $obstacles {
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    if {$gap_x > 1e-3 && $gap_x < $channel_width - 1e-3 && [overlap $ay0 $ay1 $by0 $by1] > 0} {
      lappend keepouts [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$gap_y > 1e-3 && $gap_y < $channel_width - 1e-3 && [overlap $ax0 $ax1 $bx0 $bx1] > 0} {
      lappend keepouts [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}

# A keep-out has its rows cut rather than a placement blockage, so that no
# tap or end cap is placed inside it.
foreach box $keepouts {
  lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$row_box xMin]
    set right [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $left) / $site_step}]
    set right_start [expr {$left + (($x1 - $left + $site_step - 1) / $site_step) * $site_step}]
    set right_sites [expr {($right - $right_start) / $site_step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $left_sites $site_step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $y $orient HORIZONTAL $right_sites $site_step
    }
  }
}

set channels {}
foreach y $group_rows {
  set box [list [expr {$left_column + $regfile_width}] $y $right_column [expr {$y + $regfile_height}]]
  create_blockage -region $box -max_density $channel_density
  lappend channels $box
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# A cell needs a tap within the tap distance on both of its wells, and each
# well is shared with the row above or below. Rows cut short beside macros
# can miss that, so every row is walked against its own taps and those of the
# row sharing each well, and a tap is added in the middle of any stretch that
# is too long.
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [dbu $tap_distance]
set row_step [dbu $row_height]
set tap_centres [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend tap_centres $y [expr {$x + $tap_width / 2}]
  }
}

proc taps_between {y low high} {
  set found {}
  if {[dict exists $::tap_centres $y]} {
    foreach x [dict get $::tap_centres $y] {
      if {$x >= $low && $x <= $high} {
        lappend found $x
      }
    }
  }
  return $found
}

# Row ends count as mirrors, so that a tap must lie within reach of each end.
proc longest_stretch {centres low high} {
  set centres [lsort -integer $centres]
  if {[llength $centres] == 0} {
    return [list [expr {2 * $low - $high}] [expr {2 * $high - $low}]]
  }
  set stops [concat [list [expr {2 * $low - [lindex $centres 0]}]] $centres [list [expr {2 * $high - [lindex $centres end]}]]]
  set worst {0 0}
  foreach left [lrange $stops 0 end-1] right [lrange $stops 1 end] {
    if {$right - $left > [lindex $worst 1] - [lindex $worst 0]} {
      set worst [list $left $right]
    }
  }
  return $worst
}

set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  set y [$box yMin]
  set site [[$row getSite] getWidth]
  while {1} {
    set own [taps_between $y $low $high]
    set below [longest_stretch [concat $own [taps_between [expr {$y - $row_step}] $low $high]] $low $high]
    set above [longest_stretch [concat $own [taps_between [expr {$y + $row_step}] $low $high]] $low $high]
    set stretch [expr {[lindex $below 1] - [lindex $below 0] >= [lindex $above 1] - [lindex $above 0] ? $below : $above}]
    if {[lindex $stretch 1] - [lindex $stretch 0] <= 2 * $reach} {
      break
    }
    set centre [expr {max($low, min($high, ([lindex $stretch 0] + [lindex $stretch 1]) / 2))}]
    set x [expr {$low + (($centre - $tap_width / 2 - $low) / $site) * $site}]
    set x [expr {max($low, min($high - $tap_width, $x))}]
    set inst [odb::dbInst_create $block $tap "TAP_ROW_[incr added_taps]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend tap_centres $y [expr {$x + $tap_width / 2}]
  }
}

# PINS
proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return $names
}

# Buses whose bit order matters are placed pin by pin, spread evenly over
# their stretch of edge and alternating between two layers, each pin on a
# track of its own layer.
proc on_track {value layer} {
  set pitch [dict get $::track_pitch $layer]
  set offset [expr {$pitch / 4}]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_in_order {names edge low high layers} {
  set step [expr {double($high - $low) / [llength $names]}]
  set length 0.24
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
    set along [on_track [expr {$low + ($index + 0.5) * $step}] $layer]
    switch $edge {
      north {set location [list $along [expr {$::die_height - $length / 2}]]; set size [list $width $length]}
      south {set location [list $along [expr {$length / 2}]]; set size [list $width $length]}
      east {set location [list [expr {$::die_width - $length / 2}] $along]; set size [list $length $width]}
      west {set location [list [expr {$length / 2}] $along]; set size [list $length $width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Ring bits keep the same order and x on both edges, so that each bit runs
# straight down on M5 or M7.
set ring_order {}
for {set bit 0} {$bit < $ring_bits - 1} {incr bit} {
  lappend ring_order data\[$bit\]
}
lappend ring_order valid
place_in_order [lmap bit $ring_order {string cat ring_in_ $bit}] north $ring_left $ring_right $vertical_pin_layers
place_in_order [lmap bit $ring_order {string cat ring_out_ $bit}] south $ring_left $ring_right $vertical_pin_layers

# DFI pins interleave the write and read nibbles of each device lane, beat by
# beat from the middle of the east edge outwards, subchannel 0 to the north.
proc dfi_order {channel} {
  set order {}
  for {set beat 0} {$beat < 8} {incr beat} {
    for {set device 0} {$device < 10} {incr device} {
      foreach bus {wrdata rddata} {
        for {set bit 0} {$bit < 4} {incr bit} {
          lappend order "${channel}_$bus\[[expr {40 * $beat + 4 * $device + $bit}]\]"
        }
      }
    }
    if {$beat == 3} {
      lappend order ${channel}_wrdata_en ${channel}_rddata_valid
    }
  }
  return $order
}

set pin_margin 2.0
set middle [expr {$die_height / 2}]
place_in_order [dfi_order dfi0] east [expr {$middle + 0.5}] [expr {$core_top - $pin_margin}] $horizontal_pin_layers
place_in_order [lreverse [dfi_order dfi1]] east [expr {$core_bottom + $pin_margin}] [expr {$middle - 0.5}] $horizontal_pin_layers

# Write and completion data enter through the corridor between the
# completion groups, bit by bit in turn, so that bit i of both buses has the
# same height. The north-west group holds bits 0 to 255 and the south-west
# group bits 256 to 511, so the bits run from north to south and no bus
# turns across a macro. The pair order alternates with the bit, so that each
# bus uses both pin layers.
set corridor_low [expr {[lindex $group_rows 2] + $regfile_height}]
set corridor_high [lindex $group_rows 1]
set data_order {}
for {set bit 511} {$bit >= 0} {incr bit -1} {
  set pair [list "wd_rsp_data\[$bit\]" "cpl_data\[$bit\]"]
  lappend data_order {*}[expr {$bit % 2 ? [lreverse $pair] : $pair}]
}
place_in_order $data_order west $corridor_low $corridor_high $horizontal_pin_layers

# The other interfaces get a stretch of edge each, and the placer orders
# their pins for wire length. The request pins and the handshake pins of the
# data buses take the west edge below the corridor.
set pin_regions [list \
  [ports_matching axi_*] "top:${pin_margin}-[expr {$ring_left - $pin_margin}]" \
  [ports_matching {clk rst_n irq scan_en test_mode scan_in* scan_out*}] "top:[expr {$ring_right + $pin_margin}]-[expr {$die_width - $pin_margin}]" \
  [ports_matching {sch0_* sch1_*}] "bottom:${pin_margin}-[expr {$ring_left - $pin_margin}]" \
  [ports_matching {req_* wd_req_* wd_rsp_valid cpl_valid cpl_ready cpl_tag* cpl_write cpl_error}] \
    "left:${pin_margin}-[expr {$corridor_low - $pin_margin}]"]

set assigned [concat [ports_matching {ring_* dfi0_* dfi1_*}] $data_order]
foreach {names region} $pin_regions {
  lappend assigned {*}$names
}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {[lsearch -exact $assigned $name] < 0} {
    error "port $name has no edge in the floorplan"
  }
}

foreach {names region} $pin_regions {
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

# POWER GRID
# Rails on M1 and M2 and the macros' M4 stripes run horizontally. They reach
# M9 by via stacks wherever they cross an M9 strap of their net. M8 straps run
# along the middle of every row, the nets alternating, narrow enough that the
# stacks of the rails on either side pass them, and tie the M9 straps
# together. Every macro has two whole M9 straps of each net over its stripes.
# The rails' stacks are two cuts wide to keep M3 to M7 free for signals. The
# macros' stacks take up to six cuts, since a macro draws its current through
# the few places where its stripes cross a strap of their net. Eight cuts
# made the M7 pads 0.83 um wide, over the rule's 0.64 um for M7 across its
# direction.
# The macros cut the M8 straps, so a macro column and the channel beside it
# are fed along their M9 straps alone, and the bump column over the pair
# feeds the two straps of each net nearest the channel directly. With one
# strap of each net a macro and the VSS bumps 20 um beside the pairs, VSS
# dropped 54 mV at the completion macros in sign-off.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# The offset gives the centre line of the first M8 strap, which must be
# exactly mid-row. Half a strap width lower, the rail stacks below it came
# within 35 nm on M8 (40 nm rule) and 55 nm on V8 (57 nm rule).
set m8_offset [expr {2.5 * $row_height}]
set m9_offset [expr {fmod($pair_centre + $m9_pitch / 4 - $core_left, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset $m8_offset -spacing [expr {$m8_pitch / 2 - $m8_width}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -offset $m9_offset -spacing [expr {$m9_pitch / 2 - $m9_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns $macro_stack_columns

# Fault files are only written when there is a fault, so old ones go first.
foreach name {failed_vias grid_VDD grid_VSS} {
  file delete -force $report_dir/1_floorplan_$name.rpt
}
pdngen -failed_via_report $report_dir/1_floorplan_failed_vias.rpt

check_power_grid -net VDD -floorplanning -error_file $report_dir/1_floorplan_grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/1_floorplan_grid_VSS.rpt

# REPORTS
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}

set report [open $report_dir/1_floorplan.rpt w]
puts $report "die_um [format "%.3f %.3f" $die_width $die_height]"
puts $report "core_um [format "%.3f %.3f" $core_width $core_height]"
puts $report "core_origin_um [format "%.3f %.3f" $core_left $core_bottom]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "hold_cell_area_um2 [format %.1f $hold_area]"
puts $report "tree_and_repair_area_um2 [format %.1f $tree_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "planned_utilization [format %.3f [expr {$planned_area / ($core_width * $core_height)}]]"
puts $report "utilization [format %.3f [expr {$placed_area / ($core_width * $core_height)}]]"
puts $report "scan_flops $flop_count"
puts $report "channel_um [format %.3f $channel_width]"
foreach {name x y orient} $macro_places {
  puts $report "macro $name [format {%.3f %.3f} $x $y] $orient"
}
foreach {fence_name box} [list ring_north $north_fence ring_south $south_fence] {
  puts $report "fence $fence_name [format {%.3f %.3f %.3f %.3f} {*}$box] [dict get $fence_members $fence_name]"
}
foreach box $keepouts {
  puts $report "keepout [format {%.3f %.3f %.3f %.3f} {*}$box]"
}
foreach box $channels {
  puts $report "blockage channel [format {%.3f %.3f %.3f %.3f} {*}$box] $channel_density"
}
puts $report "added_taps $added_taps"
close $report

report_design_area
write_stage_output
