{
  "top": "moraine",
  "files": [
    "rtl/moraine_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/march_engine.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1p_512x32.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/band/band_accumulator.sv",
    "rtl/band/band_bist.sv",
    "rtl/band/band_detector.sv",
    "rtl/band/band_drain.sv",
    "rtl/band/band_flagger.sv",
    "rtl/band/band_regs.sv",
    "rtl/band/band_slot.sv",
    "rtl/band/band_tester.sv",
    "rtl/band/rfi_band.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/fusion.sv",
    "rtl/top/fusion_lane.sv",
    "rtl/top/long_integration.sv",
    "rtl/top/moraine.sv",
    "rtl/top/result_buffer.sv",
    "rtl/top/ring_bridge.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/tap.sv",
    "rtl/top/top_bist.sv",
    "rtl/top/top_datapath.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "rng_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rng_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moraine_tb",
    "files": [
      "model/moraine_model_pkg.sv",
      "tb/moraine_tb_pkg.sv",
      "tb/ring_if.sv",
      "tb/tap_if.sv",
      "tb/ring_driver_pkg.sv",
      "tb/tap_driver_pkg.sv",
      "tb/sample_source.sv",
      "tb/result_sink.sv",
      "tb/moraine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=records +L=1 +sram_fault=2 +sram_fault_address=45",
      "+test=records +L=3 +sram_fault=3 +sram_fault_address=166",
      "+test=stop",
      "+test=bands,widen",
      "+test=config",
      "+test=bist,bist_reset",
      "+test=bist +sram_fault=9",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=overload,silent_stop +sram_fault=0 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=backpressure",
      "+test=wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/moraine_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "rfi_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/moraine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": 4000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}