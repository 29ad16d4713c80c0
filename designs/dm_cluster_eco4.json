{
  "top": "dm_cluster",
  "files": [
    "build/eco4/rtl/dm_pkg.sv",
    "build/eco4/rtl/dm_sync.sv",
    "build/eco4/rtl/dm_skid_buffer.sv",
    "build/eco4/rtl/dm_tx_bit_buffer.sv",
    "build/eco4/rtl/dm_tx_lane.sv",
    "build/eco4/rtl/dm_rx_bit_buffer.sv",
    "build/eco4/rtl/dm_carry_resolver.sv",
    "build/eco4/rtl/dm_rx_lane.sv",
    "build/eco4/rtl/dm_split_table.sv",
    "build/eco4/rtl/dm_block_ctrl.sv",
    "build/eco4/rtl/dm_tile.sv",
    "build/eco4/rtl/dm_clock_gate.sv",
    "build/eco4/rtl/dm_iso_clamp.sv",
    "build/eco4/rtl/dm_tile_feed.sv",
    "build/eco4/rtl/dm_tile_collect.sv",
    "build/eco4/rtl/dm_tile_credits.sv",
    "build/eco4/rtl/dm_port_in.sv",
    "build/eco4/rtl/dm_port_out.sv",
    "build/eco4/rtl/dm_whitening.sv",
    "build/eco4/rtl/dm_bit_dist.sv",
    "build/eco4/rtl/dm_amp_merge.sv",
    "build/eco4/rtl/dm_amp_dist.sv",
    "build/eco4/rtl/dm_bit_merge.sv",
    "build/eco4/rtl/dm_bypass.sv",
    "build/eco4/rtl/dm_stall_monitor.sv",
    "build/eco4/rtl/dm_ring_node.sv",
    "build/eco4/rtl/dm_config.sv",
    "build/eco4/rtl/dm_config_clk.sv",
    "build/eco4/rtl/dm_power_ctrl.sv",
    "build/eco4/rtl/dm_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dm_cluster_tb",
    "files": [
      "build/eco4/tb/dm_ref_pkg.sv",
      "build/eco4/tb/dm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=fill",
      "+test=depth",
      "+test=miss",
      "+test=modes",
      "+test=apply",
      "+test=resets_config",
      "+test=corrupt",
      "+test=ring",
      "+test=reenable",
      "+test=power"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dm_model.py",
  "macros": [
    "dm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco4.mk",
    "sdc": [
      "constraints/dm_cluster.func.sdc"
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
