rtl/lsc_gf_pkg.sv
rtl/lsc_clock_gate.sv
rtl/lsc_enc_ind.sv
rtl/lsc_enc_pair.sv
rtl/lsc_dec_ind.sv
rtl/lsc_dec_pair.sv
tests/unit/lsc_rs_model_pkg.sv
tests/unit/lsc_codec_tb.sv
