{
  "top": "dbg_top",
  "files": [
    "rtl/dbg_pkg.sv",
    "rtl/common/dbg_clock_gate.sv",
    "rtl/common/dbg_sram_256x64.sv",
    "rtl/common/dbg_sram_64x256.sv",
    "rtl/common/dbg_sync.sv",
    "rtl/common/dbg_test_gate.sv",
    "rtl/tile/dbg_bounds_reduce.sv",
    "rtl/tile/dbg_corner_eval.sv",
    "rtl/tile/dbg_cross_eval.sv",
    "rtl/tile/dbg_cross_operands.sv",
    "rtl/tile/dbg_edge_unit.sv",
    "rtl/tile/dbg_operand_hold.sv",
    "rtl/tile/dbg_packet_store.sv",
    "rtl/tile/dbg_pixel_sequencer.sv",
    "rtl/tile/dbg_tile.sv",
    "rtl/tile/dbg_tile_queue.sv",
    "rtl/tile/dbg_vertex_unit.sv",
    "rtl/top/dbg_bank.sv",
    "rtl/top/dbg_bank_queue.sv",
    "rtl/top/dbg_broadcast.sv",
    "rtl/top/dbg_cov_queue.sv",
    "rtl/top/dbg_dealer.sv",
    "rtl/top/dbg_dealer_output.sv",
    "rtl/top/dbg_dealer_queue.sv",
    "rtl/top/dbg_dispatch.sv",
    "rtl/top/dbg_dispatch_skid.sv",
    "rtl/top/dbg_done_collect.sv",
    "rtl/top/dbg_evict_arb.sv",
    "rtl/top/dbg_lane.sv",
    "rtl/top/dbg_lanes.sv",
    "rtl/top/dbg_reg_front.sv",
    "rtl/top/dbg_regfile.sv",
    "rtl/top/dbg_reset.sv",
    "rtl/top/dbg_retire.sv",
    "rtl/top/dbg_setup_store.sv",
    "rtl/top/dbg_slice.sv",
    "rtl/top/dbg_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbg_top_tb",
    "files": [
      "model/dbg_model_pkg.sv",
      "model/dbg_top_model_pkg.sv",
      "tb/dbg_tb_pkg.sv",
      "tb/dbg_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=latency",
      "+test=random",
      "+test=flush",
      "+test=registers",
      "+test=resets",
      "+test=reset_writes",
      "+test=directed",
      "+test=hits",
      "+test=status"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "dbg_tile"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbg_top.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/dbg_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
