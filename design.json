{
  "top": "rsync",
  "files": [
    "rtl/rsync_pkg.sv",
    "rtl/rsync_sync.sv",
    "rtl/rsync_clock_gate.sv",
    "rtl/rsync_clock_mux.sv",
    "rtl/rsync_sram_256x128.sv",
    "rtl/rsync_sram_256x64.sv",
    "rtl/rsync_sram_256x34.sv",
    "rtl/port_clkmux.sv",
    "rtl/port_rx_parse.sv",
    "rtl/port_rx_hash.sv",
    "rtl/port_desc_cdc.sv",
    "rtl/port_tx_fifo.sv",
    "rtl/port_tx_pace.sv",
    "rtl/rsync_port.sv",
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
    "rtl/rsync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "clk_mac100_0", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_mac100_1", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_mac100_2", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_mac100_3", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "clk_mac50_0", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_mac50_1", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_mac50_2", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_mac50_3", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_mac0_n", "active": "low", "sync": true},
    {"port": "rst_mac1_n", "active": "low", "sync": true},
    {"port": "rst_mac2_n", "active": "low", "sync": true},
    {"port": "rst_mac3_n", "active": "low", "sync": true},
    {"port": "rst_hclk_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rsync_tb",
    "files": ["tb/rsync_model.sv", "tb/rsync_tb_frames.sv", "tb/rsync_tb.sv"],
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
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "rsync_port"],
  "platform": "asap7",
  "flow": {"config": "flow/rsync/config.mk", "sdc": ["flow/rsync/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
