{
  "top": "hurley_sova",
  "files": [
    "build/x4/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    },
    {
      "port": "aclk",
      "period_ns": 1.7856,
      "target_ns": 1.7856
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hurley_sova_tb",
    "files": [
      "build/x4/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=3",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=commit_race",
      "+test=axi_phase",
      "+test=edges",
      "+test=late_ref",
      "+test=threshold",
      "+test=disable",
      "+test=same_track"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/x4/src/model/hurley_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "sova_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multitrack Detection for Magnetic Recording",
      "Viterbi Detection with Linear Jitter Noise and Recursive Whitening",
      "Multidimensional Signal Processing and Detection for Storage Systems With Data-Dependent Transition Noise"
    ]
  }
}
