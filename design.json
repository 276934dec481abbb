{
  "top": "csce",
  "files": [
    "rtl/gold_pkg.sv",
    "rtl/pss_taps_pkg.sv",
    "rtl/sss_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/smp_capture.sv",
    "rtl/smp_fifo.sv",
    "rtl/pss_search.sv",
    "rtl/sss_detect.sv",
    "rtl/est_extract.sv",
    "rtl/est_spread.sv",
    "rtl/est_store.sv",
    "rtl/est_interp.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/axil_regs.sv",
    "rtl/csce_ctrl.sv",
    "rtl/csce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.698,
      "target_ns": 12.698
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.396,
      "target_ns": 25.396
    },
    {
      "port": "smp_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csce_tb",
    "files": [
      "tb/csce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=search",
      "+test=search +case=edge",
      "+test=search +case=near",
      "+test=search +case=overlap",
      "+test=restart +seed=1",
      "+test=restart +seed=2",
      "+test=reset",
      "+test=stall",
      "+test=dr1",
      "+test=regs",
      "+test=boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csce_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csce_func.sdc"
    ]
  },
  "goal": {
    "figure": "est_subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
