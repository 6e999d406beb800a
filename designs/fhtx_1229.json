{
  "top": "fhtx",
  "files": [
    "rtl/fhtx_clock_gate.sv",
    "rtl/fhtx_reset_tree.sv",
    "rtl/fhtx_weight_bank.sv",
    "rtl/fhtx_grid_ram.sv",
    "rtl/fhtx_input.sv",
    "rtl/fhtx_weight_fetch.sv",
    "rtl/fhtx_cmul.sv",
    "rtl/fhtx_lanes.sv",
    "rtl/fhtx_lane_sum.sv",
    "rtl/fhtx_dft.sv",
    "rtl/fhtx_serializer.sv",
    "rtl/fhtx_stats.sv",
    "rtl/fhtx_sorter.sv",
    "rtl/fhtx_scaler.sv",
    "rtl/fhtx_output.sv",
    "rtl/fhtx_beam_path.sv",
    "rtl/fhtx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fhtx_tb",
    "files": [
      "tb/fhtx_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +hold=400",
      "+test=config",
      "+test=config +hold=300",
      "+test=reset",
      "+test=reset +hold=300",
      "+test=partial",
      "+test=extremes",
      "+test=edge",
      "+test=edge +seed=5",
      "+test=edge +hold=300"
    ]
  },
  "spec": "spec/fhtx.rst",
  "model": "model/fhtx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/fhtx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
