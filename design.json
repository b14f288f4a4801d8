{
  "top": "nurbs_chip",
  "files": [
    "rtl/arith_pkg.sv",
    "rtl/basis_unit.sv",
    "rtl/chan_seq.sv",
    "rtl/clock_gate.sv",
    "rtl/curve_eval.sv",
    "rtl/div_sqrt_unit.sv",
    "rtl/feed_limit.sv",
    "rtl/host_port.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/mbist_compare.sv",
    "rtl/nurbs_chip.sv",
    "rtl/nurbs_core.sv",
    "rtl/point_eval.sv",
    "rtl/recip_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_index.sv",
    "rtl/sp_port.sv",
    "rtl/span_unit.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/step_math.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_host",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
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
    "top": "nurbs_chip_tb",
    "files": [
      "tb/nurbs_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=curves +cases=rational_arc,limiter,heavy_weight,knots,close_knots,back_knots,zero_length,long_segment,slow_feeds,rest_start,segment_hold +watchdog_us=20000",
      "+test=rings",
      "+test=packets",
      "+test=drift +core_permille=-100",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_random +seed=7",
      "+test=reset_crossing",
      "+test=scan_tap,scan_in_tick,tap +sram_stuck=seg_mem1.B.90.3.0+seg_mem1.B.200.9.1",
      "+test=bist",
      "+test=bist_fault +sram_stuck=cp_mem5.A.37.20.1+cp_mem5.A.400.7.1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nurbs_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
