{
  "top": "coswig",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x16.sv",
    "rtl/clock_reset.sv",
    "rtl/async_fifo.sv",
    "rtl/adc_capture.sv",
    "rtl/lagrange_table.sv",
    "rtl/crossing_divider.sv",
    "rtl/lagrange_interpolator.sv",
    "rtl/resampler.sv",
    "rtl/window_stage.sv",
    "rtl/twiddle_table.sv",
    "rtl/fft_butterfly.sv",
    "rtl/buffer_control.sv",
    "rtl/fft_engine.sv",
    "rtl/peak_finder.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/range_tracker.sv",
    "rtl/result_port.sv",
    "rtl/spi_port.sv",
    "rtl/register_file.sv",
    "rtl/mbist.sv",
    "rtl/coswig_core.sv",
    "rtl/coswig.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "adc_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "coswig_tb",
    "files": ["tb/sram_check.sv", "tb/coswig_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/coswig_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/coswig_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
