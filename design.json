{
  "top": "tanzanite",
  "files": [
    "rtl/tz_reset_sync.v",
    "rtl/tz_clock_gate.v",
    "rtl/tz_sram.v",
    "rtl/tz_input.v",
    "rtl/tz_compressor.v",
    "rtl/tz_tile_store.v",
    "rtl/tz_config.v",
    "rtl/tz_gather.v",
    "rtl/tz_array_cell.v",
    "rtl/tz_array.v",
    "rtl/tz_requant.v",
    "rtl/tz_sequencer.v",
    "rtl/tz_framer.v",
    "rtl/tanzanite.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 5.88, "target_ns": 5.88}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tanzanite_tb",
    "files": ["tb/tanzanite_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_empty",
      "+test=sparse",
      "+test=config_in_event",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=idle_gap",
      "+test=config_between",
      "+test=protocol_errors",
      "+test=reset",
      "+test=long_events",
      "+test=hit_count +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/run_case.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_interval_cycles", "claimed": 1768},
  "lineage": {"kind": "own", "documents": []}
}
