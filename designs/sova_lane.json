{
  "top": "sova_lane",
  "files": [
    "build/x4/src/rtl/sova_lane.sv",
    "build/x4/src/rtl/acs_array.sv",
    "build/x4/src/rtl/best_state.sv",
    "build/x4/src/rtl/branch_metrics.sv",
    "build/x4/src/rtl/clock_gate.sv",
    "build/x4/src/rtl/coef_sets.sv",
    "build/x4/src/rtl/lane_fifo.sv",
    "build/x4/src/rtl/lane_schedule.sv",
    "build/x4/src/rtl/survivor_banks.sv",
    "build/x4/src/rtl/trace_pointer.sv",
    "build/x4/src/rtl/sram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "hurley_sova_tb",
    "files": [
      "build/x4/src/rtl/hurley_sova.sv",
      "build/x4/src/rtl/axi_regs.sv",
      "build/x4/src/rtl/coef_table.sv",
      "build/x4/src/rtl/dispatcher.sv",
      "build/x4/src/rtl/feed_stage.sv",
      "build/x4/src/rtl/grading_unit.sv",
      "build/x4/src/rtl/grader.sv",
      "build/x4/src/rtl/ref_buffer.sv",
      "build/x4/src/rtl/verdict_queue.sv",
      "build/x4/src/rtl/reset_sync.sv",
      "build/x4/src/rtl/result_stage.sv",
      "build/x4/src/rtl/sram_256x64.sv",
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
    ],
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/plan.rst",
  "model": "build/x4/src/model/hurley_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sova_lane/func.sdc"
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
