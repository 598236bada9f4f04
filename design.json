{
  "top": "fbc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/lb_ram.sv",
    "rtl/stg_ram.sv",
    "rtl/tile_asm.sv",
    "rtl/haar_xform.sv",
    "rtl/tile_buf.sv",
    "rtl/band_stats.sv",
    "rtl/eg_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/out_stage.sv",
    "rtl/out_cdc.sv",
    "rtl/axis_out.sv",
    "rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "tb/fbc_model_pkg.sv",
      "tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/worst_tiles.hex"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=widths +seed=2",
      "+test=narrowing +seed=3",
      "+test=config +seed=4",
      "+test=fallback +seed=5",
      "+test=orders +seed=6",
      "+test=gaps +seed=7",
      "+test=backpressure +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_fabric +seed=10",
      "+test=reset_both +seed=11",
      "+test=raw_edge +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fbc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
