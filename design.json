{
  "top": "moers_dms",
  "files": [
    "rtl/dms_pkg.sv",
    "rtl/dms_agc.sv",
    "rtl/dms_capture.sv",
    "rtl/dms_clkrst.sv",
    "rtl/dms_clock_gate.sv",
    "rtl/dms_cmul3.sv",
    "rtl/dms_corr.sv",
    "rtl/dms_corr_lane.sv",
    "rtl/dms_corr_mag.sv",
    "rtl/dms_dwell.sv",
    "rtl/dms_est.sv",
    "rtl/dms_fft.sv",
    "rtl/dms_gram.sv",
    "rtl/dms_mult.sv",
    "rtl/dms_ram_256x32.sv",
    "rtl/dms_ram_256x32_2p.sv",
    "rtl/dms_ram_256x64.sv",
    "rtl/dms_ram_512x64.sv",
    "rtl/dms_ram_64x64.sv",
    "rtl/dms_recip.sv",
    "rtl/dms_regs_smp.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_ring.sv",
    "rtl/dms_ring_frame.sv",
    "rtl/dms_sorter.sv",
    "rtl/dms_sorter_insert.sv",
    "rtl/dms_sync.sv",
    "rtl/dms_sync_clear.sv",
    "rtl/dms_twiddle_rom.sv",
    "rtl/dms_xbuf.sv",
    "rtl/moers_dms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "ring_clk",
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
    "top": "moers_dms_tb",
    "files": [
      "tb/dms_tb_pkg.sv",
      "tb/dms_tb_sample_source.sv",
      "tb/dms_tb_ring_host.sv",
      "tb/dms_tb_dwell_port.sv",
      "tb/moers_dms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart +seed=1",
      "+test=soft_resets",
      "+test=long_stop",
      "+test=capture_lags",
      "+test=backlog",
      "+test=ring_protocol",
      "+test=few_cells",
      "+test=abort",
      "+test=flush",
      "+test=dwell_port",
      "+test=agc_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
