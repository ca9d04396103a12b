rtl/lsc_gf_pkg.sv
rtl/lsc_clock_gate.sv
rtl/lsc_enc_ind.sv
rtl/lsc_enc_pair.sv
rtl/lsc_wr_path.sv
tests/unit/lsc_rs_model_pkg.sv
tests/unit/lsc_wr_path_tb.sv
