# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]

# The AXI clock is clk divided by two outside the block, with rising edges
# aligned, so every crossing between the two is timed as a synchronous path.
create_clock -name axi_clk -period 2500 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagated once the flow has built the tree and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode low keeps both reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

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
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before that.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# REQUESTS AND WRITE DATA
set request_inputs [get_ports -filter {direction == input} {req_* wd_*}]
set request_outputs [get_ports -filter {direction == output} {req_* wd_*}]
set_input_delay {*}$core -max 500 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 500 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# COMPLETIONS
set completion_inputs [get_ports -filter {direction == input} cpl_*]
set completion_outputs [get_ports -filter {direction == output} cpl_*]
set_input_delay {*}$core -max 500 $completion_inputs
set_input_delay {*}$core -min 0 $completion_inputs
set_output_delay {*}$core -max 500 $completion_outputs
set_output_delay {*}$core -min 0 $completion_outputs

# SCHEDULER LINK 0 AND 1
set scheduler_inputs [get_ports -filter {direction == input} {sch0_* sch1_*}]
set scheduler_outputs [get_ports -filter {direction == output} {sch0_* sch1_*}]
set_input_delay {*}$core -max 450 $scheduler_inputs
set_input_delay {*}$core -min 0 $scheduler_inputs
set_output_delay {*}$core -max 450 $scheduler_outputs
set_output_delay {*}$core -min 0 $scheduler_outputs

# DFI 0 AND 1
set dfi_inputs [get_ports -filter {direction == input} {dfi0_* dfi1_*}]
set dfi_outputs [get_ports -filter {direction == output} {dfi0_* dfi1_*}]
set_input_delay {*}$core -max 625 $dfi_inputs
set_input_delay {*}$core -min 0 $dfi_inputs
set_output_delay {*}$core -max 625 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

# MESH RING
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$core -max 600 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set_output_delay {*}$core -max 600 $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# AXI4-LITE
set axi_ports [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*}]
set axi_inputs [get_ports -filter {direction == input} $axi_ports]
set axi_outputs [get_ports -filter {direction == output} $axi_ports]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# INTERRUPT
set_output_delay {*}$core -max 500 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# SCAN
# The scan ports carry no functional data, but they get the default budget so
# that no port is left untimed.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_n and axi_rst_n are asynchronous, and each meets only the first stage of
# its two-flop synchronizer. They still get the budget of their interface, so
# that no input is left without a delay.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 1000 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0 [get_ports axi_rst_n]

# An asynchronous reset is bounded, not timed to a clock edge. One period of
# its own clock leaves the synchronizer a full cycle to settle.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 2500 -from [get_ports axi_rst_n]
# An asynchronous edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
