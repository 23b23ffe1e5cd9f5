{
  "top": "murex_djt",
  "files": [
    "rtl/djt_square.v",
    "rtl/djt_cone.v",
    "rtl/djt_jet_accum.v",
    "rtl/djt_jet_cuts.v",
    "rtl/djt_rank_merge.v",
    "rtl/djt_tile.v",
    "rtl/djt_sync.v",
    "rtl/djt_reset_sync.v",
    "rtl/djt_reset_hold.v",
    "rtl/djt_config_defaults.v",
    "rtl/djt_track_ram.v",
    "rtl/djt_track_writer.v",
    "rtl/djt_jet_input.v",
    "rtl/djt_sequencer.v",
    "rtl/djt_feeder.v",
    "rtl/djt_config_ring.v",
    "rtl/djt_config_shadow.v",
    "rtl/djt_output.v",
    "rtl/murex_djt.v"
  ],
  "inc": [
    "rtl"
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
      "tb/murex_djt_tb.sv"
    ],
    "inc": [
      "rtl"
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
      "+test=fake",
      "+test=handshake_reset"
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
