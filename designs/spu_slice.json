{
  "top": "spu_slice",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/append_allocator.sv",
    "rtl/block_count.sv",
    "rtl/boundary_count.sv",
    "rtl/clock_gate.sv",
    "rtl/delta_store.sv",
    "rtl/diff_compactor.sv",
    "rtl/fold_sequencer.sv",
    "rtl/line_index.sv",
    "rtl/ones_count.sv",
    "rtl/record_expander.sv",
    "rtl/slice_port.sv",
    "rtl/spu_slice.sv",
    "rtl/sram_256x64.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "spu_tb",
    "files": [
      "rtl/bus_stage.sv",
      "rtl/clock_reset.sv",
      "rtl/control_regs.sv",
      "rtl/fold_mux.sv",
      "rtl/grant_merge_stage.sv",
      "rtl/merge_stage.sv",
      "rtl/page_distributor.sv",
      "rtl/return_mux.sv",
      "rtl/spu_top.sv",
      "rtl/sync_reset.sv",
      "model/spu_ref_pkg.sv",
      "tb/spu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spu_slice/config.mk",
    "sdc": [
      "constraints/spu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}