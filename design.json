{
  "top": "owyhee_rtr",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/lib/rtr_clock_mux.sv",
    "rtl/lib/rtr_clock_gate.sv",
    "rtl/lib/rtr_sync.sv",
    "rtl/lib/rtr_gray_sync.sv",
    "rtl/lib/rtr_test_mux.sv",
    "rtl/lib/rtr_reset_sync.sv",
    "rtl/lib/rtr_scan_tie.sv",
    "rtl/lib/rtr_fold_bit.sv",
    "rtl/lib/rtr_sched_ram.sv",
    "rtl/lib/rtr_hist_ram.sv",
    "rtl/evt_fifo.sv",
    "rtl/evt_intake.sv",
    "rtl/sched_write_buffer.sv",
    "rtl/sched_store.sv",
    "rtl/slot_demap.sv",
    "rtl/dr_loop.sv",
    "rtl/corr_photon_queue.sv",
    "rtl/corr_slot_period.sv",
    "rtl/corr_sweep.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_bank.sv",
    "rtl/range_compare.sv",
    "rtl/range_group_fifo.sv",
    "rtl/range_hit_queue.sv",
    "rtl/serial_divider.sv",
    "rtl/range_hist.sv",
    "rtl/range_match.sv",
    "rtl/offset_est.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/spi_regs.sv",
    "rtl/mem_bist.sv",
    "rtl/result_tx.sv",
    "rtl/rtr_core.sv",
    "rtl/owyhee_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "evt_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "scan_clk0",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk1",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk2",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk3",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "owyhee_tb",
    "files": [
      "model/rtr_model_pkg.sv",
      "tb/owyhee_tb_pkg.sv",
      "tb/event_driver.sv",
      "tb/spi_master.sv",
      "tb/result_monitor.sv",
      "tb/owyhee_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mbist_faults,smoke",
      "+test=workload",
      "+test=search_run42,marker_epoch",
      "+test=search_window_all",
      "+test=search_buffer,marker_pairs,sched_spacing",
      "+test=low_rate_dark,result_flood",
      "+test=demap_fast,mbist",
      "+test=sweep,frame_change",
      "+test=evt_reset",
      "+test=core_reset",
      "+test=spi_cases,test_clocks",
      "+test=timeline_slip,mbist_full"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/owyhee_rtr_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
