{
  "top": "wfe_lane",
  "files": [
    "build/range/rtl/wfe_pkg.sv",
    "build/range/rtl/lane_buffer.sv",
    "build/range/rtl/lane_config.sv",
    "build/range/rtl/lane_deque.sv",
    "build/range/rtl/lane_frame.sv",
    "build/range/rtl/lane_moving.sv",
    "build/range/rtl/lane_result.sv",
    "build/range/rtl/lane_result_fifo.sv",
    "build/range/rtl/lane_result_park.sv",
    "build/range/rtl/lane_scan.sv",
    "build/range/rtl/wfe_clock_gate.sv",
    "build/range/rtl/wfe_lane.sv",
    "build/range/rtl/wfe_ram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wfe_tb",
    "files": [
      "build/range/rtl/top_boundary.sv",
      "build/range/rtl/top_broadcast.sv",
      "build/range/rtl/top_reset.sv",
      "build/range/rtl/top_skid.sv",
      "build/range/rtl/wfe_clock_mux.sv",
      "build/range/rtl/wfe_reset_sync.sv",
      "build/range/rtl/wfe_top.sv",
      "build/range/tb/wfe_tb_ready.sv",
      "build/range/tb/wfe_tb_sink.sv",
      "build/range/tb/wfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=boundaries",
      "+test=overflow",
      "+suite=range +test=rate",
      "+suite=range +test=banks",
      "+suite=range +test=walks",
      "+suite=range +test=deque",
      "+suite=range +test=keys",
      "+suite=range +test=mixed +seed=1",
      "+suite=range +test=mixed +seed=2",
      "+suite=range +test=reset"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/lane.cfg",
    "sdc": [
      "constraints/wfe_lane.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wfe_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
