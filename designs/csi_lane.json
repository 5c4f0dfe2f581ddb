{
  "top": "csi_lane",
  "files": [
    "rtl/csi_lane.sv",
    "rtl/csi_lane_compress.sv",
    "rtl/csi_lane_det.sv",
    "rtl/csi_lane_effective.sv",
    "rtl/csi_lane_gram.sv",
    "rtl/csi_lane_log.sv",
    "rtl/csi_lane_square.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csi_lane_tb",
    "files": [
      "tb/csi_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=lane_random",
      "+case=lane_corner",
      "+case=lane_random +gaps=1",
      "+case=lane_random +early=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csimodel/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/csi_lane/config.mk",
    "sdc": [
      "constraints/csi_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
