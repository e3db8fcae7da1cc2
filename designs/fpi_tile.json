{
  "top": "fpi_tile",
  "files": [
    "rtl/common/fpi_pkg.sv",
    "rtl/common/fpi_clock_gate.sv",
    "rtl/tile/fpi_tile_squarer.sv",
    "rtl/tile/fpi_tile_distance_lane.sv",
    "rtl/tile/fpi_tile_merge.sv",
    "rtl/tile/fpi_tile_descent.sv",
    "rtl/tile/fpi_tile_context.sv",
    "rtl/tile/fpi_tile_context_table.sv",
    "rtl/tile/fpi_tile_scheduler.sv",
    "rtl/tile/fpi_tile_fetch_port.sv",
    "rtl/tile/fpi_tile_dispatch_rx.sv",
    "rtl/tile/fpi_tile_handback_tx.sv",
    "rtl/tile/fpi_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpi_tile_eco1_tb",
    "files": [
      "build/eco1/tree/tb/tile/fpi_tile_eco1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus",
      "+test=search",
      "+test=few",
      "+test=deep",
      "+test=edges",
      "+test=err_overflow",
      "+test=err_loop",
      "+test=err_row63",
      "+test=reset_idle",
      "+test=reset_traffic",
      "+test=reset_pulse",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate_cases.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpi_tile.tcl",
    "sdc": [
      "constraints/fpi_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
