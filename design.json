{
  "top": "sittellon_nb",
  "files": [
    "rtl/nb_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_buf.sv",
    "rtl/rst_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/async_fifo.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/cmd_decode.sv",
    "rtl/tag_table.sv",
    "rtl/slot_pool.sv",
    "rtl/cpl_queue.sv",
    "rtl/die_queue.sv",
    "rtl/chan_phy.sv",
    "rtl/chan_sched.sv",
    "rtl/chan_engine.sv",
    "rtl/bank_port.sv",
    "rtl/spare_port.sv",
    "rtl/bank_xbar.sv",
    "rtl/mbist_cmp.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/spi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/nb_core.sv",
    "rtl/sittellon_nb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hrx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_sittellon_nb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/nand_die.sv",
      "tb/nand_bus_monitor.sv",
      "tb/host_link.sv",
      "tb/spi_master.sv",
      "tb/tb_sittellon_nb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=errors",
      "+test=timeout",
      "+test=order",
      "+test=flood",
      "+test=bist",
      "+test=testmode",
      "+test=protocol",
      "+test=starve",
      "+test=turnaround",
      "+test=linkreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
