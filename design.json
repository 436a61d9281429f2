{
  "top": "vxc",
  "files": [
    "rtl/vxc_pkg.sv",
    "rtl/vxc_sram_256x64.sv",
    "rtl/vxc_sram_2048x39.sv",
    "rtl/vxc_clock_gate.sv",
    "rtl/vxc_sync.sv",
    "rtl/vxc_reset_sync.sv",
    "rtl/vxc_point_in.sv",
    "rtl/vxc_hasher.sv",
    "rtl/vxc_scheduler.sv",
    "rtl/vxc_point_store.sv",
    "rtl/vxc_lane.sv",
    "rtl/vxc_lane_array.sv",
    "rtl/vxc_union_find.sv",
    "rtl/vxc_label_out.sv",
    "rtl/vxc_ring_node.sv",
    "rtl/vxc_ring_cdc.sv",
    "rtl/vxc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vxc_tb",
    "files": ["tb/vxc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ring +seed=3",
      "+test=resets +seed=4",
      "+test=reset_edges +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=directed +seed=6",
      "+test=load_rate +seed=7",
      "+test=config +seed=8",
      "+test=gaps +seed=9",
      "+test=status_reset +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vxc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/vxc_func.sdc"]},
  "goal": {"figure": "bench_lane_busy_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
