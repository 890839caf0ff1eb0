{
  "top": "caracara",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/pps_sync.sv",
    "rtl/sine_table.sv",
    "rtl/dechirp_lane.sv",
    "rtl/sample_writer.sv",
    "rtl/twiddle_table.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_loader.sv",
    "rtl/log_power.sv",
    "rtl/signed_square.sv",
    "rtl/detector.sv",
    "rtl/tracker.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sram_sp512x64.sv",
    "rtl/sram_dp256x32.sv",
    "rtl/sram_sp64x64.sv",
    "rtl/caracara_core.sv",
    "rtl/caracara.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "adc_clk",
      "period_ns": 16.949,
      "target_ns": 16.949
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "caracara_tb",
    "files": [
      "tb/output_hold_check.sv",
      "tb/bist_output_check.sv",
      "tb/caracara_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=bist",
      "+test=spi",
      "+test=host",
      "+test=resets",
      "+test=overrun",
      "+test=fe",
      "+test=strong",
      "+test=sweeps",
      "+test=bist_fault +sram_fault",
      "+test=bist_pattern +sram_pattern_fault"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Caracara-CSR requirements",
      "Unified Butterfly Units in Computation, section 4"
    ]
  }
}
