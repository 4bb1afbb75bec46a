{
  "top": "tlt_chip",
  "files": [
    "rtl/tlt_clock_gate.sv",
    "rtl/tlt_clock_mux.sv",
    "rtl/tlt_sync.sv",
    "rtl/tlt_reset.sv",
    "rtl/tlt_pad_in.sv",
    "rtl/tlt_pad_out.sv",
    "rtl/tlt_pad_supply.sv",
    "rtl/tlt_delay_line.sv",
    "rtl/tlt_gold_code.sv",
    "rtl/tlt_channel.sv",
    "rtl/tlt_rx_capture.sv",
    "rtl/tlt_rx_fifo.sv",
    "rtl/tlt_rx_slot.sv",
    "rtl/tlt_epoch.sv",
    "rtl/tlt_gain_stats.sv",
    "rtl/tlt_rx.sv",
    "rtl/tlt_replica_bank.sv",
    "rtl/tlt_replica.sv",
    "rtl/tlt_canceller_product.sv",
    "rtl/tlt_canceller_update.sv",
    "rtl/tlt_canceller.sv",
    "rtl/tlt_sample_station.sv",
    "rtl/tlt_result_bank.sv",
    "rtl/tlt_dump_collector.sv",
    "rtl/tlt_steering_adder.sv",
    "rtl/tlt_steering_product.sv",
    "rtl/tlt_cordic.sv",
    "rtl/tlt_steering.sv",
    "rtl/tlt_sincos.sv",
    "rtl/tlt_tx_gen.sv",
    "rtl/tlt_port_regs.sv",
    "rtl/tlt_spi.sv",
    "rtl/tlt_regs.sv",
    "rtl/tlt_core.sv",
    "rtl/tlt_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "adc_clk", "period_ns": 28.57, "target_ns": 28.57},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tlt_chip_tb",
    "files": [
      "tb/tlt_bench_pkg.sv",
      "tb/tlt_adc_source.sv",
      "tb/tlt_dac_monitor.sv",
      "tb/tlt_spi_host.sv",
      "tb/tlt_chip_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/chip_loopback"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=fifo",
      "+test=adc_stop",
      "+test=delay",
      "+test=claim",
      "+test=spi",
      "+test=steer",
      "+test=steer_still",
      "+test=steer_disturb",
      "+test=channels",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tlt_model",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "tlt_channel"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tlt_chip.cfg.tcl",
    "sdc": ["constraints/tlt_chip.func.sdc"]
  },
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
