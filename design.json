{
  "top": "quercus_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/quercus_rtr.sv",
    "rtl/rtr_allocator.sv",
    "rtl/rtr_apb_regs.sv",
    "rtl/rtr_buffer_manager.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_config_shadow.sv",
    "rtl/rtr_crossbar.sv",
    "rtl/rtr_error_counters.sv",
    "rtl/rtr_input_port.sv",
    "rtl/rtr_output_port.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_round_robin.sv",
    "rtl/rtr_route_compute.sv",
    "rtl/rtr_sram_64x64.sv",
    "rtl/rtr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quercus_rtr_tb",
    "files": [
      "model/rtr_model_pkg.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/quercus_rtr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=zero_load",
      "+test=permutation",
      "+test=uniform",
      "+test=uniform +seed=2",
      "+test=interleave",
      "+test=congestion",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=limits",
      "+test=routing",
      "+test=link_ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtr_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/quercus_rtr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_uniform_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
