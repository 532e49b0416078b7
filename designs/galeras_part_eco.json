{
  "top": "galeras_part",
  "files": [
    "build/eco/rtl/galeras_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/acc_ram.sv",
    "build/eco/rtl/row_shifter.sv",
    "build/eco/rtl/lane.sv",
    "build/eco/rtl/crossbar.sv",
    "build/eco/rtl/bank.sv",
    "build/eco/rtl/clear_drain.sv",
    "build/eco/rtl/galeras_part.sv",
    "models/sram2p_128x64_bm.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "galeras_tb",
    "files": [
      "build/eco/rtl/sync_2ff.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/tile_ram.sv",
      "build/eco/rtl/kernel_ram.sv",
      "build/eco/rtl/tile_sequencer.sv",
      "build/eco/rtl/pixel_feed.sv",
      "build/eco/rtl/weight_feed.sv",
      "build/eco/rtl/requant.sv",
      "build/eco/rtl/load_port.sv",
      "build/eco/rtl/store_port.sv",
      "build/eco/rtl/ahb_slave.sv",
      "build/eco/rtl/config_cdc.sv",
      "build/eco/rtl/galeras.sv",
      "models/fakeram_256x128.v",
      "models/fakeram_256x64.v",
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
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/specification.rst",
  "model": "model/galeras_model.py",
  "macros": [
    "sram2p_128x64_bm"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/galeras_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
