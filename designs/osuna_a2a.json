{
  "top": "osuna_a2a",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/a2a_sync.sv",
    "rtl/a2a_reset_sync.sv",
    "rtl/a2a_clk_mux.sv",
    "rtl/a2a_rx_lane.sv",
    "rtl/a2a_rx_align.sv",
    "rtl/a2a_rx_parser.sv",
    "rtl/a2a_link_ctrl.sv",
    "rtl/a2a_frame_builder.sv",
    "rtl/a2a_tx_fifo.sv",
    "rtl/a2a_tx_lane.sv",
    "rtl/a2a_port.sv",
    "rtl/a2a_sram.sv",
    "rtl/a2a_snd_stream.sv",
    "rtl/a2a_snd_window.sv",
    "rtl/a2a_rcv_stage.sv",
    "rtl/a2a_rcv_window.sv",
    "rtl/a2a_mm_reader.sv",
    "rtl/a2a_cmd_decoder.sv",
    "rtl/a2a_chunker.sv",
    "rtl/a2a_hdr_table.sv",
    "rtl/a2a_sem_table.sv",
    "rtl/a2a_rel_hold.sv",
    "rtl/osuna_a2a.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "rx_clk_0", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_1", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_2", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_3", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_4", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_5", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_6", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk_7", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "tx_clk_0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_3", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "rx_rst_n_4", "active": "low", "sync": false},
    {"port": "rx_rst_n_5", "active": "low", "sync": false},
    {"port": "rx_rst_n_6", "active": "low", "sync": false},
    {"port": "rx_rst_n_7", "active": "low", "sync": false},
    {"port": "tx_rst_n_0", "active": "low", "sync": false},
    {"port": "tx_rst_n_1", "active": "low", "sync": false},
    {"port": "tx_rst_n_2", "active": "low", "sync": false},
    {"port": "tx_rst_n_3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "osuna_a2a_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_chunker.sv",
      "tb/tb_env.sv",
      "tb/tb_peer.sv",
      "tb/tb_router.sv",
      "tb/tb_matmul.sv",
      "tb/osuna_a2a_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=crc",
      "+test=double",
      "+test=credit",
      "+test=tails",
      "+test=skew",
      "+test=config",
      "+test=resets",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=directed",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/a2a_ref.py",
  "macros": ["fakeram_256x128", "a2a_port"],
  "platform": "asap7",
  "flow": {
    "config": "flow/osuna_a2a/config.mk",
    "sdc": ["constraints/osuna_a2a.func.sdc"]
  },
  "goal": {"figure": "bench_tx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
