{
  "top": "vcvt",
  "files": [
    "rtl/vcvt_pkg.sv",
    "rtl/vcvt.sv",
    "rtl/vcvt_apb.sv",
    "rtl/vcvt_apb_core.sv",
    "rtl/vcvt_apb_regs.sv",
    "rtl/vcvt_clock_gate.sv",
    "rtl/vcvt_feeder.sv",
    "rtl/vcvt_op_queue.sv",
    "rtl/vcvt_pack.sv",
    "rtl/vcvt_reset_sync.sv",
    "rtl/vcvt_sram.sv",
    "rtl/vcvt_staging.sv",
    "rtl/vcvt_sync.sv",
    "rtl/vcvt_tile.sv",
    "rtl/vcvt_tile_align.sv",
    "rtl/vcvt_tile_assemble.sv",
    "rtl/vcvt_tile_classify.sv",
    "rtl/vcvt_tile_count.sv",
    "rtl/vcvt_tile_exponent.sv",
    "rtl/vcvt_tile_lfsr.sv",
    "rtl/vcvt_tile_normalize.sv",
    "rtl/vcvt_tile_round.sv",
    "rtl/vcvt_unpack.sv",
    "rtl/vcvt_write_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vcvt_tb",
    "files": [
      "tb/vcvt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=stochastic",
      "+test=reseed",
      "+test=reserved",
      "+test=groups",
      "+test=freeze",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_reset_update",
      "+test=apb",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vcvt_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macro/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "vcvt_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vcvt/setup.tcl",
    "sdc": [
      "constraints/vcvt_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
