{
  "top": "galeras",
  "files": [
    "build/eco/rtl/galeras_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/acc_ram.sv",
    "build/eco/rtl/tile_ram.sv",
    "build/eco/rtl/kernel_ram.sv",
    "build/eco/rtl/row_shifter.sv",
    "build/eco/rtl/lane.sv",
    "build/eco/rtl/crossbar.sv",
    "build/eco/rtl/bank.sv",
    "build/eco/rtl/clear_drain.sv",
    "build/eco/rtl/galeras_part.sv",
    "build/eco/rtl/tile_sequencer.sv",
    "build/eco/rtl/pixel_feed.sv",
    "build/eco/rtl/weight_feed.sv",
    "build/eco/rtl/requant.sv",
    "build/eco/rtl/load_port.sv",
    "build/eco/rtl/store_port.sv",
    "build/eco/rtl/ahb_slave.sv",
    "build/eco/rtl/config_cdc.sv",
    "build/eco/rtl/galeras.sv",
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
      "build/eco/tb/galeras_tb.sv"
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
