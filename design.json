{
  "top": "lle_top",
  "files": [
    "rtl/lle_pkg.sv",
    "rtl/lle_sync.sv",
    "rtl/lle_reset_sync.sv",
    "rtl/lle_clock_gate.sv",
    "rtl/lle_sram_256x128.sv",
    "rtl/lle_sram_256x64.sv",
    "rtl/lle_sram_256x32.sv",
    "rtl/lle_sram_2clk_32x46.sv",
    "rtl/lle_lane_rx.sv",
    "rtl/lle_elastic_buffer.sv",
    "rtl/lle_deskew.sv",
    "rtl/lle_rx_flit.sv",
    "rtl/lle_capture_if.sv",
    "rtl/lle_prbs.sv",
    "rtl/lle_credit.sv",
    "rtl/lle_tx_gen.sv",
    "rtl/lle_replay.sv",
    "rtl/lle_fault.sv",
    "rtl/lle_tx_out.sv",
    "rtl/lle_ring_station.sv",
    "rtl/lle_regs.sv",
    "rtl/lle_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk0", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk1", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk2", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "rx_clk3", "period_ns": 0.9997, "target_ns": 0.9997},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lle_tb",
    "files": ["tb/lle_tb_pkg.sv", "tb/lle_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rx_full_rate",
      "+test=nak_replay",
      "+test=credits",
      "+test=skew_fast,align_pause,hold_timeout,all_lanes_reset_sweep,two_late_lanes_sweep,spread_lanes_order_sweep,all_lanes_order_sweep,identical_idle_lanes_sweep",
      "+test=skew_slow,realign_recovery,long_lane_reset_sweep",
      "+test=reset_alone,lane_reset_skew,core_reset_sweep,core_order_sweep,identical_idle_core_sweep",
      "+test=reset_all",
      "+test=capture_stall",
      "+test=faults,replay_timer_repeat,pairing_order_within_side",
      "+test=ring_access",
      "+test=errors,replay_timeout_lowered,narrow_match_error"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference/lle_reference.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lle_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
