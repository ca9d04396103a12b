# CLOCKS
# Both clocks shift at 100 MHz from aligned rising edges.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated once the flow has built the tree and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode high bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros' derates depend on the corner
source constraints/macros.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# CORE CLOCK PORTS
# With the synchronizers bypassed, rst_n reaches the core registers directly
# and is timed like any other input.
set core_inputs [get_ports -filter {direction == input} {
  req_* wd_* cpl_*
  sch0_* sch1_*
  dfi0_* dfi1_*
  ring_in_*
  rst_n scan_in* scan_en test_mode
}]
set core_outputs [get_ports -filter {direction == output} {
  req_* wd_* cpl_*
  sch0_* sch1_*
  dfi0_* dfi1_*
  ring_out_*
  irq scan_out*
}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI CLOCK PORTS
set axi_inputs [get_ports -filter {direction == input} {axi_aw* axi_w* axi_b* axi_ar* axi_rready axi_rst_n}]
set axi_outputs [get_ports -filter {direction == output} {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
