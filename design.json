{
  "top": "acq_top",
  "files": [
    "rtl/acq_beam_weights.sv",
    "rtl/acq_accumulator.sv",
    "rtl/acq_ahb_regs.sv",
    "rtl/acq_beam_bank.sv",
    "rtl/acq_best_beam.sv",
    "rtl/acq_carry_save.sv",
    "rtl/acq_channel.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_code_copy.sv",
    "rtl/acq_config_cdc.sv",
    "rtl/acq_delay_line.sv",
    "rtl/acq_detector.sv",
    "rtl/acq_first_max.sv",
    "rtl/acq_flag_map.sv",
    "rtl/acq_gated_register.sv",
    "rtl/acq_handshake_receiver.sv",
    "rtl/acq_handshake_sender.sv",
    "rtl/acq_lead_search.sv",
    "rtl/acq_magnitude.sv",
    "rtl/acq_matched_filter.sv",
    "rtl/acq_peak_tracker.sv",
    "rtl/acq_reset_stage.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_result_link.sv",
    "rtl/acq_run_bridge.sv",
    "rtl/acq_sample_fifo.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_sram_bank.sv",
    "rtl/acq_status_cdc.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_ternary_sum.sv",
    "rtl/acq_threshold.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.010,
      "target_ns": 6.010
    },
    {
      "port": "sample_clk",
      "period_ns": 8.012,
      "target_ns": 8.012
    },
    {
      "port": "fabric_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_top_tb",
    "files": [
      "tb/acq_bench_pkg.sv",
      "tb/acq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=window1",
      "+test=window16",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_fabric",
      "+test=ready_low",
      "+test=config_change",
      "+test=lead_wrap",
      "+test=restart_overflow",
      "+test=threshold +seed=3",
      "+test=slow_clocks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "acq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/acq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}