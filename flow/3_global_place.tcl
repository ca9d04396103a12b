source flow/settings.tcl
load_stage_input
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# PLACEMENT
# Timing-driven, because the ring, DFI and completion paths span the die
# within one 1.25 ns cycle. Routability-driven, because the DFI and ring
# buses meet the macros where M6 is the only east-west layer.
global_placement -timing_driven -routability_driven \
  -density $placement_density -random_seed $placement_seed

# REPORTS
estimate_parasitics -placement
tee -file $report_dir/3_global_place.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/3_global_place.rpt {report_tns -max -digits 1}
tee -append -file $report_dir/3_global_place.rpt {report_design_area}
report_unit_placement $report_dir/3_global_place_units.rpt

write_stage_output
