{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/ddr_capture.sv",
    "rtl/rx_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_store.sv",
    "rtl/tap_store.sv",
    "rtl/metric_buffer.sv",
    "rtl/decoder_port.sv",
    "rtl/core_control.sv",
    "rtl/ahb_regs.sv",
    "rtl/sincos_table.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_pair_rows.sv",
    "rtl/csa_tree.sv",
    "rtl/booth_sum.sv",
    "rtl/booth8_encoder.sv",
    "rtl/booth8_sum.sv",
    "rtl/lms_update.sv",
    "rtl/tap_slice.sv",
    "rtl/ffe.sv",
    "rtl/phase_rotator.sv",
    "rtl/thp_slicer.sv",
    "rtl/demapper.sv",
    "rtl/error_power.sv",
    "rtl/equalizer.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_fclk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/case_data.sv",
      "tb/converter_driver.sv",
      "tb/decoder_sink.sv",
      "tb/ahb_master.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [
      "tests/cases",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=throughput_slow",
      "+test=resets",
      "+test=cmdreset",
      "+test=replay",
      "+test=profiles",
      "+test=backpressure",
      "+test=ahb",
      "+test=duty45",
      "+test=duty55",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/demod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
