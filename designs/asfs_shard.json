{
  "top": "asfs_shard",
  "files": [
    "rtl/common/asfs_clock_mux.sv",
    "rtl/common/asfs_handshake.sv",
    "rtl/common/asfs_replica_flop.sv",
    "rtl/common/asfs_reset_pipe.sv",
    "rtl/common/asfs_reset_sync.sv",
    "rtl/common/asfs_ring_node.sv",
    "rtl/common/asfs_sync.sv",
    "rtl/shard/asfs_carry_save.sv",
    "rtl/shard/asfs_decoder.sv",
    "rtl/shard/asfs_find_first.sv",
    "rtl/shard/asfs_prefix_or.sv",
    "rtl/shard/asfs_shard.sv",
    "rtl/shard/asfs_shard_control.sv",
    "rtl/shard/asfs_shard_datapath.sv",
    "rtl/shard/asfs_shard_picker.sv",
    "rtl/shard/asfs_shard_ring_access.sv",
    "rtl/shard/asfs_shard_tables.sv",
    "rtl/shard/asfs_shard_update.sv",
    "rtl/shard/asfs_sram_1p_256x64.sv",
    "rtl/shard/asfs_sram_2p_128x64.sv",
    "rtl/shard/asfs_threshold.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "brocket_asfs_tb",
    "files": [
      "rtl/top/asfs_dispatch.sv",
      "rtl/top/asfs_grant_fifo.sv",
      "rtl/top/asfs_grant_merge.sv",
      "rtl/top/asfs_time_base.sv",
      "rtl/top/asfs_top_control.sv",
      "rtl/top/asfs_update_fanout.sv",
      "rtl/top/brocket_asfs.sv",
      "tb/asfs_tb_pkg.sv",
      "tb/brocket_asfs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload",
      "+test=consecutive",
      "+test=four_streams",
      "+test=forwarding",
      "+test=drr",
      "+test=rate",
      "+test=backpressure",
      "+test=ring_traffic",
      "+test=parity",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ref_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/asfs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shard/config.mk",
    "sdc": [
      "flow/shard/asfs_shard.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
