{
  "top": "spray_slice",
  "files": [
    "build/eco/trimmed_cut/source/rtl/spray_pkg.sv",
    "build/eco/trimmed_cut/source/rtl/spray_slice.sv",
    "build/eco/trimmed_cut/source/rtl/spray_slice_queue.sv",
    "build/eco/trimmed_cut/source/rtl/spray_issue.sv",
    "build/eco/trimmed_cut/source/rtl/spray_cursor_registers.sv",
    "build/eco/trimmed_cut/source/rtl/spray_scoreboard.sv",
    "build/eco/trimmed_cut/source/rtl/spray_sram.sv",
    "build/eco/trimmed_cut/source/rtl/spray_selector.sv",
    "build/eco/trimmed_cut/source/rtl/spray_update_source.sv",
    "build/eco/trimmed_cut/source/rtl/spray_path_update.sv",
    "build/eco/trimmed_cut/source/rtl/spray_lfsr.sv",
    "build/eco/trimmed_cut/source/rtl/spray_scanner.sv",
    "build/eco/trimmed_cut/source/rtl/spray_result_fifo.sv",
    "build/eco/trimmed_cut/source/rtl/spray_clock_gate.sv",
    "build/eco/trimmed_cut/source/rtl/spray_reset_seen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "spray_tb",
    "files": [
      "build/eco/trimmed_cut/source/rtl/spray_top.sv",
      "build/eco/trimmed_cut/source/rtl/spray_reset_sync.sv",
      "build/eco/trimmed_cut/source/rtl/spray_sync.sv",
      "build/eco/trimmed_cut/source/rtl/spray_ingress.sv",
      "build/eco/trimmed_cut/source/rtl/spray_dispatch.sv",
      "build/eco/trimmed_cut/source/rtl/spray_column_merge.sv",
      "build/eco/trimmed_cut/source/rtl/spray_merge_fifo.sv",
      "build/eco/trimmed_cut/source/rtl/spray_east_merge.sv",
      "build/eco/trimmed_cut/source/rtl/spray_result_port.sv",
      "build/eco/trimmed_cut/source/rtl/spray_registers.sv",
      "build/eco/trimmed_cut/source/rtl/spray_register_access.sv",
      "build/eco/trimmed_cut/source/rtl/spray_register_port.sv",
      "build/eco/trimmed_cut/source/tb/spray_model.sv",
      "build/eco/trimmed_cut/source/tb/spray_traffic.sv",
      "build/eco/trimmed_cut/source/tb/spray_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/trimmed_cut/source/tb/spray_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/spray_slice.func.sdc"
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
