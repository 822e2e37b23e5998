{
  "top": "chalet_zc",
  "files": [
    "rtl/czc_clock_gate.sv",
    "rtl/czc_sram_64x256.sv",
    "rtl/czc_sram_128x64.sv",
    "rtl/czc_plane_predict.sv",
    "rtl/czc_plane_stats.sv",
    "rtl/czc_tile_in.sv",
    "rtl/czc_stage_buf.sv",
    "rtl/czc_meta_buf.sv",
    "rtl/czc_residual.sv",
    "rtl/czc_group_pack.sv",
    "rtl/czc_window_pack.sv",
    "rtl/czc_packed_buf.sv",
    "rtl/czc_sector_out.sv",
    "rtl/czc_engine.sv",
    "rtl/czc_ingress.sv",
    "rtl/czc_egress.sv",
    "rtl/czc_reset_pipe.sv",
    "rtl/chalet_zc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chalet_zc_tb",
    "files": [
      "tb/chalet_zc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=special",
      "+test=config",
      "+test=framing",
      "+test=reset",
      "+test=r4",
      "+test=stall",
      "+test=random +seed=1505",
      "+test=random +seed=9226"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/czc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "czc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chalet_zc_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
