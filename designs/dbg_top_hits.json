{
  "top": "dbg_top",
  "files": [
    "build/hits_src/rtl/dbg_pkg.sv",
    "build/hits_src/rtl/common/dbg_clock_gate.sv",
    "build/hits_src/rtl/common/dbg_sram_256x64.sv",
    "build/hits_src/rtl/common/dbg_sram_64x256.sv",
    "build/hits_src/rtl/common/dbg_sync.sv",
    "build/hits_src/rtl/common/dbg_test_gate.sv",
    "build/hits_src/rtl/tile/dbg_bounds_reduce.sv",
    "build/hits_src/rtl/tile/dbg_corner_eval.sv",
    "build/hits_src/rtl/tile/dbg_cross_eval.sv",
    "build/hits_src/rtl/tile/dbg_cross_operands.sv",
    "build/hits_src/rtl/tile/dbg_edge_unit.sv",
    "build/hits_src/rtl/tile/dbg_operand_hold.sv",
    "build/hits_src/rtl/tile/dbg_packet_store.sv",
    "build/hits_src/rtl/tile/dbg_pixel_sequencer.sv",
    "build/hits_src/rtl/tile/dbg_tile.sv",
    "build/hits_src/rtl/tile/dbg_tile_queue.sv",
    "build/hits_src/rtl/tile/dbg_vertex_unit.sv",
    "build/hits_src/rtl/top/dbg_bank.sv",
    "build/hits_src/rtl/top/dbg_bank_queue.sv",
    "build/hits_src/rtl/top/dbg_broadcast.sv",
    "build/hits_src/rtl/top/dbg_cov_queue.sv",
    "build/hits_src/rtl/top/dbg_dealer.sv",
    "build/hits_src/rtl/top/dbg_dealer_output.sv",
    "build/hits_src/rtl/top/dbg_dealer_queue.sv",
    "build/hits_src/rtl/top/dbg_dispatch.sv",
    "build/hits_src/rtl/top/dbg_dispatch_skid.sv",
    "build/hits_src/rtl/top/dbg_done_collect.sv",
    "build/hits_src/rtl/top/dbg_evict_arb.sv",
    "build/hits_src/rtl/top/dbg_lane.sv",
    "build/hits_src/rtl/top/dbg_lanes.sv",
    "build/hits_src/rtl/top/dbg_reg_front.sv",
    "build/hits_src/rtl/top/dbg_regfile.sv",
    "build/hits_src/rtl/top/dbg_reset.sv",
    "build/hits_src/rtl/top/dbg_retire.sv",
    "build/hits_src/rtl/top/dbg_setup_store.sv",
    "build/hits_src/rtl/top/dbg_slice.sv",
    "build/hits_src/rtl/top/dbg_top.sv"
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
      "build/hits_src/model/dbg_model_pkg.sv",
      "build/hits_src/model/dbg_top_model_pkg.sv",
      "build/hits_src/tb/dbg_tb_pkg.sv",
      "build/hits_src/tb/dbg_top_tb.sv"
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
      "+test=hits"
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
  "spec": "build/hits_src/doc/specification.rst",
  "model": "build/hits_src/model/dbg_model_pkg.sv",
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
