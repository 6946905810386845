{
  "top": "dbg_tile",
  "files": [
    "rtl/dbg_pkg.sv",
    "rtl/common/dbg_clock_gate.sv",
    "rtl/common/dbg_sync.sv",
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
    "rtl/tile/dbg_vertex_unit.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dbg_tile_tb",
    "files": [
      "model/dbg_model_pkg.sv",
      "tb/dbg_tb_pkg.sv",
      "tb/dbg_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=random",
      "+test=directed",
      "+test=rate",
      "+test=tokens"
    ]
  },
  "macros": [],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbg_tile.func.sdc"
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
