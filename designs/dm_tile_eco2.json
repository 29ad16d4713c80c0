{
  "top": "dm_tile",
  "files": [
    "build/eco1/rtl/dm_pkg.sv",
    "build/eco1/rtl/dm_sync.sv",
    "build/eco1/rtl/dm_skid_buffer.sv",
    "build/eco1/rtl/dm_tx_bit_buffer.sv",
    "build/eco1/rtl/dm_tx_lane.sv",
    "build/eco1/rtl/dm_rx_bit_buffer.sv",
    "build/eco1/rtl/dm_carry_resolver.sv",
    "build/eco1/rtl/dm_rx_lane.sv",
    "build/eco1/rtl/dm_split_table.sv",
    "build/eco1/rtl/dm_block_ctrl.sv",
    "build/eco1/rtl/dm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dm_tile_tb",
    "files": [
      "build/eco1/tb/dm_ref_pkg.sv",
      "build/eco1/tb/dm_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=txforce",
      "+test=rxforce",
      "+test=rxforce_order",
      "+test=enable",
      "+test=reset",
      "+test=corrupt",
      "+test=edges",
      "+test=model",
      "+test=soak",
      "+test=fill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco2.mk",
    "sdc": [
      "constraints/dm_tile.func.sdc"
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
