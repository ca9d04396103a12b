rtl/lsc_clock_gate.sv
rtl/lsc_ram_sp256x32.sv
rtl/lsc_err_count.sv
tests/unit/lsc_err_count_tb.sv
