{
  "top": "plane_slice",
  "files": [
    "rtl/common/voqd_config_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/plane_slice_lp/sram_128x64_read_gated.sv",
    "rtl/plane_slice/slice_departure_update.sv",
    "rtl/plane_slice/slice_descriptor_stage.sv",
    "rtl/plane_slice_lp/slice_enqueue_gated.sv",
    "rtl/plane_slice_lp/slice_enqueue_ring.sv",
    "rtl/plane_slice/slice_forward_window.sv",
    "rtl/plane_slice/slice_lane_increment.sv",
    "rtl/plane_slice/slice_lookup_path.sv",
    "rtl/plane_slice/slice_newest_select.sv",
    "rtl/plane_slice/slice_reset_sweep.sv",
    "rtl/plane_slice_lp/plane_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "voqd_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/signal_sync.sv",
      "rtl/common/sram_64x64.sv",
      "rtl/voqd/voqd_axi_slave.sv",
      "rtl/voqd/voqd_clock_reset.sv",
      "rtl/voqd/voqd_continuation_queue.sv",
      "rtl/voqd/voqd_credit_counters.sv",
      "rtl/voqd/voqd_dispatch.sv",
      "rtl/voqd/voqd_plane_selector.sv",
      "rtl/voqd/voqd_reach_table.sv",
      "rtl/voqd/voqd_register_block.sv",
      "rtl/voqd/voqd_request_stage.sv",
      "rtl/voqd/voqd_sequence_table.sv",
      "rtl/voqd/voqd.sv",
      "models/sram/fakeregfile_64x64.sv",
      "tb/voqd_model.sv",
      "tb/voqd_agents.sv",
      "tb/voqd_scoreboard.sv",
      "tb/voqd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_plane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_edges",
      "+test=axi_traffic",
      "+test=errors",
      "+test=selector",
      "+test=health",
      "+test=backlog_limit",
      "+test=parity,counters +regfile_flip=u_plane0.*u_enqueue_array:20:20:400,u_plane1.*u_departure_array:21:36:400,u_plane2.*u_mirror_array:22:52:400,u_plane3.*u_enqueue_array:23:15:400"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/voqd_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plane_slice/config.mk",
    "sdc": [
      "constraints/plane_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
