{
  "top": "rssi_mapper",
  "files": [
    "rtl/rssi_sync.sv",
    "rtl/rssi_reset_sync.sv",
    "rtl/rssi_clock_gate.sv",
    "rtl/rssi_sram_sp512x64.sv",
    "rtl/rssi_sram_sp512x32.sv",
    "rtl/rssi_sram_sp64x64.sv",
    "rtl/rssi_sram_dp256x32.sv",
    "rtl/rssi_lane_saturate.sv",
    "rtl/rssi_lane_rotate.sv",
    "rtl/rssi_lane_twiddle.sv",
    "rtl/rssi_lane_input.sv",
    "rtl/rssi_lane_filter.sv",
    "rtl/rssi_lane_radix8.sv",
    "rtl/rssi_lane_transform.sv",
    "rtl/rssi_lane_output.sv",
    "rtl/rssi_lane.sv",
    "rtl/rssi_coef.sv",
    "rtl/rssi_ctx.sv",
    "rtl/rssi_gate_time.sv",
    "rtl/rssi_gate_phase.sv",
    "rtl/rssi_gate_decide.sv",
    "rtl/rssi_gate.sv",
    "rtl/rssi_xbar_lane.sv",
    "rtl/rssi_xbar.sv",
    "rtl/rssi_bank.sv",
    "rtl/rssi_readout_lg.sv",
    "rtl/rssi_readout_fifo.sv",
    "rtl/rssi_readout.sv",
    "rtl/rssi_csr_counter.sv",
    "rtl/rssi_csr.sv",
    "rtl/rssi_mapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_csr",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rssi_mapper_tb",
    "files": [
      "tb/rssi_mapper_host.sv",
      "tb/rssi_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=slots",
      "+test=rewrite",
      "+test=adjacent",
      "+test=one_symbol",
      "+test=lanes",
      "+test=backpressure",
      "+test=registers",
      "+test=sample_zero",
      "+test=waiting",
      "+test=timebase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rssi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "rssi_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rssi_mapper/config.mk",
    "sdc": [
      "constraints/rssi_mapper.sdc"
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
