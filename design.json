{
  "top": "fse_table_stage",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_table_stage_tb",
    "files": [
      "tb/fse_table_model.sv",
      "tb/fse_table_stage_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": null,
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.25",
      "+test=ml53 +seed=1 +period_ns=1.25",
      "+test=close_together +seed=1 +also=config_back_to_back +period_ns=1.25",
      "+test=chunk_edges +seed=1 +period_ns=1.25",
      "+test=repeat +seed=1 +also=of_lowprob_repeat +period_ns=1.25",
      "+test=rle +seed=1 +period_ns=1.25",
      "+test=lowprob +seed=1 +also=of_log5_majority +period_ns=1.25",
      "+test=backpressure +seed=1 +also=descriptor_lead +period_ns=1.25",
      "+test=resets +seed=1 +power_up=held +also=reset_boundary,reset_first_take +period_ns=1.25",
      "+test=ring_config +seed=1 +power_up=release +also=link_status +period_ns=1.25",
      "+test=split_pressure +seed=1 +period_ns=1.25",
      "+test=mark_after_split +seed=1 +period_ns=1.25"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_seq_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 8878"
    ]
  }
}
