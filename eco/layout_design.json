{
  "top": "ocotillo",
  "files": [
    "build/layout/src/rtl/ocotillo_pkg.sv",
    "build/layout/src/rtl/clock_buffer.sv",
    "build/layout/src/rtl/clock_gate.sv",
    "build/layout/src/rtl/clock_mux.sv",
    "build/layout/src/rtl/sync_2ff.sv",
    "build/layout/src/rtl/sram_256x16.sv",
    "build/layout/src/rtl/sram_256x32.sv",
    "build/layout/src/rtl/sram_256x48.sv",
    "build/layout/src/rtl/clock_reset.sv",
    "build/layout/src/rtl/async_fifo.sv",
    "build/layout/src/rtl/host_rx.sv",
    "build/layout/src/rtl/adc_port.sv",
    "build/layout/src/rtl/impulse_blanker.sv",
    "build/layout/src/rtl/notch_section.sv",
    "build/layout/src/rtl/notch_cascade.sv",
    "build/layout/src/rtl/filter_bank.sv",
    "build/layout/src/rtl/fft16.sv",
    "build/layout/src/rtl/preamble_correlator.sv",
    "build/layout/src/rtl/band_buffer.sv",
    "build/layout/src/rtl/framer.sv",
    "build/layout/src/rtl/link_tx.sv",
    "build/layout/src/rtl/control_registers.sv",
    "build/layout/src/rtl/mbist_collar.sv",
    "build/layout/src/rtl/mbist.sv",
    "build/layout/src/rtl/ocotillo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "refclk",
      "period_ns": 7.44048,
      "target_ns": 7.44048
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ocotillo_tb",
    "files": [
      "build/layout/src/tb/adc_source.sv",
      "build/layout/src/tb/host_driver.sv",
      "build/layout/src/tb/link_monitor.sv",
      "build/layout/src/tb/ocotillo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist +sram_fault=u_delay_b:5",
      "+test=bist +sram_fault=u_band_c:31",
      "+test=reset_host +seed=7",
      "+test=reset_datapath +seed=3",
      "+test=host_traffic",
      "+test=blanker",
      "+test=notch",
      "+test=preamble",
      "+test=tilt",
      "+test=tilt_steps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ocotillo_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ocotillo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
