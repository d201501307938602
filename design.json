{
  "top": "walpolar_dfe",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_metal_revision.sv",
    "rtl/dfe_ahb_regs.sv",
    "rtl/dfe_ram_capture.sv",
    "rtl/dfe_capture.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_clock_mux.sv",
    "rtl/dfe_clock_ctrl.sv",
    "rtl/dfe_core_regs.sv",
    "rtl/dfe_demapper.sv",
    "rtl/dfe_fft_address.sv",
    "rtl/dfe_fft_bfu.sv",
    "rtl/dfe_fft_crossbar.sv",
    "rtl/dfe_ram_bank.sv",
    "rtl/dfe_ram_twiddle.sv",
    "rtl/dfe_twiddle.sv",
    "rtl/dfe_fft.sv",
    "rtl/dfe_nco.sv",
    "rtl/dfe_passthru.sv",
    "rtl/dfe_rf_if.sv",
    "rtl/dfe_rotator.sv",
    "rtl/dfe_scan_gate.sv",
    "rtl/dfe_timing_loop.sv",
    "rtl/dfe_tracking_cordic.sv",
    "rtl/dfe_tracking_correlator.sv",
    "rtl/dfe_tracking_gold.sv",
    "rtl/dfe_tracking.sv",
    "rtl/walpolar_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_fast_clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "pll_slow_clk",
      "period_ns": 1.808449,
      "target_ns": 1.808449
    },
    {
      "port": "rf_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "dfab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rf_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "dfab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "walpolar_dfe_tb",
    "files": [
      "tb/walpolar_dfe_tb_pkg.sv",
      "tb/walpolar_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=size512",
      "+test=size1024",
      "+test=switch",
      "+test=reset_rf",
      "+test=reset_core +next=bus_reset_commit,reenable_rf_reset,rf_reset_reenable",
      "+test=twiddle +next=loop_commit,double_restart",
      "+test=rate100 +next=backoff_clamp,window_hold",
      "+test=overload",
      "+test=tracking +next=reenable_readout,reenable_readout_run",
      "+test=reenable +next=stop_pending,reenable_partway,reset_correction",
      "+test=passthru"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_fft2048_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
