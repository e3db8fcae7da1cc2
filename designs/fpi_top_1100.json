{
  "top": "fpi_top",
  "files": [
    "rtl/common/fpi_pkg.sv",
    "rtl/common/fpi_clock_gate.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpi_top_eco1_tb",
    "files": [
      "build/eco1/tree/tb/top/fpi_tb_stream_source.sv",
      "build/eco1/tree/tb/top/fpi_tb_result_sink.sv",
      "build/eco1/tree/tb/top/fpi_tb_scoreboard.sv",
      "build/eco1/tree/tb/top/fpi_tb_reference.sv",
      "build/eco1/tree/tb/top/fpi_top_eco1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=resets +seed=2",
      "+test=reset_load +seed=3",
      "+test=frames +seed=4",
      "+test=malformed +seed=5",
      "+test=small +seed=6",
      "+test=shapes +seed=7",
      "+test=backpressure +seed=8",
      "+test=stalls +seed=9",
      "+test=rates",
      "+test=handbacks +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generate_cases.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.v",
      "instances": "one bank beside each tile"
    },
    {
      "name": "fakeram7_256x256",
      "model": "sim/fakeram7_256x256.v",
      "instances": "four feature macros"
    },
    {
      "name": "fpi_tile",
      "model": "rtl/tile/*.sv",
      "instances": "u_tile0 to u_tile7, hardened and simulated as their RTL"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpi_top_1100.tcl",
    "sdc": [
      "constraints/fpi_top_1100_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_result_at_8_contexts",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Tigris (MICRO 2019)"
    ]
  }
}
