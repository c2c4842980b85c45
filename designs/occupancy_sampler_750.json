{
  "top": "occupancy_sampler",
  "files": [
    "build/r13/tree/rtl/occ_pkg.sv",
    "build/r13/tree/rtl/lib/sync_2ff.sv",
    "build/r13/tree/rtl/lib/reset_sync.sv",
    "build/r13/tree/rtl/lib/clock_gate.sv",
    "build/r13/tree/rtl/lib/counter_bank_ram.sv",
    "build/r13/tree/rtl/lib/candidate_ram.sv",
    "build/r13/tree/rtl/lib/metal_revision.sv",
    "build/r13/tree/rtl/ring_node.sv",
    "build/r13/tree/rtl/ring_target.sv",
    "build/r13/tree/rtl/row_hash.sv",
    "build/r13/tree/rtl/bank_table.sv",
    "build/r13/tree/rtl/bank_update.sv",
    "build/r13/tree/rtl/row_results.sv",
    "build/r13/tree/rtl/row_registers.sv",
    "build/r13/tree/rtl/sketch_row.sv",
    "build/r13/tree/rtl/intake.sv",
    "build/r13/tree/rtl/slot_table.sv",
    "build/r13/tree/rtl/walker.sv",
    "build/r13/tree/rtl/slot_walk.sv",
    "build/r13/tree/rtl/probe_select.sv",
    "build/r13/tree/rtl/min_tree.sv",
    "build/r13/tree/rtl/candidate_unit.sv",
    "build/r13/tree/rtl/report_fifo.sv",
    "build/r13/tree/rtl/top_registers.sv",
    "build/r13/tree/rtl/top_control.sv",
    "build/r13/tree/rtl/spine.sv",
    "build/r13/tree/rtl/occupancy_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "occ_tb",
    "files": [
      "build/r13/tree/tb/occ_tb.sv"
    ],
    "inc": [
      "build/r13/tree/tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_flow +seed=2",
      "+test=overflow +seed=3",
      "+test=candidates +seed=4",
      "+test=walk_turnover +seed=5",
      "+test=seed_change +seed=6",
      "+test=resets +seed=7",
      "+test=contention +seed=8",
      "+test=drain +seed=9",
      "+test=walk_races +seed=10",
      "+test=standing_flow +seed=11",
      "+test=fast_dequeue +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/r13/tree/model/occ_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "pvt_sensor",
    "sketch_row"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/occupancy_sampler/settings.tcl",
    "sdc": [
      "flow/constraints/occupancy_sampler_750_func.sdc"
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
