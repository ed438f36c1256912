{
  "top": "coswig",
  "files": [
    "build/eco22/rtl/clock_mux.sv",
    "build/eco22/rtl/clock_buffer.sv",
    "build/eco22/rtl/sync_cell.sv",
    "build/eco22/rtl/reset_sync.sv",
    "build/eco22/rtl/sram_512x32.sv",
    "build/eco22/rtl/sram_512x16.sv",
    "build/eco22/rtl/clock_reset.sv",
    "build/eco22/rtl/async_fifo.sv",
    "build/eco22/rtl/adc_capture.sv",
    "build/eco22/rtl/lagrange_table.sv",
    "build/eco22/rtl/crossing_divider.sv",
    "build/eco22/rtl/lagrange_interpolator.sv",
    "build/eco22/rtl/resampler.sv",
    "build/eco22/rtl/window_stage.sv",
    "build/eco22/rtl/twiddle_table.sv",
    "build/eco22/rtl/fft_butterfly.sv",
    "build/eco22/rtl/buffer_control.sv",
    "build/eco22/rtl/fft_engine.sv",
    "build/eco22/rtl/peak_finder.sv",
    "build/eco22/rtl/cordic_vectoring.sv",
    "build/eco22/rtl/range_tracker.sv",
    "build/eco22/rtl/result_port.sv",
    "build/eco22/rtl/spi_port.sv",
    "build/eco22/rtl/register_file.sv",
    "build/eco22/rtl/mbist.sv",
    "build/eco22/rtl/coswig_core.sv",
    "build/eco22/rtl/coswig.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "coswig_tb",
    "files": [
      "build/eco22/tb/sram_check.sv",
      "build/eco22/tb/coswig_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco22/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=spi",
      "+test=resets +verilator+rand+reset+2",
      "+test=bist",
      "+test=fast",
      "+test=short",
      "+test=jitter",
      "+test=reload",
      "+test=bist_case",
      "+test=reset_case",
      "+test=test_mode +period_ns=50"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco22/model/coswig_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/coswig_func.sdc"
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
