{
  "top": "aldabra_usx",
  "files": [
    "build/rev_b/rtl/usx_reset_sync.sv",
    "build/rev_b/rtl/usx_clock_gate.sv",
    "build/rev_b/rtl/usx_sram_256x32.sv",
    "build/rev_b/rtl/usx_frame_timer.sv",
    "build/rev_b/rtl/usx_capture.sv",
    "build/rev_b/rtl/usx_align_buffer.sv",
    "build/rev_b/rtl/usx_route_seq.sv",
    "build/rev_b/rtl/usx_crossbar.sv",
    "build/rev_b/rtl/usx_gain_lane.sv",
    "build/rev_b/rtl/usx_sector_sum.sv",
    "build/rev_b/rtl/usx_power_est.sv",
    "build/rev_b/rtl/usx_squelch.sv",
    "build/rev_b/rtl/usx_axil_slave.sv",
    "build/rev_b/rtl/usx_regs.sv",
    "build/rev_b/rtl/usx_downlink.sv",
    "build/rev_b/rtl/aldabra_usx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "axi_aclk",
      "period_ns": 14.4676,
      "target_ns": 14.4676
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aldabra_usx_tb",
    "files": [
      "tb/aldabra_usx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=resets",
      "+test=lock",
      "+test=realign",
      "+test=tables",
      "+test=delays",
      "+test=registers",
      "+test=squelch",
      "+test=strong",
      "+test=rounding",
      "+test=fast_return"
    ],
    "defines": [
      "USX_ECO_A",
      "USX_ECO_B"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/usx_model.py",
  "macros": [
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
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
