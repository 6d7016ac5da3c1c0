{
  "top": "rx_timing",
  "files": [
    "rtl/rx_timing_pkg.sv",
    "rtl/rx_timing_sync.sv",
    "rtl/rx_timing_reset_sync.sv",
    "rtl/rx_timing_clock_gate.sv",
    "rtl/rx_timing_feedthrough.sv",
    "rtl/rx_timing_partial_products.sv",
    "rtl/rx_timing_carry_save_tree.sv",
    "rtl/rx_timing_horner_multiplier.sv",
    "rtl/rx_timing_farrow.sv",
    "rtl/rx_timing_godard.sv",
    "rtl/rx_timing_tile.sv",
    "rtl/rx_timing_error_sum.sv",
    "rtl/rx_timing_loop_filter.sv",
    "rtl/rx_timing_registers.sv",
    "rtl/rx_timing_packet_port.sv",
    "rtl/rx_timing_strip.sv",
    "rtl/rx_timing.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "mgmt_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rx_timing_tb",
    "files": ["tb/rx_timing_bench_model.sv", "tb/rx_timing_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=lock +limit",
      "+test=cases +cases=phase_sweep,wrap_up,wrap_down,bursts,freeze_and_gains,saturation,limit_mid,limit_zero,limit_top",
      "+test=bursts",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=packets",
      "+test=resets",
      "+test=exchange"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rx_timing_model.py",
  "macros": ["rx_timing_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/rx_timing_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 32},
  "lineage": {"kind": "own", "documents": []}
}
