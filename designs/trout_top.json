{
  "top": "trout_top",
  "files": [
    "rtl/slice/trout_pkg.sv",
    "rtl/common/ring_pkg.sv",
    "rtl/common/ring_agent.sv",
    "rtl/common/ring_bridge.sv",
    "rtl/common/ring_framer.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/ring_root.sv",
    "rtl/common/trout_clock_gate.sv",
    "rtl/common/trout_dcfifo.sv",
    "rtl/common/trout_ram_256x64.sv",
    "rtl/common/trout_regfile_128x64.sv",
    "rtl/common/trout_reset_sync.sv",
    "rtl/common/trout_sync.sv",
    "rtl/slice/tap_capture.sv",
    "rtl/slice/req_filter.sv",
    "rtl/slice/matcher.sv",
    "rtl/slice/lat_bin.sv",
    "rtl/slice/class_count.sv",
    "rtl/slice/hist_bank.sv",
    "rtl/slice/outlier_q.sv",
    "rtl/slice/win_summary.sv",
    "rtl/slice/bus_stage.sv",
    "rtl/slice/slice_csr.sv",
    "rtl/slice/trout_slice.sv",
    "rtl/top/ts_gen.sv",
    "rtl/top/link_rx.sv",
    "rtl/top/merge.sv",
    "rtl/top/trace_buf.sv",
    "rtl/top/top_csr.sv",
    "rtl/top/trout_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "trout_top_tb",
    "files": [
      "model/trout_model_pkg.sv",
      "tb/trout_top_tb_pkg.sv",
      "tb/trout_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=links",
      "+test=ring",
      "+test=irq",
      "+test=hazards",
      "+test=classes",
      "+test=resets",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trout_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "trout_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trout_top.cfg.tcl",
    "sdc": [
      "constraints/trout_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
