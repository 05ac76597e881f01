{
  "top": "roc_chip",
  "files": [
    "rtl/roc_pkg.sv",
    "rtl/cand_store.sv",
    "rtl/cfg_regs.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coinc_array.sv",
    "rtl/dl_rx.sv",
    "rtl/ghost_resolver.sv",
    "rtl/hit_fifo.sv",
    "rtl/hit_rx.sv",
    "rtl/mbist.sv",
    "rtl/out_fifo.sv",
    "rtl/out_link.sv",
    "rtl/packer.sv",
    "rtl/roc_chip.sv",
    "rtl/roc_core.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hit_row_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "hit_col_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "dl_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roc_tb",
    "files": [
      "model/roc_model_pkg.sv",
      "tb/roc_tb_pkg.sv",
      "tb/roc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=resets",
      "+test=config",
      "+test=ghosts",
      "+test=windows",
      "+test=overflow",
      "+test=parity",
      "+test=counters",
      "+test=linkreset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/roc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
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
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}