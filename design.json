{
  "top": "unakite_lsc",
  "files": [
    "rtl/lsc_gf_pkg.sv",
    "rtl/lsc_clock_gate.sv",
    "rtl/lsc_reset_sync.sv",
    "rtl/lsc_ram_2p64x64.sv",
    "rtl/lsc_ram_sp256x32.sv",
    "rtl/lsc_ring_stage.sv",
    "rtl/lsc_enc_ind.sv",
    "rtl/lsc_enc_pair.sv",
    "rtl/lsc_dec_ind.sv",
    "rtl/lsc_dec_pair.sv",
    "rtl/lsc_regs.sv",
    "rtl/lsc_switch_seq.sv",
    "rtl/lsc_req_queue.sv",
    "rtl/lsc_sched_if.sv",
    "rtl/lsc_err_count.sv",
    "rtl/lsc_wr_path.sv",
    "rtl/lsc_cpl_buf.sv",
    "rtl/unakite_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_unakite_lsc",
    "files": [
      "model/lsc_model_pkg.sv",
      "tb/lsc_tb_pkg.sv",
      "tb/tb_unakite_lsc.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merged",
      "+test=lone_paired",
      "+test=latency",
      "+test=switch",
      "+test=copy_stress",
      "+test=flips",
      "+test=resets",
      "+test=writes",
      "+test=credits",
      "+test=regs",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lsc_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
