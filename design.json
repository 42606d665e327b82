{
  "top": "bight_sync",
  "files": [
    "rtl/pn_tables_pkg.sv",
    "rtl/sidelobe_pkg.sv",
    "rtl/bight_sync.sv",
    "rtl/block_normalizer.sv",
    "rtl/buffer_bank.sv",
    "rtl/buffer_packer.sv",
    "rtl/buffer_send.sv",
    "rtl/buffer_stream.sv",
    "rtl/cfo_estimator.sv",
    "rtl/chip_source.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_generator.sv",
    "rtl/clock_mux.sv",
    "rtl/coefficient_divider.sv",
    "rtl/combiner.sv",
    "rtl/complex_mac.sv",
    "rtl/cordic_angle.sv",
    "rtl/correlator_bank.sv",
    "rtl/correlator_lane.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_controller.sv",
    "rtl/header_correlator.sv",
    "rtl/header_search.sv",
    "rtl/header_tracker.sv",
    "rtl/lane_group.sv",
    "rtl/north_port.sv",
    "rtl/pick_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/response_store.sv",
    "rtl/restoration.sv",
    "rtl/ring_core_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/sidelobe_canceller.sv",
    "rtl/spill_pass.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tail_removal.sv",
    "rtl/tap_ranker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 8.2672,
      "target_ns": 8.2672
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bight_sync_tb",
    "files": [
      "tb/bight_sync_tb_pkg.sv",
      "tb/clock_monitor.sv",
      "tb/ring_agent.sv",
      "tb/bight_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pn420",
      "+test=slip",
      "+test=pn595",
      
      "+test=restore",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_crossing",
      "+test=first_access",
      "+test=ring",
      "+test=clocks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bight_sync.func.sdc"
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