# ENVIRONMENT
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/pnr/reports
file mkdir $report_dir

# The layout repeats exactly only at a fixed thread count, and the released
# layouts were made at 8. Synthesis and every layout stage run at this count
# whatever THREADS gives the simulations and proofs.
set thread_count 8
set_thread_count $thread_count

set design_name unakite_lsc
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# The constraints scale the macros by the corner that the session times. A
# stage that loads one corner loads the slow one.
set ::SIGNOFF_CORNER SS

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeram7_256x32}
set map_ram_pattern {^u_switch[./]}
set counter_ram_pattern {^u_errors[./]}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Slow corner of every threshold flavour, since synthesis mixes them
set cell_libs {}
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib.gz]
  }
  lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}

proc read_libraries {} {
  foreach lib [concat $::cell_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_parasitics_model {} {
  source $::platform_dir/setRC.tcl
  # The kit leaves the supply layers without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Every stage after the floorplan starts from the previous database.
proc load_stage_input {} {
  read_db $::env(IN_DB)
  read_libraries
  read_parasitics_model
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc write_stage_output {} {
  set stem [file rootname $::env(OUT_DB)]
  write_db $stem.odb
  write_def $stem.def
  write_verilog $stem.v
}

# UNIT PLACEMENT
# Cells of each top-level unit by where they stand: their centre, the box
# that holds the middle 80% of them in x and in y, and their shares of the
# thirds of the core, west to east and south to north.
proc report_unit_placement {path} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set third_x [expr {([$core xMax] - [$core xMin]) / 3.0}]
  set third_y [expr {([$core yMax] - [$core yMin]) / 3.0}]
  set xs [dict create]
  set ys [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    if {![regexp {^(u_[^./]+)[./]} [$inst getName] -> unit]} {
      set unit top
    }
    set box [$inst getBBox]
    dict lappend xs $unit [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend ys $unit [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set report [open $path w]
  puts $report [format "%-14s %6s %7s %7s   %-27s %5s %5s %5s   %5s %5s %5s" \
    unit cells x y "middle 80% box" west mid east south mid north]
  foreach unit [lsort [dict keys $xs]] {
    set row {}
    foreach axis {x y} {
      set values [lsort -integer [dict get [set ${axis}s] $unit]]
      set count [llength $values]
      set low_edge [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]
      set third [set third_$axis]
      set shares {0 0 0}
      set sum 0
      foreach value $values {
        set sum [expr {$sum + $value}]
        set index [expr {min(2, max(0, int(($value - $low_edge) / $third)))}]
        lset shares $index [expr {[lindex $shares $index] + 1}]
      }
      dict set row $axis centre [expr {double($sum) / $count / $dbu}]
      dict set row $axis low [expr {double([lindex $values [expr {int(0.1 * $count)}]]) / $dbu}]
      dict set row $axis high [expr {double([lindex $values [expr {int(0.9 * $count)}]]) / $dbu}]
      dict set row $axis shares [lmap share $shares {expr {round(100.0 * $share / $count)}}]
    }
    puts $report [format "%-14s %6d %7.1f %7.1f   %6.1f %6.1f %6.1f %6.1f %4d%% %4d%% %4d%%   %4d%% %4d%% %4d%%" \
      $unit $count [dict get $row x centre] [dict get $row y centre] \
      [dict get $row x low] [dict get $row y low] [dict get $row x high] [dict get $row y high] \
      {*}[dict get $row x shares] {*}[dict get $row y shares]]
  }
  close $report
}

# ROWS AND LAYERS
set site_name asap7sc7p5t
set row_height 0.270
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}

# FLOORPLAN
# The core is sized for the netlist plus what the later stages add. The scan
# swap is counted exactly from the flops. Hold cells at the macro inputs are
# counted as 2,500 two-input buffers, and the clock tree with repair as 10% of
# the synthesized cell area.
set target_utilization 0.50
set aspect_ratio 1.5
set hold_cell_count 2500
set hold_cell_master BUFx2_ASAP7_75t_R
set tree_and_repair_share 0.10
set core_margin 1.08

# Outline frozen at RTL freeze, derived as above from the synthesized area
set frozen_core_width 155.952
set frozen_core_height 235.440

# Macros sit on a 2.16 um pitch in y (rows and M4 tracks agree there) and on a
# 0.432 um pitch in x (sites and M5 tracks agree there).
set macro_step_x 0.432
set macro_step_y 2.16

# Facing macros stand four M9 pitches apart and leave a channel of 8.92 um.
# The pair is centred on a gap between two M9 straps, so that each macro has
# two whole straps of each net over its stripes, and the two straps nearest
# the channel, one of each net, lie under a bump column.
# A gap between a macro and another macro or the core edge that is narrower
# than a channel holds no cells.
set pair_pitches 4
set macro_halo_x 1.08
set macro_halo_y 0.54
set channel_density 50
set ring_fence_depth 15.0
set ring_fence_density 0.55
set ring_pin_pitch 0.192

# POWER GRID
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m8_width 0.08
set m8_pitch 0.54 ;# a strap of each net in every other row
set m9_width 1.16 ;# 1.0 um apart, the spacing of wires this long
set m9_pitch 4.32
set macro_stack_columns 6 ;# a wider array makes M7 pads over 0.64 um wide across the strap

# BUMPS
# The chip feeds both nets from one bump array on M9. Its columns are 50 um
# apart and carry bumps of both nets, VDD and VSS alternating every 25 um,
# with the rows centred on the die. A column stands over the completion
# pairs, and each completion group is centred on a VSS row.
set bump_pitch 50.0
set bump_pad 16.0

# SCAN
set scan_chain_count 8
set scan_band_height 2.16
set lockup_master DLLx1_ASAP7_75t_R
# Gate between the last flop of each chain and its scan output: an AND with
# scan_en, which holds the output low in function mode.
set scan_out_gate_master AND2x2_ASAP7_75t_R
set synchronizer_pattern {^u_(core|axi)_reset[./]}

# SPARES
set spare_gate_masters {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R
  AO22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
}
set spare_flop_master DFFHQNx1_ASAP7_75t_R
set spare_flop_count 4
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_area_pattern {^u_queue[./]}

# PLACEMENT
set placement_density 0.62
set placement_seed 1

# GLOBAL ROUTING
# A quarter of each layer's tracks is held back for the detailed router. The
# router already counts the supply via stacks and the macros as obstructions,
# which take about a tenth of M4 to M7, so that tenth is part of the quarter
# there. M2 and M3 carry the cells' pin access and keep the full quarter on
# top of their obstructions.
set routing_adjustments {M2-M3 0.25 M4-M7 0.15}
