{
  "top": "tringa_chip",
  "files": [
    "rtl/tringa_pkg.sv",
    "rtl/tringa_sync.sv",
    "rtl/tringa_reset_sync.sv",
    "rtl/tringa_clock_gate.sv",
    "rtl/tringa_clock_mux.sv",
    "rtl/tringa_sram_1p.sv",
    "rtl/tringa_sram_2p.sv",
    "rtl/tringa_reset_ctrl.sv",
    "rtl/tringa_async_fifo.sv",
    "rtl/tringa_host_if.sv",
    "rtl/tringa_window.sv",
    "rtl/tringa_regs.sv",
    "rtl/tringa_rx_queue.sv",
    "rtl/tringa_read_engine.sv",
    "rtl/tringa_gather.sv",
    "rtl/tringa_elastic_buffer.sv",
    "rtl/tringa_bypass.sv",
    "rtl/tringa_sequence_checker.sv",
    "rtl/tringa_request_epoch.sv",
    "rtl/tringa_retry_control.sv",
    "rtl/tringa_rx.sv",
    "rtl/tringa_tx.sv",
    "rtl/tringa_tap.sv",
    "rtl/tringa_bist_ctrl.sv",
    "rtl/tringa_bist.sv",
    "rtl/tringa_core.sv",
    "rtl/tringa_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "rin_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tringa_tb",
    "files": [
      "tb/tringa_tb_pkg.sv",
      "tb/tringa_reference.sv",
      "tb/tringa_tb_host.sv",
      "tb/tringa_tb_ring.sv",
      "tb/tringa_tb_tap.sv",
      "tb/tringa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_abort",
      "+test=reset_core",
      "+test=reset_rin",
      "+test=reset_chip",
      "+test=ordering",
      "+test=polling",
      "+test=errors",
      "+test=bypass",
      "+test=fairness",
      "+test=receive"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tringa_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "flow/sdc/tringa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rout_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
