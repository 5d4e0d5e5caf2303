{
  "top": "gva",
  "files": [
    "rtl/gva_pkg.sv",
    "rtl/gva_clock_gate.sv",
    "rtl/gva_reset_sync.sv",
    "rtl/gva_sync_bit.sv",
    "rtl/gva_fifo_ram.sv",
    "rtl/gva_table_ram.sv",
    "rtl/gva_mbist.sv",
    "rtl/gva_rx_parser.sv",
    "rtl/gva_payload_fifo.sv",
    "rtl/gva_header_queue.sv",
    "rtl/gva_arbiter.sv",
    "rtl/gva_engine_window.sv",
    "rtl/gva_engine.sv",
    "rtl/gva_packer.sv",
    "rtl/gva_desc_out.sv",
    "rtl/gva_axil_slave.sv",
    "rtl/gva_regs.sv",
    "rtl/gva_counters.sv",
    "rtl/gva.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_axil",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gva_tb",
    "files": [
      "tb/gva_model.sv",
      "tb/gva_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=large",
      "+test=mbist +sram_fault=g_port3.u_fifo:300:5:1",
      "+test=errors",
      "+test=registers",
      "+test=streams",
      "+test=mixed",
      "+test=resets",
      "+test=free_segments",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gva_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gva_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
