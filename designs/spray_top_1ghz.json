{
  "top": "spray_top",
  "files": [
    "rtl/spray_pkg.sv",
    "rtl/spray_slice.sv",
    "rtl/spray_slice_queue.sv",
    "rtl/spray_issue.sv",
    "rtl/spray_cursor_registers.sv",
    "rtl/spray_scoreboard.sv",
    "rtl/spray_sram.sv",
    "rtl/spray_selector.sv",
    "rtl/spray_update_source.sv",
    "rtl/spray_path_update.sv",
    "rtl/spray_lfsr.sv",
    "rtl/spray_scanner.sv",
    "rtl/spray_result_fifo.sv",
    "rtl/spray_clock_gate.sv",
    "rtl/spray_top.sv",
    "rtl/spray_reset_sync.sv",
    "rtl/spray_sync.sv",
    "rtl/spray_ingress.sv",
    "rtl/spray_dispatch.sv",
    "rtl/spray_column_merge.sv",
    "rtl/spray_merge_fifo.sv",
    "rtl/spray_east_merge.sv",
    "rtl/spray_result_port.sv",
    "rtl/spray_registers.sv",
    "rtl/spray_register_access.sv",
    "rtl/spray_register_port.sv",
    "rtl/spray_reset_seen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spray_tb",
    "files": [
      "tb/spray_model.sv",
      "tb/spray_traffic.sv",
      "tb/spray_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=pairs",
      "+test=recovery",
      "+test=paths",
      "+test=blocking",
      "+test=registers",
      "+test=resets",
      "+test=workload",
      "+test=cases",
      "+test=flows",
      "+test=random +seed=1",
      "+test=rows"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/spray_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "spray_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/spray_top_1ghz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
