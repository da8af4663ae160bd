{
  "top": "dss_lane",
  "files": [
    "rtl/dss_pkg.sv",
    "rtl/dss_lane_dose.sv",
    "rtl/dss_lane_input.sv",
    "rtl/dss_lane_interpolator.sv",
    "rtl/dss_lane_pass_encoder.sv",
    "rtl/dss_lane_permuter.sv",
    "rtl/dss_shot_sequencer.sv",
    "rtl/dss_ram_128x64.sv",
    "rtl/dss_slot_store.sv",
    "rtl/dss_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_half",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dss_tb",
    "files": [
      "rtl/dss_clock_gate.sv",
      "rtl/dss_clock_divider.sv",
      "rtl/dss_sync.sv",
      "rtl/dss_config_transfer.sv",
      "rtl/dss_ring_node.sv",
      "rtl/dss_control.sv",
      "rtl/dss_density_taps.sv",
      "rtl/dss_density_hfilter.sv",
      "rtl/dss_density_port.sv",
      "rtl/dss_density_vfilter.sv",
      "rtl/dss_ram_64x64.sv",
      "rtl/dss_factor_store.sv",
      "rtl/dss_factor_divider.sv",
      "rtl/dss_factor_unit.sv",
      "rtl/dss_line_buffers.sv",
      "rtl/dss_density_path.sv",
      "rtl/dss_factor_fetch.sv",
      "rtl/dss_lane_feed.sv",
      "rtl/dss_reset_pipe.sv",
      "rtl/dss_reset_sync.sv",
      "rtl/dss_strobe_fanout.sv",
      "rtl/dss_ram_256x128.sv",
      "rtl/dss_tile_buffer_sequencer.sv",
      "rtl/dss_tile_buffer.sv",
      "rtl/dss.sv",
      "model/dss_model.sv",
      "tb/dss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=underrun",
      "+test=strobe256",
      "+test=slow_strobe",
      "+test=backpressure",
      "+test=commit",
      "+test=edges",
      "+test=double_strobe",
      "+test=reload",
      "+test=framing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dss_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dss_lane/config.mk",
    "sdc": [
      "constraints/dss_lane.func.sdc"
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
