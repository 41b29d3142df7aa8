{
  "top": "nosean_ctd",
  "files": [
    "rtl/ctd_sync.sv",
    "rtl/ctd_reset_sync.sv",
    "rtl/ctd_clock_gate.sv",
    "rtl/ctd_clock_mux.sv",
    "rtl/ctd_sram_2048x39.sv",
    "rtl/ctd_sram_256x128.sv",
    "rtl/ctd_sram_256x64.sv",
    "rtl/ctd_sram_128x64_2p.sv",
    "rtl/ctd_clkrst.sv",
    "rtl/ctd_apb.sv",
    "rtl/ctd_cdc.sv",
    "rtl/ctd_in_arbiter.sv",
    "rtl/ctd_in_slot.sv",
    "rtl/ctd_in.sv",
    "rtl/ctd_bitrd.sv",
    "rtl/ctd_rans.sv",
    "rtl/ctd_ctx.sv",
    "rtl/ctd_coef_queue.sv",
    "rtl/ctd_coef_out.sv",
    "rtl/ctd_coef.sv",
    "rtl/ctd_lane.sv",
    "rtl/nosean_ctd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nosean_ctd_tb",
    "files": [
      "tb/nosean_ctd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=bitrates",
      "+test=sparse",
      "+test=endings",
      "+test=core_reset",
      "+test=bad_header",
      "+test=group_error",
      "+test=starved",
      "+test=order_change",
      "+test=apb",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tokens_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}