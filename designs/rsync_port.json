{
  "top": "rsync_port",
  "files": [
    "rtl/rsync_pkg.sv",
    "rtl/rsync_sync.sv",
    "rtl/rsync_clock_gate.sv",
    "rtl/rsync_clock_mux.sv",
    "rtl/port_clkmux.sv",
    "rtl/port_rx_parse.sv",
    "rtl/port_rx_hash.sv",
    "rtl/port_desc_cdc.sv",
    "rtl/port_tx_fifo.sv",
    "rtl/port_tx_pace.sv",
    "rtl/rsync_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "clk_mac100", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_mac50", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_mac_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rsync_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/rsync_sram_256x128.sv",
      "rtl/rsync_sram_256x64.sv",
      "rtl/rsync_sram_256x34.sv",
      "rtl/rsync_clkgen.sv",
      "rtl/rsync_ingress_alloc.sv",
      "rtl/rsync_ingress_queue.sv",
      "rtl/rsync_ingress.sv",
      "rtl/rsync_buffer_bank.sv",
      "rtl/rsync_buffer.sv",
      "rtl/rsync_match_time.sv",
      "rtl/rsync_match_bank.sv",
      "rtl/rsync_match_batch.sv",
      "rtl/rsync_match_overflow.sv",
      "rtl/rsync_match.sv",
      "rtl/rsync_flow.sv",
      "rtl/rsync_release_port.sv",
      "rtl/rsync_release.sv",
      "rtl/rsync_regs_core.sv",
      "rtl/rsync_regs.sv",
      "rtl/rsync.sv",
      "tb/rsync_model.sv",
      "tb/rsync_tb_frames.sv",
      "tb/rsync_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=latency",
      "+test=rate_switch",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=hold",
      "+test=sets",
      "+test=flows",
      "+test=pacing",
      "+test=registers",
      "+test=traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rsync_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/rsync_port/config.mk", "sdc": ["flow/rsync_port/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
