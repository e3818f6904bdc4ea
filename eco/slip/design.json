{
  "top": "echinacea",
  "files": [
    "build/slip/src/rtl/cmb_sync.v",
    "build/slip/src/rtl/cmb_duplicate.v",
    "build/slip/src/rtl/cmb_frame_detect.v",
    "build/slip/src/rtl/cmb_reset_sync.v",
    "build/slip/src/rtl/cmb_clock_gate.v",
    "build/slip/src/rtl/cmb_ring_ram.v",
    "build/slip/src/rtl/cmb_ant_in.v",
    "build/slip/src/rtl/cmb_sched.v",
    "build/slip/src/rtl/cmb_ring.v",
    "build/slip/src/rtl/cmb_tapline.v",
    "build/slip/src/rtl/cmb_seed_rom.v",
    "build/slip/src/rtl/cmb_slip.v",
    "build/slip/src/rtl/cmb_weight_bank.v",
    "build/slip/src/rtl/cmb_slip_measure.v",
    "build/slip/src/rtl/cmb_cmac.v",
    "build/slip/src/rtl/cmb_mac_array.v",
    "build/slip/src/rtl/cmb_combiner.v",
    "build/slip/src/rtl/cmb_lms_error.v",
    "build/slip/src/rtl/cmb_ahb_regs.v",
    "build/slip/src/rtl/cmb_cdc.v",
    "build/slip/src/rtl/echinacea.v"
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
      "build/slip/src/tb/echinacea_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/slip/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +drop=slip",
      "+test=latency +drop=slip",
      "+test=loop +drop=slip",
      "+test=lanes +case=lanes_slip +drop=slip",
      "+test=dither +drop=slip",
      "+test=ahb +drop=slip",
      "+test=reload +drop=slip",
      "+test=reset_sample +case=reset +drop=slip",
      "+test=reset_fabric +case=fabric +drop=slip",
      "+test=slip_workload",
      "+test=slip_measure",
      "+test=slip_commit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/slip/src/model/cmb_model.py",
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
