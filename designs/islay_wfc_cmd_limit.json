{
  "top": "islay_wfc",
  "files": [
    "build/eco/cmd_limit/src/rtl/wfc_sync.sv",
    "build/eco/cmd_limit/src/rtl/wfc_reset_sync.sv",
    "build/eco/cmd_limit/src/rtl/wfc_clock_gate.sv",
    "build/eco/cmd_limit/src/rtl/wfc_sram_1024x64.sv",
    "build/eco/cmd_limit/src/rtl/wfc_butterfly.sv",
    "build/eco/cmd_limit/src/rtl/wfc_fft_engine.sv",
    "build/eco/cmd_limit/src/rtl/wfc_fbuf_ports.sv",
    "build/eco/cmd_limit/src/rtl/wfc_predictor.sv",
    "build/eco/cmd_limit/src/rtl/wfc_stream_in.sv",
    "build/eco/cmd_limit/src/rtl/wfc_stream_out.sv",
    "build/eco/cmd_limit/src/rtl/wfc_frame_ctrl.sv",
    "build/eco/cmd_limit/src/rtl/wfc_apb_slave.sv",
    "build/eco/cmd_limit/src/rtl/wfc_apb_cdc.sv",
    "build/eco/cmd_limit/src/rtl/wfc_regs.sv",
    "build/eco/cmd_limit/src/rtl/wfc_mbist.sv",
    "build/eco/cmd_limit/src/rtl/islay_wfc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "islay_wfc_tb",
    "files": ["build/eco/cmd_limit/src/tb/islay_wfc_tb.sv"],
    "inc": [],
    "data": ["build/eco/cmd_limit/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=workload +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=saturated +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=backpressure +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=framing +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=apb +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=reload +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=resets +seed=7 +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=cdc +seed=3 +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=bist +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=edges +cases=build/eco/cmd_limit/src/tests/cases",
      "+test=bist_stuck +sram_stuck=u_gn3.u_macro +sram_stuck_bit=5 +cases=build/eco/cmd_limit/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/cmd_limit/src/model/islay_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/flow.sdc"]},
  "goal": {"figure": "latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
