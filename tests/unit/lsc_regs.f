rtl/lsc_clock_gate.sv
rtl/lsc_regs.sv
tests/unit/lsc_regs_tb.sv
