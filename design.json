{
  "top": "lka_top",
  "files": [
    "rtl/lka_sync.sv",
    "rtl/lka_reset_sync.sv",
    "rtl/lka_icg.sv",
    "rtl/lka_sram_collar.sv",
    "rtl/lka_sram_256x64.sv",
    "rtl/lka_sram_256x128.sv",
    "rtl/lka_sram_64x28.sv",
    "rtl/lka_sram_rf128x64.sv",
    "rtl/lka_async_fifo.sv",
    "rtl/lka_reset_side.sv",
    "rtl/lka_reset_link.sv",
    "rtl/lka_parser.sv",
    "rtl/lka_block_reader.sv",
    "rtl/lka_input.sv",
    "rtl/lka_output.sv",
    "rtl/lka_intra.sv",
    "rtl/lka_lane.sv",
    "rtl/lka_decide.sv",
    "rtl/lka_fitter_mac.sv",
    "rtl/lka_fitter_divider.sv",
    "rtl/lka_fitter.sv",
    "rtl/lka_predictor.sv",
    "rtl/lka_control.sv",
    "rtl/lka_bist.sv",
    "rtl/lka_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lka_tb",
    "files": [
      "model/lka_model_pkg.sv",
      "tb/lka_tb_pkg.sv",
      "tb/lka_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=bist",
      "+test=faults +memory_stuck=u_history3 +memory_upset=u_above_mode",
      "+test=resets",
      "+test=errors",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=sizes +full_frame",
      "+test=contexts",
      "+test=resize,fitter,gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lka_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lka_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "H.264/AVC intra prediction and mode decision accelerator (reference for SATD cost and add-and-shift prediction)"
    ]
  }
}