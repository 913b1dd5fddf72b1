{
  "top": "rule_check_engine",
  "files": [
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_1p_512x64.v",
    "rtl/pixel_input.v",
    "rtl/line_sequencer.v",
    "rtl/row_buffer.v",
    "rtl/probe_window.v",
    "rtl/probe_array.v",
    "rtl/flag_output.v",
    "rtl/run_extractor.v",
    "rtl/tracker_forward.v",
    "rtl/tracker_op_buffer.v",
    "rtl/tracker_sequencer.v",
    "rtl/tracker_resolver.v",
    "rtl/tracker_statistics.v",
    "rtl/connectivity_tracker.v",
    "rtl/defect_classifier.v",
    "rtl/register_file.v",
    "rtl/rule_check_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 17.0,
      "target_ns": 17.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rule_check_engine_tb",
    "files": [
      "tb/rule_check_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=radii",
      "+test=runs",
      "+test=merge",
      "+test=frames",
      "+test=resets",
      "+test=backpressure",
      "+test=short_frames",
      "+test=track_lag",
      "+test=group_edges",
      "+test=rate",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rule_check_engine.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rule_check_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
