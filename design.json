{
  "top": "tsc",
  "files": [
    "rtl/tsc_pkg.sv",
    "rtl/tsc_sync.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_sram_256x64.sv",
    "rtl/tsc_sram_256x32.sv",
    "rtl/tsc_sram_256x128.sv",
    "rtl/tsc_lane_rx.sv",
    "rtl/tsc_deskew.sv",
    "rtl/tsc_cordic.sv",
    "rtl/tsc_divider.sv",
    "rtl/tsc_fit_products.sv",
    "rtl/tsc_carry_save.sv",
    "rtl/tsc_compress.sv",
    "rtl/tsc_booth_row.sv",
    "rtl/tsc_pilot_digit.sv",
    "rtl/tsc_pilot_product.sv",
    "rtl/tsc_fit_accumulator.sv",
    "rtl/tsc_pilot_tracker.sv",
    "rtl/tsc_symbol_buffer.sv",
    "rtl/tsc_leakage_corrector.sv",
    "rtl/tsc_sincos.sv",
    "rtl/tsc_rotator.sv",
    "rtl/tsc_output_queue.sv",
    "rtl/tsc_ahb_regs.sv",
    "rtl/tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsc_tb",
    "files": [
      "tb/tsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=window",
      "+test=pilots",
      "+test=lane_faults",
      "+test=enable",
      "+test=phase",
      "+test=resets_core",
      "+test=resets_ahb",
      "+test=resets_lane",
      "+test=resets_all",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tsc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
