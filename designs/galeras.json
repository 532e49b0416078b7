{
  "top": "galeras",
  "files": [
    "rtl/galeras_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/acc_ram.sv",
    "rtl/tile_ram.sv",
    "rtl/kernel_ram.sv",
    "rtl/row_shifter.sv",
    "rtl/lane.sv",
    "rtl/crossbar.sv",
    "rtl/bank.sv",
    "rtl/clear_drain.sv",
    "rtl/galeras_part.sv",
    "rtl/tile_sequencer.sv",
    "rtl/pixel_feed.sv",
    "rtl/weight_feed.sv",
    "rtl/requant.sv",
    "rtl/load_port.sv",
    "rtl/store_port.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_cdc.sv",
    "rtl/galeras.sv",
    "models/sram2p_128x64_bm.v",
    "models/fakeram_256x128.v",
    "models/fakeram_256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galeras_tb",
    "files": [
      "tb/galeras_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=kernels",
      "+test=shapes",
      "+test=back_to_back",
      "+test=requant",
      "+test=backpressure",
      "+test=ahb",
      "+test=config_race",
      "+test=ownership",
      "+test=core_reset",
      "+test=start_reset",
      "+test=ahb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/galeras_model.py",
  "macros": [
    "galeras_part",
    "sram2p_128x64_bm",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/galeras.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile31_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
