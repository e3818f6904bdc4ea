{
  "top": "echinacea",
  "files": [
    "rtl/cmb_sync.v",
    "rtl/cmb_duplicate.v",
    "rtl/cmb_frame_detect.v",
    "rtl/cmb_reset_sync.v",
    "rtl/cmb_clock_gate.v",
    "rtl/cmb_ring_ram.v",
    "rtl/cmb_ant_in.v",
    "rtl/cmb_sched.v",
    "rtl/cmb_ring.v",
    "rtl/cmb_tapline.v",
    "rtl/cmb_seed_rom.v",
    "rtl/cmb_weight_bank.v",
    "rtl/cmb_cmac.v",
    "rtl/cmb_mac_array.v",
    "rtl/cmb_combiner.v",
    "rtl/cmb_lms_error.v",
    "rtl/cmb_ahb_regs.v",
    "rtl/cmb_cdc.v",
    "rtl/echinacea.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "echinacea_tb",
    "files": [
      "tb/echinacea_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop",
      "+test=lanes",
      "+test=dither",
      "+test=ahb",
      "+test=reload",
      "+test=reset_sample +case=reset",
      "+test=reset_fabric +case=fabric"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cmb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/echinacea_func.sdc"
    ]
  },
  "goal": {
    "figure": "sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LWA Station Architecture"
    ]
  }
}
