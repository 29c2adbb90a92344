{
  "top": "dwb",
  "files": [
    "rtl/dwb_sram_256x128.sv",
    "rtl/dwb_sram_256x64.sv",
    "rtl/dwb_clock_gate.sv",
    "rtl/dwb_ingest.sv",
    "rtl/dwb_fp_engine.sv",
    "rtl/dwb_slot_table.sv",
    "rtl/dwb_buf_bank.sv",
    "rtl/dwb_buf_xbar.sv",
    "rtl/dwb_drain.sv",
    "rtl/dwb_fp_bank.sv",
    "rtl/dwb_fp_xbar.sv",
    "rtl/dwb_descriptor.sv",
    "rtl/dwb_config.sv",
    "rtl/dwb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dwb_tb",
    "files": [
      "model/dwb_model_pkg.sv",
      "tb/dwb_tb_pkg.sv",
      "tb/dwb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=1",
      "+test=table +seed=1",
      "+test=latency +seed=1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=invalidate +seed=1",
      "+test=errors +seed=1",
      "+test=config +seed=1",
      "+test=staging +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dwb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dwb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
