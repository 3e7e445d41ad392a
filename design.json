{
  "top": "bdet",
  "files": [
    "rtl/bdet_sram.v",
    "rtl/bdet_clock_gate.v",
    "rtl/bdet_reset_sync.v",
    "rtl/bdet_coefficient_rom.v",
    "rtl/bdet_twiddle_rom.v",
    "rtl/bdet_input.v",
    "rtl/bdet_polyphase.v",
    "rtl/bdet_transform_butterfly.v",
    "rtl/bdet_transform_twiddle.v",
    "rtl/bdet_transform.v",
    "rtl/bdet_correlator.v",
    "rtl/bdet_bist_select.v",
    "rtl/bdet_magnitude_store.v",
    "rtl/bdet_combiner_lane.v",
    "rtl/bdet_combiner.v",
    "rtl/bdet_cfar.v",
    "rtl/bdet_cluster.v",
    "rtl/bdet_report_fifo.v",
    "rtl/bdet_registers.v",
    "rtl/bdet_counters.v",
    "rtl/bdet_bist.v",
    "rtl/bdet_control.v",
    "rtl/bdet.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "axil_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdet_tb",
    "files": [
      "model/bdet_model.sv",
      "tb/bdet_tb.sv"
    ],
    "inc": [
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=gaps",
      "+test=bist",
      "+test=cluster",
      "+test=resets",
      "+test=fullscale",
      "+test=scale",
      "+test=warmup",
      "+test=backpressure",
      "+test=registers",
      "+test=levels"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/bdet_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bdet.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_subband",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
