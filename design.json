{
  "top": "fqu_top",
  "files": [
    "rtl/fqu_apb.sv",
    "rtl/fqu_clock_gate.sv",
    "rtl/fqu_ctx_rf.sv",
    "rtl/fqu_desc_table.sv",
    "rtl/fqu_feeder.sv",
    "rtl/fqu_ingest.sv",
    "rtl/fqu_merge.sv",
    "rtl/fqu_raster.sv",
    "rtl/fqu_reset_sync.sv",
    "rtl/fqu_resp_buffer.sv",
    "rtl/fqu_rf_128x64.sv",
    "rtl/fqu_setup.sv",
    "rtl/fqu_setup_multiplier.sv",
    "rtl/fqu_setup_round.sv",
    "rtl/fqu_sram_64x256.sv",
    "rtl/fqu_sync.sv",
    "rtl/fqu_tile.sv",
    "rtl/fqu_tile_queue.sv",
    "rtl/fqu_tile_return.sv",
    "rtl/fqu_top.sv",
    "rtl/fqu_walker.sv",
    "rtl/fqu_wave_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "fqu_tb",
    "files": [
      "tb/fqu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=p16",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=anchors32",
      "+test=corners",
      "+test=apb",
      "+test=core_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=backpressure +seed=5",
      "+test=sensitive",
      "+test=occupancy +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fqu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fqu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fqu_top/func.sdc",
      "constraints/fqu_top/scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}