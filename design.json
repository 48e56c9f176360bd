{
  "top": "hrx_chip",
  "files": [
    "rtl/hrx_pkg.sv",
    "rtl/hrx_sync.sv",
    "rtl/hrx_reset_sync.sv",
    "rtl/hrx_clock_mux.sv",
    "rtl/hrx_clock_inv.sv",
    "rtl/hrx_clock_gate.sv",
    "rtl/hrx_sram_sp.sv",
    "rtl/hrx_sram_dp.sv",
    "rtl/hrx_test_control.sv",
    "rtl/hrx_scan_enable.sv",
    "rtl/hrx_scan_tap.sv",
    "rtl/hrx_adc_capture.sv",
    "rtl/hrx_sequencer.sv",
    "rtl/hrx_fine_correction.sv",
    "rtl/hrx_mixer.sv",
    "rtl/hrx_lane.sv",
    "rtl/hrx_cordic.sv",
    "rtl/hrx_tracking.sv",
    "rtl/hrx_divider.sv",
    "rtl/hrx_fit_mac.sv",
    "rtl/hrx_fit.sv",
    "rtl/hrx_records.sv",
    "rtl/hrx_result_port.sv",
    "rtl/hrx_snapshot.sv",
    "rtl/hrx_mbist.sv",
    "rtl/hrx_spi_slave.sv",
    "rtl/hrx_registers.sv",
    "rtl/hrx_core.sv",
    "rtl/hrx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.4074, "target_ns": 7.4074},
    {"port": "adc_clk", "period_ns": 31.25, "target_ns": 31.25},
    {"port": "spi_sck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hrx_tb",
    "files": [
      "tb/hrx_tb_pkg.sv",
      "tb/hrx_spi_host.sv",
      "tb/hrx_adc_source.sv",
      "tb/hrx_result_monitor.sv",
      "tb/hrx_harness.sv",
      "tb/hrx_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quadrant",
      "+test=long",
      "+test=bins",
      "+test=resets_dp",
      "+test=resets_sweep",
      "+test=spi",
      "+test=snapshot",
      "+test=late",
      "+test=overflow",
      "+test=test_modes",
      "+test=regmap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_record_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
