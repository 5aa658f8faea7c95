{
  "top": "puppis_trig",
  "files": [
    "build/puppis_trig_lp/src/rtl/pt_acq_ctrl.v",
    "build/puppis_trig_lp/src/rtl/pt_apb_bridge.v",
    "build/puppis_trig_lp/src/rtl/pt_baseline.v",
    "build/puppis_trig_lp/src/rtl/pt_clock_gate.v",
    "build/puppis_trig_lp/src/rtl/pt_clock_mux.v",
    "build/puppis_trig_lp/src/rtl/pt_compare.v",
    "build/puppis_trig_lp/src/rtl/pt_core_port.v",
    "build/puppis_trig_lp/src/rtl/pt_core_regs.v",
    "build/puppis_trig_lp/src/rtl/pt_datapath.v",
    "build/puppis_trig_lp/src/rtl/pt_edge_qual.v",
    "build/puppis_trig_lp/src/rtl/pt_fir_lane.v",
    "build/puppis_trig_lp/src/rtl/pt_input_stage.v",
    "build/puppis_trig_lp/src/rtl/pt_loader.v",
    "build/puppis_trig_lp/src/rtl/pt_reset_sync.v",
    "build/puppis_trig_lp/src/rtl/pt_ring.v",
    "build/puppis_trig_lp/src/rtl/pt_settings.v",
    "build/puppis_trig_lp/src/rtl/pt_sram_512x16.v",
    "build/puppis_trig_lp/src/rtl/pt_sram_512x32.v",
    "build/puppis_trig_lp/src/rtl/pt_sram_512x64.v",
    "build/puppis_trig_lp/src/rtl/pt_sync.v",
    "build/puppis_trig_lp/src/rtl/puppis_trig.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_puppis_trig",
    "files": [
      "build/puppis_trig_arming/src/tb/tb_puppis_trig.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_arming"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=restart",
      "+test=capture",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=drain",
      "+test=seed",
      "+test=arming",
      "+test=arming_wrap",
      "+test=arming_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puppis_trig_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/puppis_trig_func.sdc"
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
