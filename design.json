{
  "top": "grodno",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/clock_reset.sv",
    "rtl/video_rx.sv",
    "rtl/merge_file.sv",
    "rtl/label_state.sv",
    "rtl/labeler.sv",
    "rtl/moment_acc.sv",
    "rtl/centroid.sv",
    "rtl/plot_queue.sv",
    "rtl/gate_lane.sv",
    "rtl/assoc.sv",
    "rtl/track_filter.sv",
    "rtl/track_mgr.sv",
    "rtl/report_queue.sv",
    "rtl/report_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/mbist.sv",
    "rtl/grodno_core.sv",
    "rtl/grodno.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "vid_clk",
      "period_ns": 34.72,
      "target_ns": 34.72
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "grodno_tb",
    "files": [
      "tb/video_source.sv",
      "tb/report_receiver.sv",
      "tb/spi_master.sv",
      "tb/grodno_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial,plot_centroid",
      "+test=idle",
      "+test=reset_rst,reset_alone,reset_first",
      "+test=reset_soft,reset_traffic",
      "+test=reset_spi,reset_cycles",
      "+test=reset_random,reset_select,reset_combo +seed=1 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=spi_regs,reset_min",
      "+test=bist,test_mode,bist_status",
      "+test=video_errors,reset_phase",
      "+test=shapes",
      "+test=tracks"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/grodno_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_assoc_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
