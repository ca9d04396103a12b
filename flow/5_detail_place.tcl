source flow/settings.tcl
load_stage_input
read_sdc $func_sdc
set_dont_use $dont_use_cells

# CHANNELS
# The partial blockages in the macro channels only steer global placement.
# Repair and legalisation may fill the channels with hold and staging cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
# The functional mode holds scan_en and test_mode constant, which would keep
# them out of the repair. They are released for it, so that scan_en gets its
# buffer tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

# Every switching port gets a buffer of its own, so that the pin sees one
# known load and the sign-off's electrical check finds a buffer there.
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALISATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
tee -file $report_dir/5_detail_place.rpt {report_worst_slack -max -digits 1}
tee -append -file $report_dir/5_detail_place.rpt {report_tns -max -digits 1}
tee -append -file $report_dir/5_detail_place.rpt {report_design_area}
report_checks -path_delay max -group_path_count 5 > $report_dir/5_detail_place_paths.rpt

write_stage_output
