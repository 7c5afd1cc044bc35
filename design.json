{
  "top": "serval_chip",
  "files": [
    "rtl/serval_async_fifo.sv",
    "rtl/serval_bank.sv",
    "rtl/serval_cell_timer.sv",
    "rtl/serval_clock_gate.sv",
    "rtl/serval_core.sv",
    "rtl/serval_egress_port.sv",
    "rtl/serval_egress_rotator.sv",
    "rtl/serval_header_unit.sv",
    "rtl/serval_ingress_port.sv",
    "rtl/serval_ingress_rotator.sv",
    "rtl/serval_line_timer.sv",
    "rtl/serval_queue_eligibility.sv",
    "rtl/serval_queue_events.sv",
    "rtl/serval_queue_ingress.sv",
    "rtl/serval_queue_manager.sv",
    "rtl/serval_queue_table_access.sv",
    "rtl/serval_regs.sv",
    "rtl/serval_reset_ctrl.sv",
    "rtl/serval_reset_sync.sv",
    "rtl/serval_scan_mux.sv",
    "rtl/serval_spi.sv",
    "rtl/serval_sram_1024x16.sv",
    "rtl/serval_sram_1024x32.sv",
    "rtl/serval_sram_1024x64.sv",
    "rtl/serval_sram_256x32.sv",
    "rtl/serval_sram_256x48.sv",
    "rtl/serval_sync.sv",
    "rtl/serval_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "line_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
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
    "top": "serval_tb",
    "files": [
      "model/serval_model.sv",
      "tb/serval_spi_peer.sv",
      "tb/serval_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=backlog",
      "+test=multicast",
      "+test=ppm",
      "+test=drops",
      "+test=spi",
      "+test=spi_reset",
      "+test=holds +seed=1",
      "+test=holds +seed=2",
      "+test=resets +seed=3",
      "+test=sync"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/serval_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "serval_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip.mk",
    "sdc": [
      "constraints/serval_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
