{
  "top": "spu_top",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/append_allocator.sv",
    "rtl/block_count.sv",
    "rtl/boundary_count.sv",
    "rtl/bus_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/control_regs.sv",
    "rtl/delta_store.sv",
    "rtl/diff_compactor.sv",
    "rtl/fold_mux.sv",
    "rtl/fold_sequencer.sv",
    "rtl/grant_merge_stage.sv",
    "rtl/line_index.sv",
    "rtl/merge_stage.sv",
    "rtl/ones_count.sv",
    "rtl/page_distributor.sv",
    "rtl/record_expander.sv",
    "rtl/return_mux.sv",
    "rtl/slice_port.sv",
    "rtl/spu_slice.sv",
    "rtl/spu_top.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spu_tb",
    "files": [
      "model/spu_ref_pkg.sv",
      "tb/spu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fold_stream",
      "+test=same_line",
      "+test=token",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=registers",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/spu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "spu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spu_top/config.mk",
    "sdc": [
      "constraints/spu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}