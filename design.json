{
  "top": "ivtc",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/argmin.sv",
    "rtl/band_memory.sv",
    "rtl/block_fetch.sv",
    "rtl/cadence_detector.sv",
    "rtl/decision_out.sv",
    "rtl/field_ingest.sv",
    "rtl/field_statistics.sv",
    "rtl/predictor.sv",
    "rtl/record_store.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/residual_unit.sv",
    "rtl/sad_array.sv",
    "rtl/sad_column.sv",
    "rtl/search_engine.sv",
    "rtl/window_fetch.sv",
    "rtl/ivtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivtc_tb",
    "files": [
      "model/ivtc_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/stream_source.sv",
      "tb/register_host.sv",
      "tb/ivtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=framing",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=edges +seed=3",
      "+test=parity",
      "+test=histogram",
      "+test=stress",
      "+test=pan",
      "+test=overlay"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ivtc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ivtc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}