{
  "top": "rfe",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/fft_bank_port.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_load_packer.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_normalize_writer.sv",
    "rtl/fft_read_crossbar.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft_write_crossbar.sv",
    "rtl/peak_pick.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/snap_capture.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/tap_handoff.sv",
    "rtl/tap_table.sv",
    "rtl/xspec_acc.sv",
    "rtl/xspec_lane.sv",
    "rtl/rfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rfe_tb",
    "files": [
      "tb/tb_lane_dsp.sv",
      "tb/tb_link_check.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_snap_source.sv",
      "tb/tb_tap_monitor.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure,single_lane,pause_held,lane_pulse",
      "+test=malformed,wincount,status_edge,abandon_timeout",
      "+test=lanechange,lane_disable,pause_brief,lanes_restored",
      "+test=live_writes,owed_rotation,x7_alternate_timeouts",
      "+test=reset_core,reset_idle,pause_reset,lane_blip",
      "+test=reset_ring,reset_read,pause_edge,abandon_disable",
      "+test=converged,scale,enable_edge,pause_idle,single_pulse",
      "+test=peaks,guard_chain,limit_live,lane_added",
      "+test=handoff,slow_status,x7_long_handoffs",
      "+test=handoff_reset,lanes_none,held_replace",
      "+test=lane_stall,status_stall,disable_edge,stopped_lane"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfe_func.sdc",
      "constraints/rfe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
