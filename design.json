{
  "top": "meilen_bd",
  "files": [
    "rtl/datapath_pkg.sv",
    "rtl/carry_save.sv",
    "rtl/cfar.sv",
    "rtl/clk_buf.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/corr.sv",
    "rtl/corr_energy.sv",
    "rtl/corr_hist.sv",
    "rtl/drain.sv",
    "rtl/est.sv",
    "rtl/mbist.sv",
    "rtl/peak.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/rpt_fifo.sv",
    "rtl/rpt_tx.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_hist.sv",
    "rtl/spi_port.sv",
    "rtl/square_sum.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync2.sv",
    "rtl/meilen_core.sv",
    "rtl/meilen_bd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "smp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "meilen_bd_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/meilen_bd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=single",
      "+test=slots",
      "+test=workload",
      "+test=limits_alpha",
      "+test=limits_bank",
      "+test=long",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=bist_faults +faults=tests/cases/bist_march_faults.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meilen_bd.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
