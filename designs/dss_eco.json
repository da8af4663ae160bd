{
  "top": "dss",
  "files": [
    "build/eco/rtl/dss_pkg.sv",
    "build/eco/rtl/dss_clock_gate.sv",
    "build/eco/rtl/dss_clock_divider.sv",
    "build/eco/rtl/dss_sync.sv",
    "build/eco/rtl/dss_config_transfer.sv",
    "build/eco/rtl/dss_ring_node.sv",
    "build/eco/rtl/dss_control.sv",
    "build/eco/rtl/dss_density_taps.sv",
    "build/eco/rtl/dss_density_hfilter.sv",
    "build/eco/rtl/dss_density_port.sv",
    "build/eco/rtl/dss_density_vfilter.sv",
    "build/eco/rtl/dss_ram_64x64.sv",
    "build/eco/rtl/dss_factor_store.sv",
    "build/eco/rtl/dss_factor_divider.sv",
    "build/eco/rtl/dss_factor_unit.sv",
    "build/eco/rtl/dss_ram_128x64.sv",
    "build/eco/rtl/dss_line_buffers.sv",
    "build/eco/rtl/dss_density_path.sv",
    "build/eco/rtl/dss_factor_fetch.sv",
    "build/eco/rtl/dss_lane_dose.sv",
    "build/eco/rtl/dss_lane_input.sv",
    "build/eco/rtl/dss_lane_interpolator.sv",
    "build/eco/rtl/dss_lane_pass_encoder.sv",
    "build/eco/rtl/dss_lane_permuter.sv",
    "build/eco/rtl/dss_shot_sequencer.sv",
    "build/eco/rtl/dss_slot_store.sv",
    "build/eco/rtl/dss_lane.sv",
    "build/eco/rtl/dss_lane_feed.sv",
    "build/eco/rtl/dss_reset_pipe.sv",
    "build/eco/rtl/dss_reset_sync.sv",
    "build/eco/rtl/dss_strobe_fanout.sv",
    "build/eco/rtl/dss_ram_256x128.sv",
    "build/eco/rtl/dss_tile_buffer_sequencer.sv",
    "build/eco/rtl/dss_tile_buffer.sv",
    "build/eco/rtl/dss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dss_tb",
    "files": [
      "build/eco/model/dss_model.sv",
      "build/eco/tb/dss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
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
  "spec": "doc/interface.rst",
  "model": "build/eco/model/dss_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dss_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dss/config.mk",
    "sdc": [
      "constraints/dss.func.sdc"
    ]
  },
  "goal": {
    "figure": "shot_rate_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
