{
  "top": "hawkhurst_sce",
  "files": [
    "rtl/sce_sine_table.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_state.sv",
    "rtl/sce_sram_capture.sv",
    "rtl/sce_sram_bank.sv",
    "rtl/sce_input.sv",
    "rtl/sce_lane.sv",
    "rtl/sce_output.sv",
    "rtl/sce_acquire.sv",
    "rtl/sce_fft.sv",
    "rtl/sce_peak.sv",
    "rtl/sce_control.sv",
    "rtl/sce_apb_bridge.sv",
    "rtl/sce_broadcast.sv",
    "rtl/hawkhurst_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hawkhurst_sce_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.v",
      "tb/macros/fakeram_256x64.v",
      "tb/macros/fakeram7_256x32.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/hawkhurst_sce_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=search",
      "+test=two_entries",
      "+test=rewrite",
      "+test=tones",
      "+test=release",
      "+test=overrun",
      "+test=apb",
      "+test=resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hawkhurst_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hawkhurst_sce.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
