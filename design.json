{
  "top": "elaenia_aoi",
  "files": [
    "rtl/elaenia_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_mask.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clk_rst.sv",
    "rtl/pix_rx.sv",
    "rtl/live_buf.sv",
    "rtl/ref_rx.sv",
    "rtl/ref_ring.sv",
    "rtl/search_array.sv",
    "rtl/argmin.sv",
    "rtl/tracker.sv",
    "rtl/tile_seq.sv",
    "rtl/compare.sv",
    "rtl/labeler.sv",
    "rtl/blob_table.sv",
    "rtl/def_tx.sv",
    "rtl/csr.sv",
    "rtl/elaenia_aoi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.0909,
      "target_ns": 9.0909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elaenia_aoi_tb",
    "files": [
      "tb/elaenia_aoi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=config_change +seed=2",
      "+test=dense_runs",
      "+test=drops +seed=3",
      "+test=odd_even +seed=4",
      "+test=slow_ref",
      "+test=comb_corner_border +seed=5",
      "+test=resets_core +seed=6",
      "+test=resets_control +seed=7",
      "+test=resets_both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=registers +seed=9",
      "+test=line_errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/elaenia_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
