rtl/lsc_clock_gate.sv
rtl/lsc_sched_if.sv
tests/unit/lsc_sched_if_tb.sv
