{
  "top": "cherkasy_reg",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/fit_cutoff.sv",
    "rtl/fit_leading.sv",
    "rtl/fit_mac.sv",
    "rtl/fit_normal.sv",
    "rtl/fit_reciprocal.sv",
    "rtl/fit_residual.sv",
    "rtl/fit_row_table.sv",
    "rtl/fit_solve.sv",
    "rtl/fit_solver.sv",
    "rtl/fit_weight.sv",
    "rtl/match_column.sv",
    "rtl/match_fetch.sv",
    "rtl/match_peak.sv",
    "rtl/match_refine.sv",
    "rtl/reference_store.sv",
    "rtl/register_file.sv",
    "rtl/test_store.sv",
    "rtl/tile_sequencer.sv",
    "rtl/warp_coefficients.sv",
    "rtl/warp_coordinates.sv",
    "rtl/warp_engine.sv",
    "rtl/warp_filter.sv",
    "rtl/warp_gather.sv",
    "rtl/warp_output.sv",
    "rtl/cherkasy_reg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cherkasy_reg_tb",
    "files": [
      "tb/cherkasy_tb_pkg.sv",
      "tb/cherkasy_reg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=dr1",
      "+test=framing",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=crossing",
      "+test=far_motion"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
