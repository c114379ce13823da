{
  "top": "xgtc_ds",
  "files": [
    "rtl/xgtc_pkg.sv",
    "rtl/xgtc_ds.sv",
    "rtl/clk_domain_ctrl.sv",
    "rtl/clk_ctrl.sv",
    "rtl/frame_timer.sv",
    "rtl/dba_engine.sv",
    "rtl/map_builder.sv",
    "rtl/dba_report_fifo.sv",
    "rtl/dba_ports.sv",
    "rtl/dba_passes.sv",
    "rtl/map_walk.sv",
    "rtl/map_window.sv",
    "rtl/map_owner.sv",
    "rtl/map_place.sv",
    "rtl/map_emit.sv",
    "rtl/sdu_stage.sv",
    "rtl/port_wake.sv",
    "rtl/framer.sv",
    "rtl/tx_fifo.sv",
    "rtl/phy_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/hec13.sv",
    "rtl/sram_sp512x64.sv",
    "rtl/sram_tp512x32.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 8.0376,
      "target_ns": 8.0376
    },
    {
      "port": "line_clk",
      "period_ns": 6.4301,
      "target_ns": 6.4301
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xgtc_ds_tb",
    "files": [
      "tb/xgtc_ds_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=rst_sys,s_table_reset",
      "+test=rst_line,f_cut_tail,f_cut_sweep",
      "+test=rst_cfg,s_axi_follow,s_ploam_reset",
      "+test=r1_idle,s_table_pending",
      "+test=r2_windows,s_owner_tag",
      "+test=r3_overload,m_late_map",
      "+test=r4_edits,m_early_map,f_early_sdus",
      "+test=r5_reports,m_late_run",
      "+test=r6_ends,f_ready_fill,f_line_reset",
      "+test=r7_phy,f_ploam"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/framer.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
