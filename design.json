{
  "top": "tfm_top",
  "files": [
    "rtl/tfm_pkg.sv",
    "rtl/tfm_accumulator.sv",
    "rtl/tfm_clock_gate.sv",
    "rtl/tfm_config_core.sv",
    "rtl/tfm_divider.sv",
    "rtl/tfm_lane.sv",
    "rtl/tfm_legs.sv",
    "rtl/tfm_mbist.sv",
    "rtl/tfm_pair.sv",
    "rtl/tfm_pixel_out.sv",
    "rtl/tfm_reset_sync.sv",
    "rtl/tfm_ring_node.sv",
    "rtl/tfm_sequencer.sv",
    "rtl/tfm_sum_tree.sv",
    "rtl/tfm_sync2.sv",
    "rtl/tfm_tap.sv",
    "rtl/tfm_tap_data.sv",
    "rtl/tfm_tof.sv",
    "rtl/tfm_top.sv",
    "rtl/tfm_write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfm_tb",
    "files": [
      "tb/tfm_tb_pkg.sv",
      "tb/tfm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=7",
      "+test=edges",
      "+test=ring +seed=3",
      "+test=commit",
      "+test=resets +seed=5",
      "+test=powerup +seed=2",
      "+test=mbist",
      "+test=mbist_fail +sram_fail=0200",
      "+test=mbist_fail +sram_fail=0040 +sram_couple=2000",
      "+test=mbist_fail +sram_fail=FFFF",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tfm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
