{
  "top": "fretwork_roe",
  "files": [
    "rtl/roe_pkg.sv",
    "rtl/fretwork_roe.sv",
    "rtl/roe_clock_gate.sv",
    "rtl/roe_commit.sv",
    "rtl/roe_context_pack.sv",
    "rtl/roe_context_unpack.sv",
    "rtl/roe_ctx_banks.sv",
    "rtl/roe_dlv_out.sv",
    "rtl/roe_event_counter.sv",
    "rtl/roe_fifo.sv",
    "rtl/roe_first_one.sv",
    "rtl/roe_intake.sv",
    "rtl/roe_issue.sv",
    "rtl/roe_park.sv",
    "rtl/roe_prefix_and.sv",
    "rtl/roe_read.sv",
    "rtl/roe_regs.sv",
    "rtl/roe_reset_sync.sv",
    "rtl/roe_ring_node.sv",
    "rtl/roe_rsd_out.sv",
    "rtl/roe_select.sv",
    "rtl/roe_sram_128x64.sv",
    "rtl/roe_sram_256x64.sv",
    "rtl/roe_sram_64x256.sv",
    "rtl/roe_sweep.sv",
    "rtl/roe_sync2.sv",
    "rtl/roe_wb_buffer.sv",
    "rtl/roe_wheel.sv",
    "rtl/roe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "fretwork_roe_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "model/roe_ref_pkg.sv",
      "tb/fretwork_roe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=park",
      "+test=same_source",
      "+test=wrap",
      "+test=nack",
      "+test=backpressure",
      "+test=ring",
      "+test=init",
      "+test=resets",
      "+test=few_flow",
      "+test=random +seed=1 +passes=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/roe_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}