{
  "top": "fmd",
  "files": [
    "rtl/fmd_pkg.sv",
    "rtl/fmd.sv",
    "rtl/fmd_binbuf.sv",
    "rtl/fmd_bist.sv",
    "rtl/fmd_clock_gate.sv",
    "rtl/fmd_disc.sv",
    "rtl/fmd_disc_cordic.sv",
    "rtl/fmd_disc_derotate.sv",
    "rtl/fmd_disc_filter.sv",
    "rtl/fmd_disc_loop.sv",
    "rtl/fmd_disc_nco.sv",
    "rtl/fmd_disc_sine.sv",
    "rtl/fmd_fe_fifo.sv",
    "rtl/fmd_fifo_read.sv",
    "rtl/fmd_fifo_write.sv",
    "rtl/fmd_out.sv",
    "rtl/fmd_out_port.sv",
    "rtl/fmd_polyphase.sv",
    "rtl/fmd_rds.sv",
    "rtl/fmd_rds_mixer.sv",
    "rtl/fmd_rds_sine.sv",
    "rtl/fmd_rds_sync.sv",
    "rtl/fmd_rds_track.sv",
    "rtl/fmd_regs.sv",
    "rtl/fmd_regs_host.sv",
    "rtl/fmd_regs_monitor.sv",
    "rtl/fmd_regs_table.sv",
    "rtl/fmd_reset_sync.sv",
    "rtl/fmd_sram_1p.sv",
    "rtl/fmd_sram_2p.sv",
    "rtl/fmd_stereo.sv",
    "rtl/fmd_stereo_audio.sv",
    "rtl/fmd_stereo_decimator.sv",
    "rtl/fmd_stereo_pilot.sv",
    "rtl/fmd_stereo_sine.sv",
    "rtl/fmd_stereo_taps.sv",
    "rtl/fmd_sync.sv",
    "rtl/fmd_xform.sv",
    "rtl/fmd_xform_kernel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_fe",
      "period_ns": 19.53125,
      "target_ns": 19.53125
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmd_tb",
    "files": [
      "tb/fmd_tb_pkg.sv",
      "tb/fmd_tb_host.sv",
      "tb/fmd_tb_sink.sv",
      "tb/fmd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/rds"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=coef_run",
      "+test=bist",
      "+test=collisions",
      "+test=pause",
      "+test=state",
      "+test=rds +cases=tests/rds"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fmd_model/top.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fmd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_station_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Signal Processing in Radio Receivers and Transmitters"
    ]
  }
}
