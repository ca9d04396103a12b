rtl/lsc_clock_gate.sv
rtl/lsc_ram_sp256x32.sv
rtl/lsc_switch_seq.sv
rtl/lsc_req_queue.sv
tests/unit/lsc_req_queue_tb.sv
