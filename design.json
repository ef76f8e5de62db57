{
  "top": "geode_rxbb",
  "files": [
    "rtl/geode_phy_pkg.sv",
    "rtl/geode_synchronizer.sv",
    "rtl/geode_reset_synchronizer.sv",
    "rtl/geode_clock_gate.sv",
    "rtl/geode_clock_mux_glitchfree.sv",
    "rtl/geode_clock_mux_static.sv",
    "rtl/geode_sram_512x64.sv",
    "rtl/geode_sram_256x32.sv",
    "rtl/geode_sram_256x64.sv",
    "rtl/geode_sram_64x64.sv",
    "rtl/geode_afe_fifo.sv",
    "rtl/geode_ring_ctrl.sv",
    "rtl/geode_acq.sv",
    "rtl/geode_derot_cordic.sv",
    "rtl/geode_derot.sv",
    "rtl/geode_fft_twiddle.sv",
    "rtl/geode_fft_multiplier.sv",
    "rtl/geode_fft_lane.sv",
    "rtl/geode_fft.sv",
    "rtl/geode_chest.sv",
    "rtl/geode_comb.sv",
    "rtl/geode_demap.sv",
    "rtl/geode_deint.sv",
    "rtl/geode_vit_metrics.sv",
    "rtl/geode_vit_best.sv",
    "rtl/geode_vit_decisions.sv",
    "rtl/geode_vit.sv",
    "rtl/geode_reenc.sv",
    "rtl/geode_hdr.sv",
    "rtl/geode_mac_out.sv",
    "rtl/geode_sched.sv",
    "rtl/geode_regs_counter.sv",
    "rtl/geode_regs_host.sv",
    "rtl/geode_regs.sv",
    "rtl/geode_lqi.sv",
    "rtl/geode_rxbb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_lo",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "afe_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "afe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "geode_rxbb_tb",
    "files": [
      "tb/geode_tb_pkg.sv",
      "tb/geode_tb_channelizer.sv",
      "tb/geode_tb_host.sv",
      "tb/geode_tb_mac.sv",
      "tb/geode_rxbb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=rate_lo",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=overflow",
      "+test=frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hi_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
