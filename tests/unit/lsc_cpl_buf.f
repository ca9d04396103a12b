rtl/lsc_clock_gate.sv
rtl/lsc_ram_2p64x64.sv
rtl/lsc_cpl_buf.sv
tb/models/fakeregfile_64x64.v
tests/unit/lsc_cpl_buf_tb.sv
