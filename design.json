{
  "top": "glarus_cfr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/table_ram.sv",
    "rtl/delay_ram.sv",
    "rtl/carry_save_tree.sv",
    "rtl/square_sum.sv",
    "rtl/input_stage.sv",
    "rtl/peak_detector.sv",
    "rtl/coefficient_unit.sv",
    "rtl/peak_selector.sv",
    "rtl/pulse_dispatch.sv",
    "rtl/pulse_generator.sv",
    "rtl/pulse_canceller.sv",
    "rtl/delay_line.sv",
    "rtl/crest_factor_reducer.sv",
    "rtl/magnitude_index.sv",
    "rtl/booth_tree.sv",
    "rtl/complex_multiplier.sv",
    "rtl/predistorter.sv",
    "rtl/output_stage.sv",
    "rtl/cfg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/glarus_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glarus_cfr_tb",
    "files": [
      "tb/glarus_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=tables",
      "+test=reset_core +answer_sweep",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=control",
      "+test=fullscale",
      "+test=windows",
      "+test=gain_index",
      "+test=test_mode",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/glarus_cfr_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/glarus_cfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}