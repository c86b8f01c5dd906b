{
  "top": "oshogbo_rtm",
  "files": [
    "build/eco/repairs/rtl/rtm_pkg.sv",
    "build/eco/repairs/rtl/oshogbo_rtm.sv",
    "build/eco/repairs/rtl/rtm_async_fifo.sv",
    "build/eco/repairs/rtl/rtm_chien_forney.sv",
    "build/eco/repairs/rtl/rtm_clock_gate.sv",
    "build/eco/repairs/rtl/rtm_codeword_buffer.sv",
    "build/eco/repairs/rtl/rtm_config_sync.sv",
    "build/eco/repairs/rtl/rtm_counters.sv",
    "build/eco/repairs/rtl/rtm_decoder.sv",
    "build/eco/repairs/rtl/rtm_elastic_buffer.sv",
    "build/eco/repairs/rtl/rtm_fill_word.sv",
    "build/eco/repairs/rtl/rtm_gearbox_lock.sv",
    "build/eco/repairs/rtl/rtm_key_equation.sv",
    "build/eco/repairs/rtl/rtm_regfile_128x64.sv",
    "build/eco/repairs/rtl/rtm_regfile_32x46.sv",
    "build/eco/repairs/rtl/rtm_regfile_64x64.sv",
    "build/eco/repairs/rtl/rtm_reset_sync.sv",
    "build/eco/repairs/rtl/rtm_ring_node.sv",
    "build/eco/repairs/rtl/rtm_root_count.sv",
    "build/eco/repairs/rtl/rtm_rs_encoder.sv",
    "build/eco/repairs/rtl/rtm_rx_capture.sv",
    "build/eco/repairs/rtl/rtm_rx_transcoder.sv",
    "build/eco/repairs/rtl/rtm_snapshot_sync.sv",
    "build/eco/repairs/rtl/rtm_sync.sv",
    "build/eco/repairs/rtl/rtm_syndromes.sv",
    "build/eco/repairs/rtl/rtm_tx_gearbox.sv",
    "build/eco/repairs/rtl/rtm_tx_output.sv",
    "build/eco/repairs/rtl/rtm_tx_transcoder.sv"
  ],
  "inc": [],
  "defines": {},
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "rx_clk",
      "period_ns": 1.1071,
      "target_ns": 1.1071
    },
    {
      "port": "tx_clk",
      "period_ns": 1.1071,
      "target_ns": 1.1071
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "oshogbo_rtm_tb",
    "files": [
      "build/eco/repairs/tb/rtm_line_pkg.sv",
      "build/eco/repairs/tb/oshogbo_rtm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=errors",
      "+test=lock",
      "+test=config",
      "+test=resets",
      "+test=review",
      "+test=rx_sweep",
      "+test=tx_sweep",
      "+test=snapshot_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/repairs/model/rtm_model/rs.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}