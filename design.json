{
  "top": "outflow_dec",
  "files": [
    "rtl/capture.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/coef_ram.sv",
    "rtl/decim_poly.sv",
    "rtl/halfband_d2.sv",
    "rtl/halfband_d4.sv",
    "rtl/lag_array.sv",
    "rtl/lag_unit.sv",
    "rtl/ntf_accum.sv",
    "rtl/outflow_dec.sv",
    "rtl/post_filter.sv",
    "rtl/reg_port.sv",
    "rtl/regfile_64x64.sv",
    "rtl/retune.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fs",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "clk_reg",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    }
  ],
  "reset": {
    "port": "rst_fs_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "outflow_dec_tb",
    "files": [
      "tb/outflow_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dsp",
      "+test=registers",
      "+test=retune",
      "+test=tracking",
      "+test=dump_phase",
      "+test=saturation",
      "+test=resets",
      "+test=limits",
      "+test=clocks",
      "+test=reg_reset",
      "+test=fs_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/outflow_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
