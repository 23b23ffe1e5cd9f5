{
  "top": "murex_djt",
  "files": [
    "build/fake_flag/rtl/djt_square.v",
    "build/fake_flag/rtl/djt_cone.v",
    "build/fake_flag/rtl/djt_jet_accum.v",
    "build/fake_flag/rtl/djt_jet_cuts.v",
    "build/fake_flag/rtl/djt_rank_merge.v",
    "build/fake_flag/rtl/djt_tile.v",
    "build/fake_flag/rtl/djt_sync.v",
    "build/fake_flag/rtl/djt_reset_sync.v",
    "build/fake_flag/rtl/djt_reset_hold.v",
    "build/fake_flag/rtl/djt_config_defaults.v",
    "build/fake_flag/rtl/djt_track_ram.v",
    "build/fake_flag/rtl/djt_track_writer.v",
    "build/fake_flag/rtl/djt_jet_input.v",
    "build/fake_flag/rtl/djt_sequencer.v",
    "build/fake_flag/rtl/djt_feeder.v",
    "build/fake_flag/rtl/djt_config_ring.v",
    "build/fake_flag/rtl/djt_config_shadow.v",
    "build/fake_flag/rtl/djt_output.v",
    "build/fake_flag/rtl/murex_djt.v"
  ],
  "inc": [
    "build/fake_flag/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murex_djt_tb",
    "files": [
      "build/fake_flag/tb/murex_djt_tb.sv"
    ],
    "inc": [
      "build/fake_flag/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=gap",
      "+test=tiles",
      "+test=errors",
      "+test=minor",
      "+test=mixed",
      "+test=handover",
      "+test=fake"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/djt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "djt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/murex_djt.func.sdc"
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
